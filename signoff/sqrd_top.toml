# The bump sites come from the floorplan, as power sources for the drop analysis, and the floorplan stage fails when they differ
include = ["signoff/sqrd_top.limits.toml", "signoff/sqrd_top.bumps.toml"]
design = "designs/sqrd_top.json"
patience = 4

# Build folders of the top and of the tile's views, overridden with -D for a second build
[vars]
build = "build/sqrd_top"
tile_views = "build/sqrd_tile/views"
tile_gds = "build/sqrd_tile/final/sqrd_tile.gds"
tile_report = "build/sqrd_tile/signoff/report.json"

[files]
synth = "$build/resynth/synth/sqrd_top.v"
odb = "$build/final/sqrd_top.odb"
gds = "$build/final/sqrd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqrd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_top.sdc"]

# clock and reset pins, driven like the other pins of the block
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fabric_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports in functional mode, where the RTL joins each scan input to its tile's chains, at the tester's 30% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2823]
output_ns = [0.0, 0.2823]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "sqrd_tile"
lef = "$tile_views/sqrd_tile.lef"
gds = "$tile_gds"
report = "$tile_report"
lib = { slow = "$tile_views/sqrd_tile_ss.lib", typical = "$tile_views/sqrd_tile_tt.lib", fast = "$tile_views/sqrd_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous to the block and passes a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses both core reset synchronizers, and the tester holds core_rst_n high while it shifts, so the reset is a static level in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_start_handshake.request*", "u_start_handshake.acknowledge*", "u_status_handshake.request*", "u_status_handshake.acknowledge*", "core_in_reset*"]
reason = "four-phase handshake levels and the core's reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_start_handshake.data*", "u_status_handshake.data*"]
reason = "handshake data is held stable from request to acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word accesses only, and registers of at most 12 bits"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file inserts no wait state and answers every transfer OKAY"

# Leave test_mode free, since the flow inserts nothing on the core reset synchronizers' bypass that it selects
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and scan_en selects their scan inputs"
