source flow/openroad.tcl

read_db $out/3_pdn.odb
read_sdc $sdc
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# global placement; its timing-driven repairs stay virtual, because kept ones
# stalled it for half an hour on the scan enable net
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

source flow/scan_stitch.tcl

# Port buffers and electrical repair. The scan and test enables are held
# low by case analysis, which hides them from both, so the case is lifted
# meanwhile: they switch in shift mode and scan enable reaches every flop.
estimate_parasitics -placement
set test_ports [get_ports [list $scan_enable $test_enable]]
unset_case_analysis $test_ports
buffer_ports
repair_design
set_case_analysis 0 $test_ports

# Port buffers go back beside their pins, and their port nets are kept from
# later repair. Placement had left the buffer of in_push[7] 150 um from its
# pin, so that the port itself drove the wire (137 ps at SS), and the queue's
# clock gate enables missed setup by 65 ps after the tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets [get_full_name $port]]
  set iterms [[sta::sta_to_db_net $net] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  [[lindex $iterms 0] getInst] setLocation $x $y
  lappend port_nets $net
}
set_dont_touch $port_nets
puts "place: [llength $port_nets] port buffers beside their pins"

# setup repair, then legal rows
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/4_place.odb
write_def $out/4_place.def

# reports at SS
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_place.paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/4_place.endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place.electrical.txt

# summary: slack, size, utilisation with taps, and the Vt census without them
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set census {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag] && [$master getType] ne "CORE_WELLTAP"} {
    dict incr census $tag
    incr cells
  }
}
set summary [open $out/4_place.summary w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "utilisation %.1f%%" [expr {100.0 * $cell_area / $core_area}]]
puts $summary "cells $cells"
dict for {tag count} $census {
  puts $summary [format "vt_%s %d %.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $out/4_place.summary]
