include = "signoff/sqrd_tile.limits.toml"
design = "designs/sqrd_tile.json"

# Build folder of the tile, overridden with -D for a second build
[vars]
build = "build/sqrd_tile"

[files]
synth = "$build/synth/sqrd_tile.v"
odb = "$build/final/sqrd_tile.odb"
gds = "$build/final/sqrd_tile.gds"

# The drop is fed over the tile's own supply pins, its M6 straps, which stop at the band over the pin edge
[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/sqrd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqrd_tile.sdc"]

# feed and result ports face the top's own registers
[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# reset and scan ports face the top's registers like the data ports
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
