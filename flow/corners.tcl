# One scene a corner in a session that already holds the stage's own
# corner, for repair and reports. Views are never written from such a
# session, because every view would then get the slow clock-to-output. The
# estimator sizes its layer RC by the scenes that exist when it is first
# set, so this comes ahead of set_wire_parasitics.
proc load_corners {corners} {
  set scenes {}
  foreach corner $corners {
    set libs [concat [logic_libs $corner $::logic_flavours] [list [seq_lib $corner]]]
    if {$corner ne $::lib_corner} {
      foreach lib $libs {
        read_liberty $lib
      }
    }
    lappend scenes [string tolower $corner] $libs
  }
  foreach {scene libs} $scenes {
    define_scene $scene -mode default -liberty $libs
  }
}

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree stands; the SDC helper then propagates the clock
# before it measures.
proc read_sdc_with_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The functional SDC holds scan enable at 0, which hides its paths from
# repair, while the shift mode times them (constraints/LEVEL_shift.sdc). So
# the stages that repair lift that case after reading the SDC with the tree,
# and give scan enable the shift mode's delays:
# the same -min, so that hold is repaired as the shift mode times it, and a
# -max moved earlier by the difference of the two periods, so that setup
# keeps the room of the shift period.
proc time_scan_enable {} {
  set port [get_ports $::scan_enable]
  set clock [get_clocks clk]
  set lead [expr {$::shift_period_ps - [get_property $clock period]}]
  unset_case_analysis $port
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max [expr {$::scan_enable_budget_ps - $lead}] $port
  set_input_delay {*}$outside -min 0 $port
}
