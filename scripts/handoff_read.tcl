# Reads one SDC of a level in OpenSTA alone (sta -exit scripts/handoff_read.tcl),
# the way a chip integration reads a hand-off view: the level's final netlist
# and parasitics with the kit's Liberty of one corner, and the tile's and the
# residual macro's views at the top. LEVEL, SDC, CORNER (SS, TT or FF). It
# prints whether the SDC was read to its end, what it constrained (clocks,
# port delays) and the worst setup and hold path from an input and to an
# output. It is a report for the run records, not a check: run it where the
# sign-off command's install is hidden to see what a reader without it gets.
set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/platform.tcl
source flow/$level/config.tcl
foreach lib [concat [logic_libs $corner {RVT LVT SLVT}] [list [seq_lib $corner]]] {
  read_liberty $lib
}
if {$level eq "are_top"} {
  read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
  read_liberty build/are_tile/are_tile_[string tolower $corner].lib
}
read_verilog build/$level/6_final.v
link_design $level
read_spef build/$level/6_final.spef

if {[catch {read_sdc $::env(SDC)} message]} {
  puts "handoff_read: read_sdc of $::env(SDC) stopped: $message"
} else {
  puts "handoff_read: read_sdc of $::env(SDC) read to its end"
}
puts "handoff_read: clocks [llength [all_clocks]], inputs [llength [all_inputs]]"
report_checks -from [all_inputs] -path_delay max -format end
report_checks -from [all_inputs] -path_delay min -format end
report_checks -to [all_outputs] -path_delay max -format end
report_checks -to [all_outputs] -path_delay min -format end
check_setup -unconstrained_endpoints
