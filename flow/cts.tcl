source flow/openroad.tcl
source flow/corners.tcl
source flow/summary.tcl
source flow/clock_balance.tcl

read_db $out/4_place.odb
load_corners $hold_corners
read_sdc $sdc
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Tree from the clock port, through the clock gates. Dummy loads are left
# out, because with a second corner loaded the tree builder picks them from
# that corner's Liberty, which has no cell in the database (CTS-0118).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# gated branches to one arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_tree $clock_balance_ps $clock_delay_buffer [lindex $clock_buffers 0]
detailed_placement

# The port budgets take their reference register only now, from the
# balanced tree.
estimate_parasitics -placement
read_sdc_with_tree $sdc
time_scan_enable
estimate_parasitics -placement

# setup, then hold at every corner
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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
report_clock_skew -setup > $reports/5_cts.skew.txt
report_clock_skew -hold >> $reports/5_cts.skew.txt
write_latency $reports/5_cts.latency
write_summary 5_cts
