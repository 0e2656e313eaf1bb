include = ["signoff/are_top.limits.toml", "signoff/are_top.power.toml"]
design = "designs/are_top.json"
patience = 4

[vars]
tile_views = "build/are_tile"

[files]
synth = "build/are_top/1_synth.v"
odb = "build/are_top/6_final.odb"
gds = "build/are_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_top_shift.sdc"]

# The residual memory is a black box: the kit gives it an abstract and a
# typical timing view but no layout.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# The hardened tile, from its own build; its RTL stays among the top's
# files. The early checks of CI, which do not route the tile, take the
# placed tile's views with -D tile_views=build/are_tile/place_views.
[[macro]]
name = "are_tile"
lef = "$tile_views/are_tile.lef"
gds = "build/are_tile/6_final.gds"
lib = { slow = "$tile_views/are_tile_ss.lib", typical = "$tile_views/are_tile_tt.lib", fast = "$tile_views/are_tile_ff.lib" }

# The ring access crosses into the core domain by a request and acknowledge
# handshake, each synchronised by two stages, with the access held stable
# while the request is up and the read data held until the acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.core_ack_reg", "u_ring_cdc.ring_request_reg"]
reason = "request and acknowledge of the ring access handshake"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_reg"]
reason = "ring reset, synchronised beside the ring station"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_reg"]
reason = "core reset, synchronised in the spine"

[[crossing]]
scheme = "reset"
from = ["reset_spine_reg"]
reason = "core-in-reset flag, synchronised into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.core_read_data[*]_reg"]
to = ["held_data[*]_reg"]
reason = "read data, held in the core domain from the access until the request drops; the ring side takes it on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["held_data[*]_reg", "held_addr[*]_reg", "held_write_reg"]
reason = "held access, stable while the request is up; the core side uses it only on the synchronised request"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties the top's own scan outputs low"

# Scan ports in functional mode, where the tester holds them: a budget as
# for a register beside the pin.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports that the specification's budgets leave out: the clocks, resets and
# test ports in every mode, and every port in shift mode. They keep the
# least budgets of the functional ports.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
