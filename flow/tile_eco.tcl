source flow/load.tcl

# CORNERS
foreach lib $kit_libs(FF) {
  read_liberty $lib
}
define_scene SS -liberty $kit_libs(SS)
define_scene FF -liberty $kit_libs(FF)

read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc constraints/noc_tile.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# TIMING ON EXTRACTED WIRES
# The routed stage's extraction is read back, because a new extraction here
# would drop the router's patches from the database that is repaired.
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
# Setup first, so that the hold buffers that follow are not sized away. Cells
# that the repair did not touch are locked while the new ones are legalized,
# which keeps the routed neighbourhood as it is.
set setup_margin 10             ;# sign-off's extraction read the routed tile 6 ps worse than the flow's
set hold_margin 5              ;# flat timing at the row reads tile hold 4 to 6 ps worse
global_route -start_incremental
unset_case_analysis [get_ports scan_en]     ;# scan_en tree slew, as at placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set clock_cells [hold_clock_cells]
with_slvt_buffers {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations   ;# hold first, as in the tree stage
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
release_cells [concat $locked $clock_cells]
check_placement

# ROUTES OF CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it afresh to the pins as they now stand.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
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
puts "eco: $changed_cells new or changed cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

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

if {$drc_count || $antenna_count} {
  error "eco: $drc_count router DRC and $antenna_count antenna violations"
}

stage_checks eco
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -digits 3 $build/final.sdc

# TIMING ON EXTRACTED WIRES
extract_spef $build/final.def $build/final.spef
report_clock_skew -setup -digits 1 > $build/final_skew.txt
report_clock_skew -hold -digits 1 >> $build/final_skew.txt
report_clock_latency -digits 1 > $build/final_latency.txt
report_checks -path_delay max -corner SS -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build/final_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/final_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/final_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt

set summary [list [format "before repair: SS setup WNS %.1f ps TNS %.1f ps, hold WNS SS %.1f ps FF %.1f ps" {*}$before]]
foreach scene {SS FF} {
  lappend summary [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
    [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}
lappend summary "new or changed cells $changed_cells" "nets routed again [dict size $touched]" \
  "router DRC violations $drc_count" "antenna violations $antenna_count"
set report [open $build/final_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

foreach scene {SS FF} {
  if {[worst_slack -min -corner $scene] < 0} {
    error [format "eco: hold slack %.1f ps at %s" [worst_slack -min -corner $scene] $scene]
  }
}

# SLACK WAIVER
# Negative setup slack stops the flow unless signoff/pending lists it for the
# tile.
set worst [worst_slack -max -corner SS]
if {$worst < 0} {
  set waived 0
  if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
      if {[regexp {^noc_tile:slack(:setup\S*)?\s} "$line "]} {
        set waived 1
      }
    }
    close $channel
  }
  if {!$waived} {
    error [format "eco: setup slack %.1f ps at SS, not listed in signoff/pending" $worst]
  }
  puts "eco: negative setup slack is listed in signoff/pending"
}
