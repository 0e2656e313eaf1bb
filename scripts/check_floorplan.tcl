set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level/config.tcl
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/4_place.odb"}]

set failures 0
proc result {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# a check that stops on an error fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: $message"
  }
}

if {![file exists $db_file]} {
  result 0 database "$db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# targets of each level, from the specification
switch $level {
  are_tile {
    set top_layer M6
    set pin_sides {
      south {ctb_data*}
      north {res_* rsd_*}
      west {clk rst_n tile_id* in_push* issue issue_fmt* cfg_* scan_* test_mode}
    }
    set macro_orients {}
  }
  are_top {
    set top_layer M7
    set pin_sides {
      south {ctb* clk rst_n}
      west {res_* scan_* test_mode}
      notch {ring_*}
    }
    set macro_orients {fakeregfile_128x64 MY are_tile R0}
  }
  default {
    error "unknown level $level"
  }
}
set channel_limit 12.0
set band_min 32.0
set max_free_use 0.85

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [box_of $die]
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  } else {
    lappend cells $inst
  }
}

# outline: the tile a 3:2 rectangle, the top an L, the box 2:1 with its
# north-east quarter cut out or fully blocked
lassign $die_box x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set notch {}
if {$level eq "are_top"} {
  set notch [list [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}] $x1 $y1]
}
check outline {
  set points {}
  set vertices [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend points [list [$point x] [$point y]]
  }
  set points [lsort -unique $points]
  if {$level eq "are_tile"} {
    set ratio [expr {double([$core dx]) / [$core dy]}]
    result [expr {[llength $points] == 4 && abs($ratio - 1.5) < 0.03}] outline \
      [format "%d corners, core %.3f x %.3f um, %.3f:1" [llength $points] [um [$core dx]] [um [$core dy]] $ratio]
  } else {
    set expected [list [list $x0 $y0] [list $x1 $y0] [list $x1 [lindex $notch 1]] \
      [list [lindex $notch 0] [lindex $notch 1]] [list [lindex $notch 0] $y1] [list $x0 $y1]]
    set is_l [expr {$points eq [lsort -unique $expected]}]
    set blocked 0
    if {!$is_l && [llength $points] == 4} {
      # a rectangular die counts only with placement and routing blockages
      # over the whole notch on every layer
      set placement 0
      foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [box_of [$blockage getBBox]] eq $notch} {
          set placement 1
        }
      }
      set layers {}
      foreach obstruction [$block getObstructions] {
        if {[box_of [$obstruction getBBox]] eq $notch} {
          lappend layers [[[$obstruction getBBox] getTechLayer] getName]
        }
      }
      set blocked [expr {$placement && [llength [lsort -unique $layers]] >= [$tech getRoutingLayerCount]}]
    }
    result [expr {abs($width - 2 * $height) <= 2 && ($is_l || $blocked)}] outline \
      [format "box %.3f x %.3f um, %s" [um $width] [um $height] \
        [expr {$is_l ? "L-shaped die" : ($blocked ? "notch blocked" : "notch neither cut nor blocked")}]]
  }
}

# nothing in the notch: cells, macros, rows, pins or wires
if {[llength $notch]} {
  check notch {
    set found {}
    foreach inst [$block getInsts] {
      if {[overlap [box_of [$inst getBBox]] $notch]} {
        lappend found [$inst getName]
      }
    }
    foreach row [$block getRows] {
      if {[overlap [box_of [$row getBBox]] $notch]} {
        lappend found [$row getName]
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[overlap [box_of $box] $notch]} {
            lappend found [$bterm getName]
          }
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[overlap [box_of $box] $notch]} {
            lappend found [$net getName]
          }
        }
      }
    }
    result [expr {[llength $found] == 0}] notch \
      "[llength $found] objects in the notch[expr {[llength $found] ? ": [lrange $found 0 4]" : ""}]"
  }
}

