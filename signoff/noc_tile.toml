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
# Ports that face the row's ports carry the row's OCV on its tree down to the
# tile pin (the constraints derive it): 84.4 ps more at SS than the row's
# budget, and 48.8 ps early at FF. On top, each takes the row's reading as
# built: inputs 10 ps later (Y credits 18.5 ps) and 5.5 ps more early, outputs
# 12 ps less late and 16 ps less early. Inputs from the row's registers may
# come 15 ps early.
[[timing.port]]
name = "yp_in_credit*"
modes = ["func"]
input_ns = [-0.054, 0.492]

[[timing.port]]
name = "ym_in_credit*"
modes = ["func"]
input_ns = [-0.054, 0.492]

[[timing.port]]
name = "yp_*"
modes = ["func"]
input_ns = [-0.054, 0.484]
output_ns = [-0.032, 0.462]

[[timing.port]]
name = "ym_*"
modes = ["func"]
input_ns = [-0.054, 0.484]
output_ns = [-0.032, 0.462]

[[timing.port]]
name = "lcl_*"
modes = ["func"]
input_ns = [-0.054, 0.379]
output_ns = [-0.032, 0.357]

# X credits cross the neighbouring tile from the link's credit register.
[[timing.port]]
name = "west_in_credit*"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "east_in_credit*"
modes = ["func"]
input_ns = [0.0, 0.480]

# Configuration and reset come from the row's cfg_pipe stages, as the row
# reads them at its worst tile.
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.015, 0.166]

[[timing.port]]
name = "noc_rst_n"
modes = ["func"]
input_ns = [-0.015, 0.166]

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
