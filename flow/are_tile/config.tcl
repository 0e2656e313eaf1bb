set top are_tile

# synthesis
set logic_flavours {LVT RVT}
set adder_map +/choices/kogge-stone.v

# ABC maps without wires, so its target leaves room in the 1000 ps period for
# the flop (about 90 ps clock-to-output and 30 ps setup at SS), the 30 ps
# uncertainty, the 5% derate and about 80 ps of placed wire
set abc_delay_ps 780

# The lanes' copies of the issued format hold equal values, and synthesis
# would merge them into the one register they replace (the module takes a
# parameter, so its name carries a prefix and a suffix).
set keep_registers {*are_tile_ctrl*/w:lane_format}

# floorplan
set utilisation 0.58
set aspect 1.5
set core_margin 0.54
set sdc constraints/are_tile_func.sdc

# pins: edge, layer and the port patterns, in edge order
set pin_edges {
  south M5 {ctb_data*}
  north M5 {res_* rsd_rdata* rsd_wdata*}
  west  M4 {tile_id* rst_n cfg_* clk issue issue_fmt* in_push* scan_* test_mode}
}

# scan
set scan_domains {clk 4}
set scan_enable scan_en
# the shift mode's scan enable budget and period, which the repair stages
# give scan enable too (flow/corners.tcl, constraints/LEVEL_shift.sdc)
set scan_enable_budget_ps 600
set shift_period_ps 10000
set test_enable test_mode
set scan_in scan_in
set scan_out scan_out

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set tap_distance 25

# placement; M1 carries only cell pins and rails. Signals and the clock
# route on M2 to M5, which held the tile's global route without overflow;
# M6 carries only the supply straps and their pins, so that the top's
# east-west routes cross the tile on M6 between the straps.
set place_density 0.68
set min_routing_layer M2
set max_routing_layer M5

# clock tree; the kit has no clock buffers, so the tree uses plain RVT ones
set clock_buffers {BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# The tree builder leaves the gated branches up to 75 ps apart, so every
# gate or leaf buffer whose registers arrive more than this early against the
# latest group gets delay buffers ahead of it.
set clock_balance_ps 10
set clock_delay_buffer BUFx2_ASAP7_75t_R

# Hold is repaired at SS and FF with a margin over the SDC's 8 ps, because
# the tile loses 4 to 6 ps of hold once it is timed flat in the top.
set hold_corners {SS FF}
set hold_margin 6

# routing; the detailed router stops after this many passes at the latest
set layer_adjustment 0.25
set droute_end_iter 15
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
