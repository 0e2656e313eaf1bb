source flow/openroad.tcl
source flow/corners.tcl
source flow/summary.tcl

read_db $out/5_route.odb
load_corners $hold_corners
read_sdc $sdc
set_wire_parasitics
read_sdc_with_tree $sdc
set reports $out/reports
file mkdir $reports $out/scratch

# extracted wires, as the final stage extracts them
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/scratch/5_eco.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/scratch/5_eco.spef
}

# RVT cells on the setup paths that the extracted wires leave short
proc short_path_cells {} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set cell [get_name [$inst liberty_cell]]
      if {[regsub {_R$} $cell _L twin] && [llength [get_lib_cells -quiet */$twin]]} {
        dict set cells [get_full_name $inst] [list $cell $twin]
      }
    }
  }
  return $cells
}

# The setup misses left on the extracted wires are closed by swapping the
# RVT cells on their paths for their LVT twins, whose layout is the same,
# so that the routing stands.
set report [open $reports/5_eco.txt w]
puts $report [format "before: setup %.1f ps at SS, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
set swapped [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  set cells [short_path_cells]
  puts $report [format "pass %d: setup %.1f ps, %d RVT cells on short paths" $pass [worst_slack -max] [dict size $cells]]
  if {![dict size $cells]} {
    break
  }
  dict for {name pair} $cells {
    replace_cell $name [lindex $pair 1]
    dict set swapped $name $pair
  }
}

# A swap on a path that then misses hold is taken back.
set restored 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $swapped $name]} {
      replace_cell $name [lindex [dict get $swapped $name] 0]
      dict unset swapped $name
      incr restored
    }
  }
}
# Hold misses at FF take the opposite swap, LVT to RVT, on their paths,
# and a swap that then costs setup is taken back.
set setup_before [worst_slack -max]
set slowed [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set cell [get_name [$inst liberty_cell]]
    set name [get_full_name $inst]
    if {![dict exists $swapped $name] && [regsub {_L$} $cell _R twin] && [llength [get_lib_cells -quiet */$twin]]} {
      replace_cell $name $twin
      dict set slowed $name [list $cell $twin]
    }
  }
}
dict for {name pair} $slowed {
  if {[worst_slack -max] >= min(0.0, $setup_before)} {
    break
  }
  foreach path [find_timing_paths -path_delay max -slack_max [expr {min(0.0, $setup_before)}] -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set other [get_full_name [[get_property $point pin] instance]]
      if {[dict exists $slowed $other]} {
        replace_cell $other [lindex [dict get $slowed $other] 0]
        dict unset slowed $other
      }
    }
  }
}
puts $report [format "after: setup %.1f ps at SS, hold %.1f ps; %d cells swapped to LVT, %d taken back for hold, %d swapped to RVT for hold" \
  [worst_slack -max] [worst_slack -min] [dict size $swapped] $restored [dict size $slowed]]
foreach {kind delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    puts $report [format "%s short: %s to %s, %.1f ps" $kind [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
dict for {name pair} $slowed {
  puts $report "$name [lindex $pair 0] -> [lindex $pair 1]"
}
dict for {name pair} $swapped {
  puts $report "$name [lindex $pair 0] -> [lindex $pair 1]"
}
close $report

# Extraction drops the router's patches from the wires of this session's
# database, so the swaps go to a list that flow/are_tile/eco_apply.tcl
# applies to the routed database as it was.
set swaps [open $out/scratch/5_eco.swaps w]
foreach cells [list $swapped $slowed] {
  dict for {name pair} $cells {
    puts $swaps "$name [lindex $pair 1]"
  }
}
close $swaps
