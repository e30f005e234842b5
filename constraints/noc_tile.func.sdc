# CLOCK
create_clock -name noc_clk -period 709 [get_ports noc_clk]
set_clock_uncertainty -setup 25 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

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
set outside [at_mean_arrival noc_clk]

# The row's tree reaches the tile pin about 810 ps and the row's registers about
# 1,045 ps after the row's clock pin at SS, and about 60% of that at FF. At the
# row, a port path is timed from the late clock of the register nearest the mean
# to the early clock at the tile pin, with nothing shared, so 5% OCV costs it
# 0.05 x (1,045 + 810) = 93 ps of setup at SS and 0.05 x 0.6 x (1,045 + 810) =
# 55 ps of hold at FF. The budgets below already give the row's 20 ps of wire to
# the tile. A Y or local input path of the tile has room for about 50 ps of the
# remaining 128 ps (with 70 ps more setup and 55 ps of early arrival the tile
# missed by 70 ps at global route, and with 35 ps and 30 ps by 9 ps of setup and
# 4 ps of hold), so the Y inputs take 30 ps more setup and may come 20 ps early,
# and the local inputs 20 ps of each.
# Inputs from the row's own registers share the tree with the tile down to the
# last branch, which leaves about 200 ps unshared at FF, so they may come 15 ps
# early.
set y_hold -20
set local_hold -20
set row_register_hold -15

# X links. Inputs come from the first link register in the channel beside the
# tile: 67 ps clock to QN of SDFHx1 at SS and about 13 ps of pin and channel
# wire give 80 ps. An output must reach the link register beside the tile:
# its 42 ps setup, a BUFx4 and 6 um of channel wire (about 40 ps) and 18 ps
# for the skew between the tile tree and the channel tree leave the tile pin
# 100 ps before the next edge.
set x_inputs [get_ports {west_in_* east_in_*}]
set x_outputs [get_ports {west_out_* east_out_*}]
set_input_delay {*}$outside -max 80 $x_inputs
set_input_delay {*}$outside -min $row_register_hold $x_inputs
set_output_delay {*}$outside -max 100 $x_outputs
set_output_delay {*}$outside -min 0 $x_outputs

# Y links and local port. The row budget at its pin (390 ps and 285 ps) plus
# 20 ps for the row port buffer and the 3 um from the row edge to the tile pin.
set y_inputs [get_ports {yp_in_* ym_in_*}]
set y_outputs [get_ports {yp_out_* ym_out_*}]
set_input_delay {*}$outside -max 440 $y_inputs
set_input_delay {*}$outside -min $y_hold $y_inputs
set_output_delay {*}$outside -max 410 $y_outputs
set_output_delay {*}$outside -min 0 $y_outputs

set local_inputs [get_ports {lcl_in_valid lcl_in_head lcl_in_tail lcl_in_user* lcl_in_data* lcl_out_ready}]
set local_outputs [get_ports {lcl_in_ready lcl_out_valid lcl_out_head lcl_out_tail lcl_out_mark lcl_out_user* lcl_out_data*}]
set_input_delay {*}$outside -max 325 $local_inputs
set_input_delay {*}$outside -min $local_hold $local_inputs
set_output_delay {*}$outside -max 305 $local_outputs
set_output_delay {*}$outside -min 0 $local_outputs

# Configuration and reset come from the last cfg_pipe stage beside the west
# edge, timed like an X link input.
set config_inputs [get_ports {cfg_* noc_rst_n scan_en}]
set_input_delay {*}$outside -max 80 $config_inputs
set_input_delay {*}$outside -min $row_register_hold $config_inputs

# Scan. A chain runs from the west edge of one tile to the west edge of the
# next, a full 200 um pitch, so each side of that wire gets 300 ps.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min $row_register_hold [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
