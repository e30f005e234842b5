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

# ROUTED CHECKS
set antenna_count [check_antennas -report_file $build/droute_antennas.rpt]
set drc_count 0
if {[file exists $build/droute_drc.rpt]} {
  set channel [open $build/droute_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

if {$drc_count || $antenna_count} {
  error "droute: $drc_count router DRC and $antenna_count antenna violations"
}

# The database is written ahead of the extraction, which drops the router's
# patches.
stage_checks droute
write_db $build/routed.odb

# TIMING ON EXTRACTED WIRES
write_def $build/routed.def
extract_spef $build/routed.def $build/routed.spef
report_checks -path_delay max -corner SS -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build/droute_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/droute_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/droute_hold_FF.txt

set summary {}
foreach scene {SS FF} {
  lappend summary [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
    [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}
lappend summary "router DRC violations $drc_count" "antenna violations $antenna_count"
set report [open $build/droute_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
