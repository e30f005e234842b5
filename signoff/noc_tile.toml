include = ["signoff/noc_tile.limits.toml", "signoff/noc_tile.power.toml"]
design = "designs/noc_tile.json"

# The tile's build folder, as make's TILE; another is given by -D tile=FOLDER.
[vars]
tile = "build/noc_tile"

[files]
synth = "$tile/synth.v"
def = "$tile/final.def"
gds = "$tile/noc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/noc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement; the RTL declares the ports and ties scan_out low"

# Port budgets of the tile, from the row's budgets and its channel registers
# (constraints/noc_tile.func.sdc gives the reasons).
# Inputs from the row's ports carry part of the row's OCV (the constraints derive
# it): Y inputs 30 ps more for setup and up to 20 ps early, local inputs 20 ps of
# each. Inputs from the row's registers may come 15 ps early.
[[timing.port]]
name = "yp_*"
modes = ["func"]
input_ns = [-0.020, 0.440]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "ym_*"
modes = ["func"]
input_ns = [-0.020, 0.440]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "lcl_*"
modes = ["func"]
input_ns = [-0.020, 0.325]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.015, 0.080]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.015, 0.080]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
