kind = "block"
kit = "asap7"
cells = 82000                  # twice the tile's 41,000-cell estimate at depth 5

[timing]

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 0.709              # 1.41 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "noc_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.45             # tile share of 2.4% at the workload's power (3% at 1.25 times it); the row has 1.95%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"
max = 14106                    # tile outline at 62% utilization, 187.920 x 75.060 um, at RTL freeze
