source flow/openroad.tcl
source flow/corners.tcl
source flow/summary.tcl

read_db $out/5_cts.odb
load_corners $hold_corners
read_sdc $sdc
set_wire_parasitics
estimate_parasitics -placement
read_sdc_with_tree $sdc
time_scan_enable
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set reports $out/reports
file mkdir $reports

# global route, which stops on overflow
pin_access
global_route -congestion_report_file $reports/5_route.congestion.rpt -verbose

# Electrical and timing repair on the routed wires. The scan and test
# enables are lifted from case analysis for the electrical part, as in
# placement, so that their trees are repaired too.
estimate_parasitics -global_routing
set test_ports [get_ports [list $scan_enable $test_enable]]
unset_case_analysis $test_ports
# with margins, since the extracted wires at the final stage left 18 pins
# over the kit's 320 ps slew limit at SS in the first sign-off run
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $test_ports
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_repair_design.rpt

# Setup is repaired with a margin of 10 ps over the global-route estimate,
# which read run 26's worst path 31 ps better than its extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_repair_timing.rpt

# Setup once more on the rerouted wires, keeping the hold buffers. The
# legaliser made room for the hold buffers by moving others up to 12 um at
# the tile's crowded south edge, and the input paths through them lost
# 80 ps (-23.2 ps after setup repair, -105.8 ps after hold repair).
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route.congestion_repair_setup.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_global_route.paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/5_global_route.hold.txt
write_summary 5_global_route
write_guides $out/5_route.guide
write_db $out/5_global_route.odb

# antennas, repaired where the rules find any
if {[check_antennas -report_file $reports/5_global_route.antenna.txt] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# detailed route
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1 -droute_end_iter $droute_end_iter
check_antennas -report_file $reports/5_route.antenna.txt
write_db $out/5_route.odb
