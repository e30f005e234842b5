# CLOCKS
create_clock -name noc_clk -period 10000 [get_ports noc_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {noc_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {noc_clk hclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift mode, both clocks at 100 MHz from the tester.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port keeps a delay in shift too, so that no path is left unconstrained.
# A fifth of the 10 ns period is given to the outside on both sides. The AHB
# ports and scan chain 15 belong to hclk, the rest to noc_clk.
source /opt/signoff/sdc.tcl
set noc_outside [at_mean_arrival noc_clk]
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_* scan_in[15]} -filter "direction == input"]
set ahb_outputs [get_ports {ahb_* scan_out[15]} -filter "direction == output"]
set noc_inputs [get_ports {yp_in_* ym_in_* lcl_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} -filter "direction == input"]
set noc_outputs [get_ports {yp_out_* ym_out_* lcl_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]} -filter "direction == output"]
set_input_delay {*}$noc_outside -max 2000 $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs
set_output_delay {*}$noc_outside -max 2000 $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# ASYNCHRONOUS RESETS
# As in functional mode: each reset enters through its own synchronizer, and
# its path there is bounded to 709 ps with no hold check. The zero input delay
# only names the clock that samples each one.
set_input_delay -clock noc_clk 0 [get_ports noc_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 709 -ignore_clock_latency -from [get_ports {noc_rst_n hresetn}]
set_false_path -hold -from [get_ports {noc_rst_n hresetn}]

# CONFIGURATION CROSSING
# The clocks stay asynchronous in shift, and no chain mixes them. The
# handshake synchronizers and the snapshot keep the functional bound.
set request_sync [get_pins {u_cfg_cdc.u_sync_request.stage1*/D}]
set return_sync [get_pins {u_cfg_cdc.u_sync_ack.stage1*/D u_cfg_cdc.u_sync_armed.stage1*/D u_cfg_cdc.u_sync_want.stage1*/D}]
set shadow_inputs [get_pins {u_cfg_cdc.shadow_value*/D}]
set_max_delay 709 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync
set_max_delay 709 -ignore_clock_latency -from [get_clocks noc_clk] -to $return_sync
set_false_path -hold -from [get_clocks noc_clk] -to $return_sync
set_max_delay 709 -ignore_clock_latency -from [get_clocks hclk] -to $shadow_inputs
set_false_path -hold -from [get_clocks hclk] -to $shadow_inputs
