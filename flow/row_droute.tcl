source flow/row_setup.tcl

load_fast_corner
read_db $build/grouted.odb
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
set route_options {}
stage_hook row_droute

# GUIDES
# The global route is made again here, with the layers and adjustments of its
# own stage. From the guides read back with the database, the router rested
# after two starts at 60,796 violations. With the global route in its session
# it closed the same row to 0.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.5
global_route -congestion_report_file $build/droute_congestion.rpt

# DETAILED ROUTE
set row_bottom_layer M2
set row_top_layer M7
# Without a time limit the router rested after two starts with 60,796 violations
# left. With one it keeps starting again while the count falls, and the same
# global route closed to 0 in about four minutes. The limit is among the
# router's own options, which the stage hook gives.
detailed_route -output_drc $build/droute_drc.rpt -bottom_routing_layer $row_bottom_layer -top_routing_layer $row_top_layer \
  {*}$route_options

# ROUTED CHECKS
set antenna_count [check_antennas -report_file $build/droute_antennas.rpt]
set drc_count 0
if {[file exists $build/droute_drc.rpt]} {
  set channel [open $build/droute_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# The database is written ahead of the extraction, which drops the router's
# patches. Shorts stop the extraction, so with violations left the stage ends
# here, after writing the DEF for the picture and the DRC review.
row_checks row_droute
write_db $build/routed.odb
write_def $build/routed.def
if {$drc_count || $antenna_count} {
  write_summary $build/droute_summary.txt [concat [row_cells] \
    [list "router DRC violations $drc_count" "antenna violations $antenna_count"]]
  error "row_droute: $drc_count router DRC and $antenna_count antenna violations left"
}

# TIMING ON EXTRACTED WIRES
extract_spef $build/routed.def $build/routed.spef $tile_views/noc_tile.lef
clock_reports droute
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/droute_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/droute_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/droute_hold_FF.txt
set summary [concat [row_figures func] [row_cells]]
lappend summary "router DRC violations $drc_count" "antenna violations $antenna_count"

# SLACK GATE
# A CI run that ends here must not pass on negative slack that signoff/pending
# does not list for the row. The gate reads the functional constraints, as the
# other stages' gates do, before the shift figures load the shift constraints
# (whose 10 ns period and scan_en of 1 would judge the functional paths).
# The shift figures go into the summary only; this stage does not gate shift
# mode, which sign-off judges on the final layout.
set worst [worst_slack -max -corner SS]
set hold_worst [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
write_summary $build/droute_summary.txt [concat $summary [shift_figures]]
write_verilog $build/routed.v

# Hold within the ECO's hold margin of 20 ps (flow/row_eco.tcl) is left to the
# ECO, which pads every row register to that margin after this stage. On the
# functional constraints the routed row of release 1.4 read -2.1 ps at FF here,
# at one link register fed by a tile's credit output (run record Release 1.4).
set eco_hold_margin 20
set unlisted {}
foreach {check slack} [list setup $worst hold $hold_worst] {
  if {$check eq "hold" && $slack < 0 && $slack >= -$eco_hold_margin} {
    puts [format "row_droute: hold slack %.1f ps is left to the ECO's hold repair" $slack]
    continue
  }
  if {$slack < 0} {
    if {[pending_for $check]} {
      puts [format "row_droute: %s slack %.1f ps is listed in signoff/pending" $check $slack]
    } else {
      lappend unlisted [format "%s slack %.1f ps" $check $slack]
    }
  }
}
if {[llength $unlisted]} {
  error "row_droute: [join $unlisted {, }] not listed in signoff/pending"
}
