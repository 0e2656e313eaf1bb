# every well tap of the tile's first row is removed, so that the row has none
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set row [lindex [$block getRows] 0]
set y [[$row getBBox] yMin]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMin] == $y} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed taps from [$row getName]"

write_db $::env(BAD_DB)
