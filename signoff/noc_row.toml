include = ["signoff/noc_row.limits.toml", "signoff/noc_row.power.toml"]
design = "design.json"

# The build folders of the row and the tile, as make's ROW and TILE; others are
# given by -D row=FOLDER -D tile=FOLDER.
[vars]
row = "build/noc_row"
tile = "build/noc_tile"

[files]
synth = "$row/synth.v"
def = "$row/final.def"
gds = "$row/noc_row.gds"

[[mode]]
name = "func"
sdc = ["constraints/noc_row.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_row.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 10 to 15 of the row's own flops are stitched after global placement; the RTL ties their scan_out low"

# Scan shift moves through the synchronizers' scan multiplexers, which no
# synchronizer scheme describes; the shift test covers those paths.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["noc_rst_n", "hresetn", "u_cfg_cdc.request", "u_cfg_cdc.ack", "u_cfg_cdc.armed", "u_cfg_cdc.want", "u_cfg_cdc.snapshot"]
reason = "in scan shift every flop loads its scan input, and no chain mixes noc_clk and hclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["noc_rst_n", "hresetn"]
reason = "each reset port enters through its own two-stage synchronizer (reset_sync) on its clock"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg_cdc.request", "u_cfg_cdc.ack", "u_cfg_cdc.armed", "u_cfg_cdc.want"]
reason = "four-phase commit handshake between hclk and noc_clk, one sync_cell per signal"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_cfg_cdc.snapshot"]
to = ["u_cfg_cdc.shadow_value"]
reason = "the snapshot is held while the synchronized request enables its capture into the noc_clk shadows"

# Port budgets that the locked limits leave to the design.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "noc_tile"
lef = "$tile/noc_tile.lef"
gds = "$tile/noc_tile.gds"
lib = { slow = "$tile/noc_tile_SS.lib", typical = "$tile/noc_tile_TT.lib", fast = "$tile/noc_tile_FF.lib" }