# utilisation: cells, taps and macros over the core, and cells over the
# area that the macros leave
check utilisation {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {[llength $notch]} {
    lassign $notch nx0 ny0 nx1 ny1
    set core_area [expr {$core_area - [um [expr {$nx1 - $nx0}]] * [um [expr {$ny1 - $ny0}]]}]
  }
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set block_area 0.0
  foreach inst $blocks {
    set master [$inst getMaster]
    set block_area [expr {$block_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free_use [expr {$cell_area / ($core_area - $block_area)}]
  set detail [format "%.1f%% of the core, cells %.1f%% of the %.0f um2 that macros leave" \
    [expr {100 * ($cell_area + $block_area) / $core_area}] [expr {100 * $free_use}] [expr {$core_area - $block_area}]]
  set ok [expr {$free_use <= $max_free_use}]
  if {$level eq "are_tile"} {
    set ok [expr {$ok && abs($utilisation - 0.58) < 1e-6}]
    append detail [format ", starting utilisation %.2f" $utilisation]
  }
  result $ok utilisation $detail
}

# macro orientation and grid
check orientation {
  set wrong {}
  set count 0
  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_orients $master]} {
      lappend wrong "[$inst getName] ($master)"
      continue
    }
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ne [dict get $macro_orients $master] || ![string match *FIRM* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
    incr count
  }
  result [expr {[llength $wrong] == 0}] orientation \
    "[llength $wrong] of $count macros wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

# keep-outs: no cell on a macro or in the strip between a residual macro and
# its tile, no row too short for taps, no cell outside the core
check keepouts {
  set zones {}
  foreach inst $blocks {
    lappend zones [box_of [$inst getBBox]]
  }
  foreach inst $blocks {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    lassign [box_of [$inst getBBox]] rx0 ry0 rx1 ry1
    set nearest ""
    foreach tile $blocks {
      lassign [box_of [$tile getBBox]] tx0 ty0 tx1 ty1
      if {[[$tile getMaster] getName] eq "are_tile" && $tx0 >= $rx1 && $ty0 < $ry1 && $ry0 < $ty1} {
        if {$nearest eq "" || $tx0 < $nearest} {
          set nearest $tx0
        }
      }
    }
    if {$nearest ne ""} {
      lappend zones [list $rx1 $ry0 $nearest $ry1]
    }
  }
  set inside {}
  set outside {}
  set core_box [box_of $core]
  foreach inst $cells {
    set box [box_of [$inst getBBox]]
    foreach zone $zones {
      if {[overlap $box $zone]} {
        lappend inside [$inst getName]
        break
      }
    }
    lassign $box x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      lappend outside [$inst getName]
    }
  }
  # every row segment between macros holds a well tap
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
  }
  set short {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set tapped 1
          break
        }
      }
    }
    if {!$tapped} {
      lappend short [format "%s %.1f um" [$row getName] [um [$box dx]]]
    }
  }
  result [expr {[llength $inside] + [llength $outside] + [llength $short] == 0}] keepouts \
    [format "%d cells in macro keep-outs, %d outside the core, %d rows without a tap%s" \
      [llength $inside] [llength $outside] [llength $short] \
      [expr {[llength $inside] + [llength $short] ? ": [lrange [concat $inside $short] 0 4]" : ""}]]
}

# Channels: the gap between two tiles that face each other is a plain channel
# of at most 12 um, a memory column that holds a residual macro, or a
# register band of at least 32 um.
check channels {
  set tiles {}
  set rams {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "are_tile"} {
      lappend tiles [box_of [$inst getBBox]]
    } else {
      lappend rams [box_of [$inst getBBox]]
    }
  }
  set bad {}
  set widest 0.0
  set count 0
  foreach a $tiles {
    foreach b $tiles {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        set width [um [expr {$bx0 - $ax1}]]
      } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
        set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        set width [um [expr {$by0 - $ay1}]]
      } else {
        continue
      }
      set between 0
      foreach c $tiles {
        if {$c ne $a && $c ne $b && [overlap $c $gap]} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      lassign $gap gx0 gy0 gx1 gy1
      set holds_ram 0
      foreach ram $rams {
        if {[overlap $ram $gap]} {
          set holds_ram 1
        }
      }
      incr count
      if {$holds_ram} {
        continue
      }
      if {$width > $channel_limit && $width < $band_min} {
        lappend bad [format "%.3f um at (%.1f, %.1f)" $width [um $gx0] [um $gy0]]
      } elseif {$width <= $channel_limit} {
        set widest [expr {max($widest, $width)}]
      }
    }
  }
  result [expr {[llength $bad] == 0}] channels \
    [format "%d gaps between tiles, widest plain channel %.3f um%s" $count $widest \
      [expr {[llength $bad] ? ", too wide: [lrange $bad 0 4]" : ""}]]
}

# pin sides and layers: each group on its edge, on a layer that runs across
# that edge
proc pin_edge {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die_box dx0 dy0 dx1 dy1
  if {$y0 == $dy0} { return south }
  if {$y1 == $dy1} { return north }
  if {$x0 == $dx0} { return west }
  if {$x1 == $dx1} { return east }
  if {[llength $::notch]} {
    lassign $::notch nx0 ny0
    if {$y1 == $ny0 && $x0 >= $nx0} { return notch }
    if {$x1 == $nx0 && $y0 >= $ny0} { return notch }
  }
  return inside
}

check pins {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {$expected eq "" && [string match $pattern $name]} {
          set expected $edge
        }
      }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set edge [pin_edge [box_of $box]]
        set layer [[$box getTechLayer] getName]
        set direction [[$box getTechLayer] getDirection]
        set across [expr {$edge in {south north} || ($edge eq "notch" && [$box getDY] > [$box getDX]) ? "VERTICAL" : "HORIZONTAL"}]
        if {$edge ne $expected || $direction ne $across} {
          lappend wrong "$name $edge $layer"
        }
      }
    }
    incr count
  }
  result [expr {[llength $wrong] == 0}] pins \
    "[llength $wrong] of $count ports off their edge or layer[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

# routing layers: signal pins and wires up to the level's top layer, and the
# tile's pins at most M6 where the top holds tiles
check layers {
  set limit [layer_number $top_layer]
  set wrong {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend wrong "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
          lappend wrong "wire [$net getName]"
          break
        }
      }
    }
  }
  foreach inst $blocks {
    set master [$inst getMaster]
    if {[$master getName] ne "are_tile"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [layer_number M6]} {
            lappend wrong "tile pin [$mterm getName]"
          }
        }
      }
    }
    break
  }
  set ok [expr {[llength $wrong] == 0 && [layer_number $max_routing_layer] <= $limit}]
  result $ok layers "signal routing at most up to $top_layer, flow set to $max_routing_layer, [llength $wrong] above[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
exit 0
