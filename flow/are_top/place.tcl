source flow/openroad.tcl
source flow/are_top/views.tcl

read_db $out/3_pdn.odb
read_sdc $sdc
set_wire_parasitics

# The top's nets are long and the router takes them to M4 to M7, so M5
# stands for them in the estimates, not the M3 of the tile.
set_wire_rc -signal -layer M5
set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Port registers are placed in their bands beside their pins before global
# placement and held there while it runs: the contribution registers in the
# input band and at the spine's foot, the result registers in the west band.
# Fences make the global placer diverge in this die, and registers moved
# after it leave long nets that repair buffers for half an hour.
set bands {}
set regions_file [open $out/reports/2_floorplan.regions]
foreach line [split [read $regions_file] "\n"] {
  if {[regexp {^region (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name x0 y0 x1 y1]} {
    dict set bands $name [list $x0 $y0 $x1 $y1]
  }
}
close $regions_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/are_top/bands.tcl

# Sites of one flop width in the rows inside the boxes, less those that a
# placed cell (a tap) covers, keyed by position. Inside the sparse box only
# every other site of a row is offered.
proc band_slots {boxes width {sparse {}}} {
  set limits {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend limits [list [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  }
  set taken [dict create]
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach limit $limits {
      lassign $limit bx0 by0 bx1 by1
      if {[$cell xMin] < $bx1 && [$cell xMax] > $bx0 && [$cell yMin] < $by1 && [$cell yMax] > $by0} {
        dict lappend taken [$cell yMin] [list [$cell xMin] [$cell xMax] [$cell yMax]]
        break
      }
    }
  }
  set slots [dict create]
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    foreach limit $limits {
      lassign $limit bx0 by0 bx1 by1
      if {[$rbox yMin] < $by0 || [$rbox yMax] > $by1 || [$rbox xMax] <= $bx0 || [$rbox xMin] >= $bx1} {
        continue
      }
      set blocked {}
      dict for {y cells} $taken {
        if {$y >= [$rbox yMax]} {
          continue
        }
        foreach cell $cells {
          if {[lindex $cell 2] > [$rbox yMin]} {
            lappend blocked $cell
          }
        }
      }
      set site [[$row getSite] getWidth]
      set first [expr {max(0, ($bx0 - [$rbox xMin] + $site - 1) / $site)}]
      set x [expr {[$rbox xMin] + $first * $site}]
      set index 0
      while {$x + $width <= min($bx1, [$rbox xMax])} {
        set free [expr {$sparse eq "" || $x < [lindex $sparse 0] * $::dbu || $x >= [lindex $sparse 2] * $::dbu ||
                        [incr index] % 2}]
        foreach cell $blocked {
          if {[lindex $cell 0] < $x + $width && [lindex $cell 1] > $x} {
            set free 0
            break
          }
        }
        if {$free} {
          dict set slots [list $x [$rbox yMin]] [$row getOrient]
        }
        set x [expr {$x + $width}]
      }
    }
  }
  return $slots
}

# each register to the free slot nearest its pin, in the order of the pins
proc place_in_band {name boxes registers {sparse {}}} {
  set width [[[lindex $registers 0 0] getMaster] getWidth]
  set slots [band_slots $boxes $width $sparse]
  set grid [dict create]
  set step [expr {10 * $::dbu}]
  dict for {key orient} $slots {
    lassign $key x y
    dict lappend grid [list [expr {$x / $step}] [expr {$y / $step}]] $key
  }
  set placed 0
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $registers]] {
    lassign $entry inst px py
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set best ""
    for {set reach 0} {$reach < 100 && $best eq ""} {incr reach} {
      for {set gx [expr {$px / $step - $reach}]} {$gx <= $px / $step + $reach} {incr gx} {
        for {set gy [expr {$py / $step - $reach}]} {$gy <= $py / $step + $reach} {incr gy} {
          if {![dict exists $grid [list $gx $gy]]} {
            continue
          }
          foreach key [dict get $grid [list $gx $gy]] {
            lassign $key x y
            set distance [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $key $gx $gy]
            }
          }
        }
      }
    }
    if {$best eq ""} {
      error "place: no free site in the $name for [$inst getName]"
    }
    lassign $best distance key gx gy
    set cell [list $gx $gy]
    dict set grid $cell [lsearch -all -inline -not -exact [dict get $grid $cell] $key]
    lassign $key x y
    $inst setOrient [dict get $slots $key]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts [format "place: %d %s registers placed beside their pins" $placed $name]
}

set input_registers [port_registers {ctb*}]
set west_registers [port_registers {res_*}]
# Under the spine the south edge holds two pins to a track pitch of the
# other columns, and packed there the registers filled the band's first
# 10 um to 85 to 100%: after five detailed passes 9,057 of the top's 9,409
# router violations lay between x 400 and 460 um and below y 20 um (run 42).
# There the registers take every other site.
place_in_band input_band [list [dict get $bands input_band] [dict get $bands spine_foot]] $input_registers \
  [dict get $bands spine]
place_in_band west_band [list [dict get $bands west_band]] $west_registers

