name,figure,value
noc_row,bench_hop_latency_cycles,8
noc_row,bench_saturation_pct,19.7
noc_row,bench_xlink_rate_pct,100
noc_row,cell_area_um2,5605.06
noc_row,core_area_um2,128195
noc_row,die_area_um2,128482
noc_row,excepted_endpoints,399
noc_row,exceptions,21
noc_row,hold_slack_ns,0.006605
noc_row,max_delays_ns,0.709
noc_row,period_ns,0.709
noc_row,power_mw,194.91
noc_row,setup_slack_ns,-0.013551
noc_row,synth_cells,12599
noc_row,timed_endpoints,43175
noc_row,wire_length_um,1.18854e+06
noc_tile,bench_hop_latency_cycles,8
noc_tile,bench_saturation_pct,59.6
noc_tile,bench_xlink_rate_pct,100
noc_tile,cell_area_um2,7300.21
noc_tile,core_area_um2,13364.5
noc_tile,die_area_um2,13648.6
noc_tile,excepted_endpoints,0
noc_tile,exceptions,2
noc_tile,hold_slack_ns,0.002988
noc_tile,period_ns,0.709
noc_tile,power_mw,21.3472
noc_tile,setup_slack_ns,-0.020926
noc_tile,synth_cells,28393
noc_tile,timed_endpoints,49946
noc_tile,wire_length_um,335008
