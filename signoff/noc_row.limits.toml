kind = "block"
kit = "asap7"
cells = 34000                  # twice the top logic's 17,000-cell estimate; the tiles are hardened blocks

[timing]
max_delay_ns = 0.709           # crossings and asynchronous inputs, one noc_clk period

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 0.709              # 1.41 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0                # 500 MHz fabric clock
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "noc_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "yp_*"                  # next router row two compute rows away
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ym_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lcl_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.95             # row share of 2.4% at the workload's power (3% at 1.25 times it); the tile has 0.45%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_hop_latency_cycles"
max = 8

[[goal]]
figure = "bench_xlink_rate_pct"
min = 99

[[goal]]
figure = "bench_saturation_pct"
min = 0

[[goal]]
figure = "die_area_um2"
max = 132480                   # outline at 62% tile utilization, 1,645.056 x 80.532 um, at RTL freeze
