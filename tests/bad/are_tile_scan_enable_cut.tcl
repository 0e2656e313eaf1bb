# the first scan flop by name has its scan enable on an undriven net, so it loads its functional input while the chain shifts
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set enable [$flop findITerm SE]
set old_net [[$enable getNet] getName]
$enable disconnect
$enable connect [odb::dbNet_create $block scan_enable_cut]
puts "scan enable of [$flop getName] moved from $old_net to scan_enable_cut"

write_db $::env(BAD_DB)
