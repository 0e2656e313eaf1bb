source flow/openroad.tcl
source flow/corners.tcl
source flow/summary.tcl

# Clock arrival at the port registers against the mean of every register of
# the clock, at SS and FF, and at each tile's clock pin, from a database
# after the clock tree: the tree stage's by default, with the tile views
# that it was built with, or CLOCK_REPORT_STAGE=6_final with its parasitics
# and the routed tile's views. The port budgets count from that mean, and
# the plan bounds the offset at 30 ps (review finding R15). Ports reach
# their registers through buffers, inverters and, after hold repair, the
# kit's delay cells (HB*), which the placement stage's trace does not pass.
set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "5_cts"}]
if {$stage eq "5_cts"} {
  set tile_view_stage cts
}
source flow/are_top/scenes.tcl
read_db $out/$stage.odb
load_corners $hold_corners
read_sdc $sdc
set_wire_parasitics
set_wire_rc -signal -layer M5
set block [ord::get_db_block]
source flow/are_top/bands.tcl
proc passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
# the clock nets get wire parasitics only once the clocks are propagated
read_sdc_with_tree $sdc
if {$stage eq "6_final"} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $out/6_final.spef
  }
} else {
  estimate_parasitics -placement
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

sta::worst_slack_cmd max
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set path $out/reports/$stage.port_arrival.txt
file mkdir [file dirname $path]
set report [open $path w]
foreach scene [sta::scenes] {
  set all {}
  dict for {pin scenes} $latencies {
    lappend all [expr {[dict get $scenes $scene] * 1e12}]
  }
  set mean [mean $all]
  foreach {band patterns} {input {ctb*} west {res_*}} {
    set offsets {}
    foreach entry [port_registers $patterns] {
      set pin [sta::find_pin "[[lindex $entry 0] getName]/CLK"]
      if {$pin eq "NULL" || ![dict exists $latencies $pin]} {
        error "clock report: port register [[lindex $entry 0] getName] has no clock arrival"
      }
      lappend offsets [expr {[dict get $latencies $pin $scene] * 1e12 - $mean}]
    }
    if {![llength $offsets]} {
      error "clock report: no port register on $patterns"
    }
    set beyond 0
    foreach offset $offsets {
      if {abs($offset) > 30.0} {
        incr beyond
      }
    }
    puts $report [format "port_arrival_ps_%s %s band, mean %.1f, %d registers, offset min %+.1f max %+.1f, %d beyond 30 ps" \
      $scene $band $mean [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $beyond]
  }
}

# each tile's clock pin; its registers follow by its view's insertion delay
foreach pin [get_pins */clk] {
  dict for {clock scenes} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {scene time} $scenes {
      puts $report [format "tile_pin_ps_%s %s %.1f" $scene [get_full_name $pin] [expr {$time * 1e12}]]
    }
  }
}
close $report
puts [exec cat $path]
