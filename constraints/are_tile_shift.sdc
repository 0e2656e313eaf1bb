# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The tester holds test mode high for a whole test, so every clock gate is
# open. Scan enable switches in this mode, between shift and capture, and is
# timed here, at the shift period, from its input delay below to the scan
# enable pin of every scan flop.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The routes to and from the top registers do not change with the period, so
# every port keeps the 600 ps budget of the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan enable, with the budget of the other ports
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional inputs
set inputs [get_ports {ctb_data[*] in_push[*] rst_n tile_id[*] issue issue_fmt[*] cfg_valid cfg_lane[*] cfg_seed[*] rsd_rdata[*]}]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs

# functional outputs
set outputs [get_ports {res_valid res_data[*] res_nan[*] res_ovf[*] rsd_wdata[*]}]
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
