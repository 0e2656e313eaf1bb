# Setup and hold from scan_en to the scan enable pins of a level, in one
# mode at one corner: LEVEL, MODE (func or shift), CORNER (SS, TT or FF),
# DB (a database of the level; default its final one), SDC (default the
# mode's committed SDC), SPEF (optional, else wires are estimated from the
# placement), TREE (set for a database with its clock tree and no SPEF; with
# it or a SPEF the clock is propagated through the tree). It prints the worst path of each check and the number
# of scan enable pins that the timer reaches, so that a constant or an
# unconstrained scan_en shows as "No paths found" and 0 pins. It is a
# report for the run records, not a check.
source flow/openroad.tcl
source flow/corners.tcl
if {[file exists flow/$::env(LEVEL)/scenes.tcl]} {
  source flow/$::env(LEVEL)/scenes.tcl
}
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/6_final.odb"}]
read_db $db
if {[file exists flow/$::env(LEVEL)/eco_flavours.tcl]} {
  source flow/$::env(LEVEL)/eco_flavours.tcl
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$::env(LEVEL)_$::env(MODE).sdc"}]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
if {[info exists ::env(SPEF)] || [info exists ::env(TREE)]} {
  read_sdc_with_tree $sdc_file
} else {
  read_sdc $sdc_file
}
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, as the shift mode holds test_mode, so the registers behind the
# gates would be left out here (the sign-off times them itself). The report
# takes test_mode free instead, which gives the gates' outputs their clocks.
if {[llength [get_ports test_mode]]} {
  unset_case_analysis [get_ports test_mode]
}
puts "scan_enable_report: $::env(LEVEL) $::env(MODE) $lib_corner, $db, $sdc_file, test_mode free"
foreach side {max min} {
  report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded
}

# every scan enable pin of a scan flop, and those with a finite slack, which
# only a path from scan_en can give them
set total 0
set reached {max 0 min 0}
set failing {max 0 min 0}
foreach pin [get_pins -hierarchical */SE] {
  if {![string match SDF* [[[$pin instance] cell] name]]} {
    continue
  }
  incr total
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict incr reached $side
      if {$slack < 0} {
        dict incr failing $side
      }
    }
  }
}
puts "scan_enable_report: $total scan enable pins; with a setup slack [dict get $reached max] ([dict get $failing max] below 0),\
  with a hold slack [dict get $reached min] ([dict get $failing min] below 0)"