# Registers between two far points are held midway, where the placer would
# leave them at either end: each north-west tile's push register between its
# port's capture register and the tile's pin. The sequencer's lookup of an
# arriving slot, which the port pins select late in the cycle, is held
# beside those pins.
# A point with no free site within 20 um (one over a tile or a macro
# column) takes a square twice and then four times as wide: with the tile's
# pushes at the south end of its west edge, tile 10's midway point had none.
proc place_near {inst x y} {
  foreach size {20.0 40.0 80.0} {
    set reach [expr {$size * $::dbu}]
    set box [list [expr {($x - $reach) / $::dbu}] [expr {($y - $reach) / $::dbu}] \
      [expr {($x + $reach) / $::dbu}] [expr {($y + $reach) / $::dbu}]]
    if {![catch {place_in_band near [list $box] [list [list $inst $x $y]]} message]} {
      return
    }
    if {![string match "place: no free site*" $message]} {
      error $message
    }
  }
  error "place: no free site within 80 um of the midway point of [$inst getName]"
}

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^g_tile\\?\[(\d+)\\?\]\.g_feed\.feed_push\\?\[(\d+)\\?\]_reg$} [$inst getName] -> tile port]} {
    lassign [[$block findInst "u_port_ctrl_$port.capture_valid_reg"] getLocation] x0 y0
    lassign [[[dict get $tiles $tile] findITerm "in_push\[$port\]"] getAvgXY] found x1 y1
    place_near $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    lappend held $inst
  }
}
# The north-west tiles' feed registers sit in the feed band, or in the spine
# for column C3, under the tile pin that each drives, so that the data rise
# straight to R3 and over R3 to R4 instead of running along the R3 and R4
# channel.
set feed_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^g_tile\\?\[(\d+)\\?\]\.g_feed\.feed_data_n\\?\[(\d+)\\?\]_reg$} [$inst getName] -> tile bit]} {
    lassign [[[dict get $tiles $tile] findITerm "ctb_data\[$bit\]"] getAvgXY] found x y
    set row_offset [expr {$tile < 13 ? 8.0 : 40.0}]
    lappend feed_registers [list $inst $x [expr {round([lindex [dict get $bands feed_band] 3] * $dbu - $row_offset * $dbu)}]]
  }
}
set feed_box [dict get $bands feed_band]
set spine_box [dict get $bands spine]
place_in_band feed_band [list $feed_box [list [lindex $spine_box 0] [lindex $feed_box 1] [lindex $spine_box 2] [lindex $spine_box 3]]] \
  $feed_registers
foreach entry $feed_registers {
  lappend held [lindex $entry 0]
}

set pin_x 0
set pin_y 0
set pins [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {ctb0_slot*}]
foreach name $pins {
  set box [[$block findBTerm $name] getBBox]
  incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr pin_y [$box yMax]
}
set lookup [$block findInst u_sequencer.arrival_blocked_reg]
place_near $lookup [expr {$pin_x / [llength $pins]}] [expr {$pin_y / [llength $pins] + round(14.0 * $dbu)}]
lappend held $lookup

# global placement around the fixed tiles and macros, the placed pins and
# the band registers
global_placement -timing_driven -routability_driven -skip_io -density $place_density \
  -bin_grid_count 256

foreach entry [concat $input_registers $west_registers] {
  [lindex $entry 0] setPlacementStatus PLACED
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

source flow/are_top/scan_stitch.tcl

# Each north-west tile's data net from its capture register at the spine's
# foot to its feed register takes a waypoint buffer in the spine at the feed
# register's height, so that repair buffers it up the spine and then west
# along the feed band. Buffered in straight lines, 4,100 of these nets had
# crossed tiles 1 and 6 on the diagonal, and held most of the top's global
# route overflow. Setup repair runs without buffer removal, which would
# take the waypoints out again; they cannot be kept as dont_touch, since
# electrical repair then cannot buffer the leg up to them (RSZ-3006).
set waypoint_buffer BUFx4f_ASAP7_75t_R
set waypoints {}
foreach entry $feed_registers {
  lassign $entry feed
  set driver ""
  foreach iterm [[[$feed findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "place: no driver on the data of [$feed getName]"
  }
  lassign [$driver getLocation] x0 y0
  lassign [$feed getLocation] x1 y1
  if {abs($x1 - $x0) < 20 * $dbu} {
    continue
  }
  lappend waypoints [insert_buffer -buffer_cell $waypoint_buffer -load_pins [get_pins "[$feed getName]/D"] \
    -location [list [expr {$x0 / double($dbu)}] [expr {$y1 / double($dbu)}]] -buffer_name waypoint]
}
puts "place: [llength $waypoints] waypoint buffers in the spine"

# port buffers, the scan enable's fanout tree and electrical repair; the
# test ports are held at 0 in the functional constraints, which would keep
# them out of both, so they are released meanwhile
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports
buffer_ports
source flow/are_top/enable_tree.tcl
enable_tree scan_en BUFx24_ASAP7_75t_R 80 320 16
repair_design
set_case_analysis 0 $test_ports

# setup repair, then legal rows; the channels' density caps only guide the
# global placer, and the legaliser slows to a crawl with them in place
repair_timing -setup -repair_tns 100 -skip_buffer_removal
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSystemReserved] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring

# Legalisation lengthens some of the long nets, so slew and timing are
# estimated again and repaired once more before the database is written.
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/4_place.odb
write_def $out/4_place.def
puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts "place: total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
