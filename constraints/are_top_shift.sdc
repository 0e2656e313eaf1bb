# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# The tester holds test mode high for a whole test, so every clock gate is
# open. Scan enable switches in this mode, between shift and capture, and is
# timed here, at the shift period, from its input delay below to the scan
# enable pin of every scan flop of the top and to each tile's scan enable,
# whose timing view carries the tile's own check.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The residual macro has only a typical view, so its own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers. The
# routes to and from the ports do not change with the period, so the
# functional ports keep their functional budgets.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan enable is driven by the tester on the core clock's shift edge and
# keeps the least budget of the functional ports. Beside the core flops and
# the tiles it reaches chain 72's flops on ring_clk, which take it as a
# crossing under the 1 ns bound below. That bound counts from the reference
# register's clock arrival, which the port delay carries, so these paths
# miss it by about the core clock's insertion delay (signoff/pending).
set_input_delay {*}$core_outside -max 450 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan chains: 0 to 71 on clk, 72 on ring_clk, with 40% of the shift period
# for the tester on each side
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[72]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[72]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[72]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[72]}]

# contributions
set contributions [get_ports {ctb*_data[*] ctb*_slot[*] ctb*_fmt[*] ctb*_valid}]
set_input_delay {*}$core_outside -max 450 $contributions
set_input_delay {*}$core_outside -min 0 $contributions
set_output_delay {*}$core_outside -max 500 [get_ports {ctb*_credit}]
set_output_delay {*}$core_outside -min 0 [get_ports {ctb*_credit}]

# results
set results [get_ports {res_valid res_slot[*] res_fmt[*] res_data[*]}]
set_output_delay {*}$core_outside -max 400 $results
set_output_delay {*}$core_outside -min 0 $results
set_input_delay {*}$core_outside -max 500 [get_ports res_credit]
set_input_delay {*}$core_outside -min 0 [get_ports res_credit]

# register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_*}]

# The two clocks stay asynchronous in shift, since no chain crosses between
# them. The ring handshake and scan enable's paths to chain 72 are the only
# crossings; their setup is replaced by a bound on the wire and cell delay,
# as in the functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between the two clocks has no meaning for an asynchronous pair; the
# synchronisers and the held data cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The resets are asynchronous at the pins and enter only their two-stage
# synchronisers, so each gets a bound on its delay to the first stage in place
# of a clocked budget, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

