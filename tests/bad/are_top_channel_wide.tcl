# tile 5 is moved 5 um north, which widens the plain channel above tile 0 from 10.5 um to 15.5 um, above the 12 um limit and short of a 32 um band
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set tile [$block findInst {g_tile\[5\].u_tile}]
lassign [$tile getLocation] x y
set step [expr {5 * [$block getDbUnitsPerMicron]}]
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y + $step}]
$tile setPlacementStatus FIRM
puts "[$tile getName] moved from ($x, $y) to ($x, [expr {$y + $step}])"

write_db $::env(BAD_DB)
