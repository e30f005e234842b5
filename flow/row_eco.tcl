source flow/row_setup.tcl

load_fast_corner
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
stage_hook row_eco
set row_layers M2-M7
set_routing_layers -signal $row_layers -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.5

# TIMING ON EXTRACTED WIRES
# The routed stage's extraction is read back, because a new extraction here would
# drop the router's patches from the database that is repaired.
read_spef $build/routed.spef
set before [list [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
  [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Setup first, so that the hold buffers that follow are not sized away. Cells that
# the repair did not touch are locked while the new ones are legalized, which keeps
# the routed neighbourhood as it is.
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# New cells stay out of the fences here. With the routed cells locked, the strips
# had no room left beside their drivers, and 229 fenced cells were legalized
# outside them.

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -report_file_name $build/eco_place_failures.txt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
check_fences
global_connect

# ROUTES OF CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that the router
# connects it afresh to the pins as they now stand.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed_cells [expr {[llength [$block getInsts]] - [llength $locked]}]
puts "row_eco: $changed_cells new or changed cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# FILLERS
# Every threshold flavour has its own fillers, and a gap takes those of its
# neighbours' implant. They carry no signal metal, so they go in after the route.
filler_placement {DECAP*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

# ROUTED CHECKS
set antenna_count [check_antennas -report_file $build/eco_antennas.rpt]
set drc_count 0
if {[file exists $build/eco_drc.rpt]} {
  set channel [open $build/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

row_checks row_eco
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -digits 3 $build/final.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
clock_reports final
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/final_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/final_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/final_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt

set summary [list [format "before repair: SS setup WNS %.1f ps TNS %.1f ps, hold WNS SS %.1f ps FF %.1f ps" {*}$before]]
set summary [concat $summary [row_figures func] [row_cells]]
lappend summary "new or changed cells $changed_cells" "nets routed again [dict size $touched]" \
  "router DRC violations $drc_count" "antenna violations $antenna_count"
set worst [worst_slack -max -corner SS]
set hold_worst [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
write_summary $build/final_summary.txt [concat $summary [shift_figures]]

# SLACK WAIVER
# Negative slack and router violations stop the flow unless signoff/pending
# lists them for the row (noc_row:slack:setup, noc_row:slack:hold, noc_row:routing,
# read by pending_for in flow/row_setup.tcl).
set unlisted {}
if {$drc_count + $antenna_count > 0} {
  if {[pending_for routing]} {
    puts "row_eco: $drc_count router DRC and $antenna_count antenna violations are listed in signoff/pending"
  } else {
    lappend unlisted "$drc_count router DRC and $antenna_count antenna violations"
  }
}
foreach {check slack} [list setup $worst hold $hold_worst] {
  if {$slack < 0} {
    if {[pending_for $check]} {
      puts [format "row_eco: %s slack %.1f ps is listed in signoff/pending" $check $slack]
    } else {
      lappend unlisted [format "%s slack %.1f ps" $check $slack]
    }
  }
}
if {[llength $unlisted]} {
  error "row_eco: [join $unlisted {, }] not listed in signoff/pending"
}
