name,figure,value
noc_tile,bench_hop_latency_cycles,8
noc_tile,bench_saturation_pct,59.6
noc_tile,bench_xlink_rate_pct,100
noc_tile,cell_area_um2,8544.11
noc_tile,core_area_um2,13364.5
noc_tile,die_area_um2,13648.6
noc_tile,excepted_endpoints,0
noc_tile,exceptions,2
noc_tile,hold_slack_ns,0.005035
noc_tile,period_ns,0.709
noc_tile,power_mw,21.5265
noc_tile,setup_slack_ns,-0.005929
noc_tile,synth_cells,33425
noc_tile,timed_endpoints,59618
noc_tile,wire_length_um,429910
