source flow/load.tcl

# CORNERS
foreach lib $kit_libs(FF) {
  read_liberty $lib
}
define_scene SS -liberty $kit_libs(SS)
define_scene FF -liberty $kit_libs(FF)

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/noc_tile.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script

# LAYERS
# Signals stay on M2 to M5 and the tree on M4 and M5. M1 holds the cell pins
# and rails only, and nothing goes above M5, where the row routes over the tile.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
# The route fails on any overflow that is left.
global_route -congestion_report_file $build/groute_congestion.rpt
estimate_parasitics -global_routing
set before [list [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
  [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

# REPAIR ON THE GLOBAL ROUTES
set setup_margin 10             ;# sign-off's extraction read the routed tile 6 ps worse than the flow's
set hold_margin 5
global_route -start_incremental
unset_case_analysis [get_ports scan_en]     ;# scan_en tree slew, as at placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set clock_cells [hold_clock_cells]
with_slvt_buffers {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations   ;# hold first, as in the tree stage
}
detailed_placement
release_cells $clock_cells
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build/groute_congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build/groute_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/groute_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/groute_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute_electrical.txt
set summary [list [format "before repair: SS setup WNS %.1f ps TNS %.1f ps, hold WNS SS %.1f ps FF %.1f ps" {*}$before]]
foreach scene {SS FF} {
  lappend summary [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
    [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}
set report [open $build/groute_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

# DETAILED ROUTE GATE
# Setup must be within a tenth of the period at SS before the detailed route
# is worth its run time. The Y and local inputs are left out while the
# signoff/pending row for the tile's setup stands, because their window misses
# by more than that and nothing here can change it (plan, section Clock
# insertion and port windows). Hold must be met at both corners.
set window_ports [get_ports {yp_in_* ym_in_* lcl_in_* lcl_out_ready}]
set window_pending 0
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  set window_pending [regexp -line {^noc_tile:slack:setup\S*\s} [read $channel]]
  close $channel
}
if {$window_pending} {
  set other_starts [all_registers -clock_pins]
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $window_ports $port] < 0} {
      lappend other_starts $port
    }
  }
  set worst [get_property [find_timing_paths -from $other_starts -path_delay max -corner SS] slack]
} else {
  set worst [worst_slack -max -corner SS]
}
set period [get_property [get_clocks noc_clk] period]
if {$worst < -0.1 * $period} {
  error [format "groute: setup slack %.1f ps at SS is too far from met for the detailed route" $worst]
}
foreach scene {SS FF} {
  if {[worst_slack -min -corner $scene] < 0} {
    error [format "groute: hold slack %.1f ps at %s" [worst_slack -min -corner $scene] $scene]
  }
}

stage_checks groute
write_db $build/grouted.odb
