# Constraints for the top's timing views (flow/are_top/handoff_views.tcl):
# the functional clocks and clock gating, the same derates as the functional
# mode, and output loads only. A driving cell would be counted into every
# arc of the timing view and again by the chip's own drivers. Scan enable is
# left free, so that the view carries its setup and hold checks for the
# chip's shift mode.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_load 4 [all_outputs]
