# the tile's die has its north-east quarter cut away, an L where the tile must be a 3:2 rectangle
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set xm [expr {($x0 + $x1) / 2}]
set ym [expr {($y0 + $y1) / 2}]
set points [odb::new_Points]
foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $ym $xm $ym $xm $y1 $x0 $y1] {
  $points push [odb::new_Point $x $y]
}
$block setDieArea [odb::new_Polygon $points]
puts "die cut to an L at ([expr {$xm / 1000.0}], [expr {$ym / 1000.0}]) um"

write_db $::env(BAD_DB)
