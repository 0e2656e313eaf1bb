# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds the tester's scan enable and clock gate test enable
# low. Scan enable reaches every flop, so it is timed in shift mode only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every input comes from a top register up to about 400 um away, and every
# output goes to one. At SS a BUFx8 every 100 um of M7 costs about 60 ps, so
# the route takes about 250 ps after the register's clock-to-output of about
# 100 ps. A budget of 600 ps outside covers that with a detour, the top's
# port skew and the derate, and leaves 400 ps inside the tile for at most a
# queue write enable ahead of the first register. The minimum of 0 assumes no
# delay outside for hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# contributions
set_input_delay {*}$outside -max 600 [get_ports {ctb_data[*] in_push[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ctb_data[*] in_push[*]}]

# issue, reset and seed control
set control [get_ports {rst_n tile_id[*] issue issue_fmt[*] cfg_valid cfg_lane[*] cfg_seed[*]}]
set_input_delay {*}$outside -max 600 $control
set_input_delay {*}$outside -min 0 $control

# residual in
set_input_delay {*}$outside -max 600 [get_ports {rsd_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rsd_rdata[*]}]

# results and residual out
set results [get_ports {res_valid res_data[*] res_nan[*] res_ovf[*] rsd_wdata[*]}]
set_output_delay {*}$outside -max 600 $results
set_output_delay {*}$outside -min 0 $results

# scan chains
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
