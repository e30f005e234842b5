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

# Y and local ports face row ports whose budgets count from R, the mean clock
# arrival at the row's registers. The row balances its registers to the mean
# of the tile interiors, each tile's pin plus this tile's mean register arrival
# L behind its clock pin at the slew that the row gives there (the tile flow
# writes L against that slew with its timing views), so R = T + L, with T the
# row's tree at our clock pin. The row times an input from R late to the tile
# pin early for setup, and the other way round for hold, with nothing shared,
# and adds its wire from the row pin to ours (w). Here the same path counts
# from our own reference register, 1.05 L late and 0.95 L early, so L drops out:
#
#   input late  = budget + w(SS) + 1.05 (T + L) - 0.95 T - 1.05 L = budget + w + 0.10 T(SS)
#   input early =      0 + w(FF) + 0.95 (T + L) - 1.05 T - 0.95 L =      w - 0.10 T(FF)
#
# Outputs mirror it: the row allows budget + w + 0.10 T late, and wants the data
# held 0.10 T - w past the edge at FF. A tile whose pin stands half the spread s
# of the tile pins before their mean loses s / 2 of setup, and one that stands
# after it s / 2 of hold, so the windows take s / 2 on each side. T and s are the
# row's tree as built, on sign-off's extraction (figures-row at SS and FF); the
# own checks fail when the built tree leaves them by more than 10 ps (mean) or
# 4 ps (spread). The wire is 20 ps at SS with the row's port buffer and 5 ps at
# FF without it. Since L drops out, a new build of this tile moves none of
# these terms.
set tile_pin_latency_ss 614
set tile_pin_latency_ff 488
set tile_pin_spread_ss 6
set tile_pin_spread_ff 10
set port_wire_ss 20
set port_wire_ff 5
set ocv_share 0.10             ;# 1.05 late less 0.95 early
set row_ocv_late [expr {$port_wire_ss + $ocv_share * $tile_pin_latency_ss + $tile_pin_spread_ss / 2.0}]
set row_ocv_early [expr {$port_wire_ff - $ocv_share * $tile_pin_latency_ff - $tile_pin_spread_ff / 2.0}]
set y_late [expr {390 + $row_ocv_late}]
set local_late [expr {285 + $row_ocv_late}]

# The offsets are what the model leaves out: the row's reading of each port
# at its worst tile against ours, on the final parasitics of both levels (make
# port-windows). From one build of this tile to the next the row's placement,
# its tree and its reference register move, and with them its reading: over
# five builds of both levels under the balance above it moved by 4 ps on the Y
# and local inputs (6 ps for hold at FF), 13 ps on the Y credits, 16 ps on the
# configuration inputs and 13 ps on the outputs. Each window is the row's
# extreme reading over those builds, to within 3 ps, so that we read no port
# more than 3 ps better than the row does; the own checks fail when we do.
# Against the terms above, the row reads our Y and local inputs up to 10 ps
# later at SS (the Y credits 18.5 ps) and 5.5 ps earlier at FF, allows our
# outputs 12 ps less at SS and wants them held 16 ps less at FF.
set row_late_offset 10
set row_early_offset 5.5
set credit_late_offset 18.5
set output_late_offset -12
set output_early_offset -16
set input_late [expr {$y_late + $row_late_offset}]
set credit_late [expr {$y_late + $credit_late_offset}]
set local_input_late [expr {$local_late + $row_late_offset}]
set input_early [expr {$row_ocv_early - $row_early_offset}]
set output_late [expr {$y_late + $output_late_offset}]
set local_output_late [expr {$local_late + $output_late_offset}]
set output_early [expr {$row_ocv_early - $output_early_offset}]

# Inputs from the row's own registers share the tree with the tile down to the
# last branch, which leaves about 200 ps unshared at FF, so they may come 15 ps
# early.
set row_register_hold -15

# X links. Inputs come from the first link register in the channel beside the
# tile: 67 ps clock to QN of SDFHx1 at SS and about 13 ps of pin and channel
# wire give 80 ps. An output must reach the link register beside the tile:
# its 42 ps setup, a BUFx4 and 6 um of channel wire (about 40 ps) and 18 ps
# for the skew between the tile tree and the channel tree leave the tile pin
# 100 ps before the next edge.
set x_inputs [get_ports {west_in_valid west_in_flit* east_in_valid east_in_flit*}]
set x_outputs [get_ports {west_out_* east_out_*}]
set_input_delay {*}$outside -max 80 $x_inputs
set_input_delay {*}$outside -min $row_register_hold $x_inputs

# X credits come from the link's credit register beside the far tile and cross
# the neighbouring tile on the way. On the row of release 1.1 (sign-off's
# extraction) they reach the pin 48 to 453 ps after this tile's reference
# register, FF to SS. The early bound of 0 keeps the padding off these paths,
# which had put 300 ps of slow cells in front of the credit register.
set credit_inputs [get_ports {west_in_credit* east_in_credit*}]
set_input_delay {*}$outside -max 480 $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs
set_output_delay {*}$outside -max 100 $x_outputs
set_output_delay {*}$outside -min 0 $x_outputs

# Y links and local port
set y_inputs [get_ports {yp_in_flit* yp_in_valid ym_in_flit* ym_in_valid}]
set y_credit_inputs [get_ports {yp_in_credit* ym_in_credit*}]
set y_outputs [get_ports {yp_out_* ym_out_*}]
set_input_delay {*}$outside -max $input_late $y_inputs
set_input_delay {*}$outside -min $input_early $y_inputs
set_input_delay {*}$outside -max $credit_late $y_credit_inputs
set_input_delay {*}$outside -min $input_early $y_credit_inputs
set_output_delay {*}$outside -max $output_late $y_outputs
set_output_delay {*}$outside -min $output_early $y_outputs

set local_inputs [get_ports {lcl_in_valid lcl_in_head lcl_in_tail lcl_in_user* lcl_in_data* lcl_out_ready}]
set local_outputs [get_ports {lcl_in_ready lcl_out_valid lcl_out_head lcl_out_tail lcl_out_mark lcl_out_user* lcl_out_data*}]
set_input_delay {*}$outside -max $local_input_late $local_inputs
set_input_delay {*}$outside -min $input_early $local_inputs
set_output_delay {*}$outside -max $local_output_late $local_outputs
set_output_delay {*}$outside -min $output_early $local_outputs

# Configuration and reset come from the row's cfg_pipe stages, one for each
# pair of tiles, through a cell of drive 4 level with the pin. Their late bound
# is the row's latest reading of them over the same builds, to within 3 ps.
set config_late 166
set config_inputs [get_ports {cfg_* noc_rst_n scan_en}]
set_input_delay {*}$outside -max $config_late $config_inputs
set_input_delay {*}$outside -min $row_register_hold $config_inputs

# Scan. A chain runs from the west edge of one tile to the west edge of the
# next, a full 200 um pitch, so each side of that wire gets 300 ps.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min $row_register_hold [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
