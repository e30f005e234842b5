# CLOCKS
create_clock -name noc_clk -period 709 [get_ports noc_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan shift off, which also opens the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set noc_outside [at_mean_arrival noc_clk]
set ahb_outside [at_mean_arrival hclk]

# Y links: the next router row is two compute rows away.
set y_inputs [get_ports {yp_in_* ym_in_*}]
set y_outputs [get_ports {yp_out_* ym_out_*}]
set_input_delay {*}$noc_outside -max 390 $y_inputs
set_input_delay {*}$noc_outside -min 0 $y_inputs
set_output_delay {*}$noc_outside -max 390 $y_outputs
set_output_delay {*}$noc_outside -min 0 $y_outputs

# Local ports of the compute tiles
set local_inputs [get_ports {lcl_in_valid_* lcl_in_head_* lcl_in_tail_* lcl_in_user_* lcl_in_data_* lcl_out_ready_*}]
set local_outputs [get_ports {lcl_in_ready_* lcl_out_valid_* lcl_out_head_* lcl_out_tail_* lcl_out_mark_* lcl_out_user_* lcl_out_data_*}]
set_input_delay {*}$noc_outside -max 285 $local_inputs
set_input_delay {*}$noc_outside -min 0 $local_inputs
set_output_delay {*}$noc_outside -max 285 $local_outputs
set_output_delay {*}$noc_outside -min 0 $local_outputs

# AHB-Lite slave on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$ahb_outside -max 900 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 900 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports, timed in functional mode too because SI pins keep their checks.
# Chains 0 to 14 run on noc_clk and chain 15 on hclk.
set noc_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set noc_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$noc_outside -max 300 $noc_scan_inputs
set_input_delay {*}$noc_outside -min 0 $noc_scan_inputs
set_output_delay {*}$noc_outside -max 300 $noc_scan_outputs
set_output_delay {*}$noc_outside -min 0 $noc_scan_outputs
set_input_delay {*}$ahb_outside -max 900 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_outside -max 900 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[15]}]

# Scan data into the tiles, from the scan_in ports and out of the scan_out ports
# gets no setup check in this mode. With scan_en held at 0 every scan flop loads
# D, so no scan input reaches a register, which the equivalence proof of the
# placed row and tile with scan_en at 0 shows. The hops run over a tile (up to
# 400 um), and shift mode times them at 10 ns. Hold stays checked.
set_false_path -setup -to [get_pins {u_tile_*/scan_in[*]}]
set_false_path -setup -to $noc_scan_outputs
set_false_path -setup -from [get_ports {scan_in[*]}]

# ASYNCHRONOUS RESETS
# noc_rst_n and hresetn are asynchronous to both clocks and enter through a
# two-stage synchronizer each. The zero input delay only names the clock that
# samples each one, and it has no reference pin, because the bound below leaves
# out clock latency. The path to the first stage is bounded to one noc_clk
# period and has no hold check, since the synchronizer resolves the timing.
set_input_delay -clock noc_clk 0 [get_ports noc_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 709 -ignore_clock_latency -from [get_ports {noc_rst_n hresetn}]
set_false_path -hold -from [get_ports {noc_rst_n hresetn}]

# CONFIGURATION CROSSING
# noc_clk and hclk are asynchronous. The only paths between them are the
# handshake synchronizers of cfg_cdc and the snapshot, which is held stable
# while the synchronized request enables its capture into the shadows. Each
# is bounded to one noc_clk period, without clock latency, so that the
# crossing stays short whatever the trees do; hold is not checked across.
set request_sync [get_pins {u_cfg_cdc.u_sync_request.stage1*/D}]
set return_sync [get_pins {u_cfg_cdc.u_sync_ack.stage1*/D u_cfg_cdc.u_sync_armed.stage1*/D u_cfg_cdc.u_sync_want.stage1*/D}]
set shadow_inputs [get_pins {u_cfg_cdc.shadow_value*/D}]
set_max_delay 709 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync
set_max_delay 709 -ignore_clock_latency -from [get_clocks noc_clk] -to $return_sync
set_false_path -hold -from [get_clocks noc_clk] -to $return_sync
set_max_delay 709 -ignore_clock_latency -from [get_clocks hclk] -to $shadow_inputs
set_false_path -hold -from [get_clocks hclk] -to $shadow_inputs
