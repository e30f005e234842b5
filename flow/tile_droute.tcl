source flow/load.tcl

# CORNERS
foreach lib $kit_libs(FF) {
  read_liberty $lib
}
define_scene SS -liberty $kit_libs(SS)
define_scene FF -liberty $kit_libs(FF)

read_db $build/grouted.odb
set ::clock_tree_built 1
read_sdc constraints/noc_tile.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# HOLD ON EXTRACTED WIRES
# The extracted tree comes out faster and less even than its estimate, which
# opens hold misses at the Y and local inputs. They are repaired on the
# extracted wires and the touched nets are routed again.
set rcx_rules $kit_platform/rcx_patterns.rules
set hold_margin 5
extract_parasitics -ext_model_file $rcx_rules
set routed_before [list [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
  [worst_slack -min -corner SS] [worst_slack -min -corner FF]]
if {[worst_slack -min -corner SS] < $hold_margin || [worst_slack -min -corner FF] < $hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_parasitics -ext_model_file $rcx_rules
}

# FILLERS
# Every threshold flavour has its own fillers, and a gap takes those of its
# neighbours' implant. They carry no signal metal, so they go in after the route.
filler_placement {DECAP*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

# ROUTED CHECKS
set antenna_count [check_antennas -report_file $build/droute_antennas.rpt]
set drc_count 0
if {[file exists $build/droute_drc.rpt]} {
  set channel [open $build/droute_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
report_clock_skew -setup -digits 1 > $build/routed_skew.txt
report_clock_skew -hold -digits 1 >> $build/routed_skew.txt
report_clock_latency -digits 1 > $build/routed_latency.txt
report_checks -path_delay max -corner SS -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build/routed_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/routed_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/routed_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/routed_electrical.txt

set summary [list [format "before hold repair: SS setup WNS %.1f ps TNS %.1f ps, hold WNS SS %.1f ps FF %.1f ps" {*}$routed_before]]
foreach scene {SS FF} {
  lappend summary [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
    [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}
lappend summary "router DRC violations $drc_count" "antenna violations $antenna_count"
set report [open $build/routed_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

stage_checks droute
write_db $build/routed.odb
write_def $build/routed.def
write_verilog $build/routed.v

if {$drc_count || $antenna_count} {
  error "droute: $drc_count router DRC and $antenna_count antenna violations"
}
