source flow/load.tcl

# CORNERS
# Setup is repaired at SS and hold at SS and FF, so both corners share the
# session as scenes over the libraries that load.tcl has read.
foreach lib $kit_libs(FF) {
  read_liberty $lib
}
define_scene SS -liberty $kit_libs(SS)
define_scene FF -liberty $kit_libs(FF)

read_db $build/placed.odb
read_sdc constraints/noc_tile.func.sdc
source $kit_rc_script

# The platform prices clock wires at about 51 ohm/um. The tree is routed on
# M4 and M5, so it is estimated on M5 (19 ohm/um) to keep the buffer count and
# insertion delay from being overbuilt.
set_wire_rc -clock -layer M5

# CLOCK TREE
# SLVT buffers up to BUFx24 at the root and the branches, and clusters of 20
# flops at the leaves. Nine tenths of the flops sit behind clock gates whose
# flops spread over up to 130 um, so every gated branch needs two levels below
# its gate, and the buffers' own delay is most of the insertion. SLVT took the
# mean insertion from 241 to 205 ps on the placed tile, for about 850 cells.
# The skew bound is the tree's own, so that the builder does not spend skew on
# timing, and the branches behind the clock gates are balanced against the
# free ones.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_max_skew 30
set clock_cluster_size 20
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size -balance_levels
report_cts -out_file $build/cts_tree.txt

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only now. The constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc constraints/noc_tile.func.sdc
set_propagated_clock [all_clocks]

# CLOCK BRANCH OF THE WINDOW PORT REGISTERS
# The ungated registers behind the Y inputs leave the tree for a branch of RVT
# buffers on short wires, which clocks them later at SS and earlier at FF than
# the tree did, within sign-off's bound on port registers
# (flow/port_clock.tcl). The cells that take the clock edge at the tile pin,
# the branch's root and the head of the north chain, are BUFx24 of SLVT like
# the tree's root, because the row's edge there is slow and RVT entries made
# the branch follow it twice as much as the tree. Leaves of 35 registers (12 in
# the north site, 140 um from the clock pin, and in the small sites) and chains
# of up to 4 buffers were chosen from trials on the placed tile (run record
# Port register clock branch).
write_db $build/cts_tree.odb     ;# the tree alone, for make port-clock-trial
source flow/port_clock.tcl
set window_inputs {yp_in_* ym_in_*}
set port_clock_settings {max_logic 1 site_gap 25.0 big_site 20 leaf_size 35 leaf_gap 15.0 max_chain 4
  root_cell BUFx24_ASAP7_75t_SL from_root 1 first_cell BUFx24_ASAP7_75t_SL chain_cell BUFx12f_ASAP7_75t_L
  driver_cell BUFx8_ASAP7_75t_R node_cell BUFx8_ASAP7_75t_R leaf_cell BUFx12f_ASAP7_75t_R
  node_fanout 8 hold_ratio 2.0 window 28.0
  north {from_root 0 leaf_size 12 leaf_cell BUFx8_ASAP7_75t_R node_cell BUFx8_ASAP7_75t_L driver_cell BUFx16f_ASAP7_75t_L}
  small {leaf_size 12 leaf_cell BUFx4_ASAP7_75t_R}}
estimate_parasitics -placement
set port_registers [window_port_registers $window_inputs [dict get $port_clock_settings max_logic]]

# The window port registers take the SLVT flop of the same drive. On the routed
# tile its setup time at SS is 7.8 ps shorter on the worst Y input (-24.5 to
# -16.7 ps) at the same hold slack at FF (9.9 and 9.7 ps), which no padding
# can give: the Y window's setup and hold both rest on these registers.
set slvt_flops 0
foreach inst $port_registers {
  if {[regexp {^(SDFHx\d+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
    replace_cell [$inst getName] ${stem}SL
    incr slvt_flops
  }
}
puts "cts: $slvt_flops window port registers take the SLVT flop"
set port_before [port_clock_arrivals $port_registers]
set port_report [list [format "window port registers %d: %.1f ps at SS, %.1f ps at FF on the built tree; all registers %.1f and %.1f ps" \
  [llength $port_registers] [dict get $port_before SS] [dict get $port_before FF] \
  [mean_clock_arrival noc_clk SS] [mean_clock_arrival noc_clk FF]]]
set tree_cells [lmap inst [hold_clock_cells] { $inst getName }]
lappend port_report {*}[port_clock_branch $window_inputs $port_clock_settings]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_clk_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $tree_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
set port_after [port_clock_arrivals $port_registers]
lappend port_report [format "after the branch: %.1f ps at SS, %.1f ps at FF; all registers %.1f and %.1f ps" \
  [dict get $port_after SS] [dict get $port_after FF] \
  [mean_clock_arrival noc_clk SS] [mean_clock_arrival noc_clk FF]]
set channel [open $build/cts_port_clock.txt w]
puts $channel [join $port_report \n]
close $channel
puts [join $port_report \n]
read_sdc constraints/noc_tile.func.sdc
set_propagated_clock [all_clocks]

# REPAIR
set hold_margin 5              ;# flat timing at the row reads tile hold 4 to 6 ps worse
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]     ;# scan_en tree slew, as at placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set clock_cells [hold_clock_cells]
# Hold comes first. The Y and local inputs' window is narrower than their
# padding for FF costs at SS (plan, section Clock insertion and port windows),
# and a hold miss fails at every clock rate, so their padding may cost setup.
with_slvt_buffers {
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
detailed_placement
release_cells $clock_cells
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $build/cts_skew.txt
report_clock_skew -hold -digits 1 >> $build/cts_skew.txt
report_clock_latency -digits 1 > $build/cts_latency.txt
report_checks -path_delay max -corner SS -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build/cts_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/cts_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/cts_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt

set summary {}
foreach scene {SS FF} {
  lappend summary [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
    [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}
set report [open $build/cts_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

stage_checks cts
write_db $build/cts.odb
