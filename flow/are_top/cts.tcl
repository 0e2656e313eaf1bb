source flow/openroad.tcl
source flow/corners.tcl
source flow/summary.tcl
set tile_view_stage cts
source flow/are_top/scenes.tcl

read_db $out/4_place.odb
load_corners $hold_corners
read_sdc $sdc
set_wire_parasitics
set_wire_rc -signal -layer M5
set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# One tie cell for each constant pin, beside its pin: synthesis leaves one
# TIEHI for 1,057 pins and one TIELO for 33, spread over the whole die, and
# their nets crossed every tile in the first routes (runs/top_route.rst).
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
detailed_placement

# The clock distribution of flow/are_top/clock_tree.tcl: a root buffer a
# group beside the clock port and a tree below each, then delay buffers to
# one arrival.
source flow/are_top/clock_tree.tcl
source flow/are_top/bands.tcl

# Branch buffers 100 um of M5 apart, about half the builder's default count
# on the top's longest branches. Tile pins, macro clock pins and clock
# gates are clustered at most 60 um wide, since the default clusters of up
# to 245 um put some of them 100 ps after the others. (Clusters of one
# stopped the tree builder with a segmentation fault.) Delay cells of about
# 22 ps at SS and 11 at FF.
set clock_buffer_distance 100
set clock_delay_buffer BUFx2_ASAP7_75t_R
set clock_delay_ps 17.0

# The input band's registers are balanced this much ahead of the common
# target. Their inputs have a hold budget of 0 ps against the mean arrival,
# so every picosecond that they are clocked after the mean is a picosecond
# of hold buffer on each of 8,192 inputs; in run 19 they lay from -2.8 to
# +47.7 ps about the mean at SS and from -18.8 to +20.9 ps at FF, against
# the 30 ps of review finding R15.
set band_lead_ps 20.0

# the tile's insertion delay at each corner, averaged as the arrivals are
set insertions {}
foreach corner $hold_corners {
  set view [open [dict get $tile_libs $corner]]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "cts: no insertion delay in [dict get $tile_libs $corner]"
  }
  lappend insertions $value
}
set insertion_ps [mean $insertions]
puts [format "cts: tile insertion delay %s ps, %.1f ps on average" [join $insertions " and "] $insertion_ps]

set band_registers [dict create]
foreach entry [port_registers {ctb*}] {
  dict set band_registers [[lindex $entry 0] getName] 1
}
set west_registers [dict create]
foreach entry [port_registers {res_*}] {
  dict set west_registers [[lindex $entry 0] getName] 1
}
set root_net [[$block findBTerm clk] getNet]
set groups [clock_groups $root_net $band_registers $west_registers]
set group_nets [split_clock_root $root_net $groups $clock_root_buffer]
global_connect

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [join [concat $group_nets [gated_clock_nets] [list ring_clk]] " "] \
  -distance_between_buffers $clock_buffer_distance \
  -macro_clustering_size 4 -macro_clustering_max_diameter 60 \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

set_propagated_clock [all_clocks]
set group_names [dict keys $groups]
set target [balance_roots $group_names $insertion_ps $clock_delay_buffer $clock_delay_ps]
balance_branches $target $clock_delay_buffer $clock_delay_ps
set target [balance_roots $group_names $insertion_ps $clock_delay_buffer $clock_delay_ps]
balance_leaves band [expr {$target - $band_lead_ps}] $clock_delay_buffer $clock_delay_ps
balance_tile_pins $target $insertion_ps $clock_delay_buffer $clock_delay_ps
global_connect
detailed_placement

write_db $out/5_cts_tree.odb

estimate_parasitics -placement
read_sdc_with_tree $sdc
time_scan_enable
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Setup, then hold, at every corner. Hold takes the kit's delay cells, which
# the dont-use list bars with every *xp* cell: the input ports alone need
# about 100 ps at SS each (run 19), and with buffers only the repair
# stopped at the resizer's default limit of 20% more instances (21,606
# buffers, RSZ-0060).
# no buffer removal, which would take out the placement's waypoints
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
set_dont_use $dont_use
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/5_cts.odb

# reports
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_cts.paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_cts.hold.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/5_cts.endpoints.txt
report_clock_skew -setup > $reports/5_cts.skew.txt
report_clock_skew -hold >> $reports/5_cts.skew.txt
write_latency $reports/5_cts.latency

# The clock arrival at the port registers against the register mean (review
# finding R15) and at each tile's clock pin is reported from this database by
# flow/are_top/clock_report.tcl (make are_top-clock-report), which traces the
# ports through the delay cells of hold repair.
write_summary 5_cts
