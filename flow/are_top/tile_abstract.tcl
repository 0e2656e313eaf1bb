source flow/openroad.tcl
source flow/lef_obs.tcl

read_db $out/5_route.odb

# The route stage leaves the tiles on the tree stage's abstract. The routed
# tile's abstract takes its place here, read from a copy under another name,
# since its library is named after the file and are_tile.lef would meet the
# placed tile's library.
set routed_abstract $::env(TILE_ROUTED_LEF)
set abstract_copy $out/scratch/are_tile_routed_abstract.lef
file mkdir [file dirname $abstract_copy]
write_text $abstract_copy [read_text $routed_abstract]
set libs_before [[ord::get_db] getLibs]
read_lef $abstract_copy
set routed_master ""
foreach lib [[ord::get_db] getLibs] {
  if {$lib ni $libs_before} {
    set routed_master [$lib findMaster $tile_master]
  }
}
if {$routed_master eq "" || $routed_master eq "NULL"} {
  error "tile abstract: no $tile_master in $abstract_copy"
}

set block [ord::get_db_block]
set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $tile_master || $master eq $routed_master} {
    continue
  }
  if {![$inst swapMaster $routed_master]} {
    error "tile abstract: [$inst getName] takes no routed abstract"
  }
  incr tiles
}
if {$tiles != 16} {
  error "tile abstract: $tiles tiles swapped, 16 expected"
}
puts "tile abstract: $tiles tiles on the routed tile's abstract from $routed_abstract"

# The earlier stages' tile libraries go, since a reader that looks the tile
# up by name takes the first library that holds it: sign-off's macro check
# compared the placed tile's abstract with the routed tile's in run 37.
foreach lib [[ord::get_db] getLibs] {
  if {$lib eq [$routed_master getLib]} {
    continue
  }
  set masters [lmap master [$lib getMasters] {$master getName}]
  if {$masters in [list $tile_master ${tile_master}_route]} {
    puts "tile abstract: library [$lib getName] of $masters removed"
    odb::dbLib_destroy $lib
  }
}
write_db $out/5_route_tile.odb
