source flow/platform.tcl
source flow/are_top/config.tcl

foreach name {MODE CORNER} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}
set run [string tolower ${mode}_$corner]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
file mkdir $out
file delete $out/$run.summary

proc input {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file isfile $path]} {
    error "$path is missing"
  }
  return $path
}
set top_netlist [input FLAT_TOP_NETLIST build/are_top/6_final.v]
set tile_netlist [input FLAT_TILE_NETLIST build/are_tile/6_final.v]
set top_spef [input FLAT_TOP_SPEF build/are_top/6_final.spef]
set tile_spef [input FLAT_TILE_SPEF build/are_tile/6_final.spef]
set mode_sdc [input FLAT_SDC constraints/are_top_$mode.sdc]

proc progress {step} {
  puts [format "flat: %s at %.0f s, %.2f GB" $step [sta::elapsed_run_time] [expr {[sta::memory_usage] / 1e9}]]
}

# kit cells of both levels, the SLVT twins that the tile's ECO may place,
# and the residual macro; the tile comes as gates, so its own Liberty is
# never read
set tile_config [interp create]
$tile_config eval [list source flow/are_tile/config.tcl]
set flavours [lsort -unique [concat $logic_flavours [$tile_config eval {set logic_flavours}] SLVT]]
interp delete $tile_config
suppress_msg 1212
foreach lib [concat [logic_libs $corner $flavours] [list [seq_lib $corner] $ram_lib]] {
  read_liberty $lib
}

# one design from both netlists
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes $top]} {
  error "$top could not be linked from $top_netlist and $tile_netlist"
}
set tile_count 16
set tiles [get_cells -quiet -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
  error "$top holds [llength $tiles] instances of $tile_master, not $tile_count"
}
set tile_paths {}
foreach tile $tiles {
  set path [string map {[ \\[ ] \\]} [get_full_name $tile]]
  if {[$tile is_leaf] || [llength [get_cells -quiet $path/*]] == 0} {
    error "[get_full_name $tile] has no netlist of its own"
  }
  lappend tile_paths $path
}
progress linked

# top nets, then each tile's own nets under its instance
if {![read_spef $top_spef]} {
  error "$top_spef could not be read"
}
foreach path $tile_paths {
  if {![read_spef -path $path $tile_spef]} {
    error "$tile_spef could not be read for $path"
  }
}
progress "parasitics read"

# The SDC measures port budgets from the built tree, and from the register
# nearest the mean arrival of all registers, the tiles' own included. The
# top's own flow times a tile as one cell and leaves its registers out.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock register
  puts "flat: port budgets of $clock count from $register"
}
progress "constraints read"

# slack before any filtered path search
set slack [format "setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
progress timed

# registers inside the tiles, for comparison with the tile timed alone
set tile_setup 1e30
set tile_hold 1e30
set tile_setup_pin ""
set tile_hold_pin ""
foreach pin [all_registers -data_pins] {
  if {[string match "*.u_tile/*" [get_full_name $pin]]} {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "" && $setup < $tile_setup} {
      set tile_setup $setup
      set tile_setup_pin $pin
    }
    if {$hold ne "" && $hold < $tile_hold} {
      set tile_hold $hold
      set tile_hold_pin $pin
    }
  }
}
if {$tile_setup_pin eq "" || $tile_hold_pin eq ""} {
  error "no register inside a tile has a setup and a hold slack"
}

# paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/$run.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $out/$run.hold.txt
# the worst paths that end inside a tile, with the slew at every pin, since a
# tile's timing view gives its ports constraints that do not depend on slew
report_checks -path_delay max -to $tile_setup_pin -fields {slew cap fanout input_pins} \
  -format full_clock_expanded > $out/$run.tile_paths.txt
report_checks -path_delay min -to $tile_hold_pin -fields {slew cap fanout input_pins} \
  -format full_clock_expanded >> $out/$run.tile_paths.txt
report_tns -max > $out/$run.slack.txt
report_wns -max >> $out/$run.slack.txt
report_tns -min >> $out/$run.slack.txt
report_wns -min >> $out/$run.slack.txt
progress reported

# A driver without parasitics counts unless it has no load, as a dead gate
# or a tie cell left unconnected, since no path passes through it then. Every
# line of the report must be understood.
proc has_load {pin} {
  set pins [$pin connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}
report_parasitic_annotation -report_unannotated > $out/$run.annotation.txt
set found {}
set listed {}
set section ""
set unannotated 0
set unloaded 0
set file [open $out/$run.annotation.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
    dict set listed $section 0
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict incr listed $section
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "driver $name of $out/$run.annotation.txt is not a pin"
    }
    if {$section eq "partially unannotated" || [has_load $pin]} {
      incr unannotated
    } else {
      incr unloaded
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
    continue
  } elseif {$line ne ""} {
    error "unexpected line in $out/$run.annotation.txt: $line"
  }
}
close $file
if {[dict size $found] != 2 || $found ne $listed} {
  error "the counts in $out/$run.annotation.txt do not match its lists"
}
progress "annotation checked"

# In func mode an endpoint that check_setup lists counts unless a path with
# a required time reaches it. The reset synchronisers' first stages are
# listed too, since their only paths start at unclocked pins under a
# set_max_delay bound. Shift mode holds the clock gates open by their test
# enable, which OpenSTA takes for a constant clock, so its count is only
# recorded.
check_setup -verbose -unconstrained_endpoints > $out/$run.unconstrained.txt
set listed 0
set named 0
set unconstrained 0
set bounded 0
set file [open $out/$run.unconstrained.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set listed $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listed > 0} {
    incr named
    if {$mode ne "func"} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "endpoint $name of $out/$run.unconstrained.txt is not a pin"
    }
    if {[llength [find_timing_paths -path_delay max -to $pin]] > 0} {
      incr bounded
    } else {
      incr unconstrained
    }
  } elseif {$line ne ""} {
    error "unexpected line in $out/$run.unconstrained.txt: $line"
  }
}
close $file
if {$named != $listed} {
  error "$out/$run.unconstrained.txt names $named of $listed endpoints"
}
if {$mode ne "func"} {
  set unconstrained $listed
}
progress "endpoints checked"

set figures [format "%s %s %s tile_setup_wns_ps %.1f tile_hold_wns_ps %.1f unannotated %d unloaded %d unconstrained %d max_delay_only %d" \
  $mode [string tolower $corner] $slack $tile_setup $tile_hold $unannotated $unloaded $unconstrained $bounded]
puts "flat: $figures"

# the summary line is written only for a run that passes every check
set failures {}
set max_unannotated [expr {[info exists ::env(FLAT_MAX_UNANNOTATED)] ? $::env(FLAT_MAX_UNANNOTATED) : 10}]
if {$unannotated > $max_unannotated} {
  lappend failures "loaded drivers without parasitics: $unannotated, more than $max_unannotated"
}
if {$mode eq "func" && $unconstrained > 0} {
  lappend failures "unconstrained endpoints in func mode: $unconstrained"
}
foreach failure $failures {
  puts "flat: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
set summary [open $out/$run.summary w]
puts $summary $figures
close $summary
