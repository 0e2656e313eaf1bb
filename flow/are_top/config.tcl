set top are_top

# synthesis
set logic_flavours {LVT RVT}
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : {}}]
set abc_delay_ps 780

# Registers that synthesis would merge, since their inputs are equal: the
# reset registers of each region and tile, the load and enable registers of
# each west-edge result group, the north-west tiles' push registers, each
# macro's read-stage controls and write address, the copies of the reuse
# limit and each port's credit register. Each is placed near its own loads.
set keep_registers {are_top/w:reset_* are_top/w:*tile_reset_early are_top/w:*tile_rst_n are_result_out/w:*west_load are_result_out/w:*west_enable are_top/w:*feed_push are_rsd_mem/w:read_valid are_rsd_mem/w:read_pending are_rsd_mem/w:write_enable are_rsd_mem/w:write_addr are_cfg/w:*limit_copy are_port_ctrl/w:ctb_credit}

# hardened tile and residual macro
set tile_master are_tile
set ram_master fakeregfile_128x64
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "build/are_tile/place_views/are_tile.lef"}]
set ram_lef $kit/lef/fakeregfile_128x64.lef
set ram_lib $kit/lib/NLDM/fakeregfile_128x64.lib

set sdc constraints/are_top_func.sdc

# scan: the tiles hold chains 0 to 63, the top's own core flops 64 to 71 and
# its ring flops 72
set scan_enable scan_en
# the shift mode's scan enable budget and period, which the repair stages
# give scan enable too (flow/corners.tcl, constraints/LEVEL_shift.sdc)
set scan_enable_budget_ps 450
set shift_period_ps 10000
set scan_in scan_in
set scan_out scan_out
set scan_core_chains {64 65 66 67 68 69 70 71}
set scan_ring_chain 72

# power grid
set rail_width 0.018
set tap_distance 25

# placement
set place_density 0.60
set max_routing_layer M7

# clock tree, with plain RVT buffers, since the kit has no clock buffers
set clock_buffers {BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R

# hold at SS and FF, with the same margin as the tile
set hold_corners {SS FF}
set hold_margin 6

# routing
set layer_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
