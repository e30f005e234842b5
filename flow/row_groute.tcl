source flow/row_setup.tcl

load_fast_corner
read_db $build/banded.odb
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
stage_hook row_groute

# LAYERS
# Signals route on M2 to M7, with M1 for the cell pins and rails, and the trunk
# and H-tree of the clock on M6 and M7. M8 and M9 carry only the supply. Over a
# tile only M6 and M7 are free, and the grid's straps take part of them. At the
# adjustment of 0.25 on M6 and M7 the global route filled the channels' M6 and
# M7, and the detailed route stopped at 183,688 violations (103,063 shorts), 80%
# of them on M6, M7 and V6 in the middle of the channels. At 0.5 the clock tree
# database routed clean.
set row_layers M2-M7
set_routing_layers -signal $row_layers -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.5

# CLOCK SPACING
# Other nets on the tracks beside the tree's long M6 wires made up 55 to 75% of
# their capacitance, and the ECO's re-route alone moved the tile pins by 60 ps.
# With one free track on each side of the trunk, the H-tree and the feeds, the
# routed tile pins came 190 to 280 ps earlier on sign-off's extraction and kept
# to a spread of 30 ps (run record Row clock tree spacing).
create_ndr -name clock_spaced -spacing {M6 0.096 M7 0.096}
foreach net [clock_tree_nets] {
  assign_ndr -ndr clock_spaced -net [$net getName]
}

# GLOBAL ROUTE
# The route fails on any overflow that is left.
global_route -congestion_report_file $build/groute_congestion.rpt
estimate_parasitics -global_routing
set before [list [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
  [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

# No repair on the global routes. A full repair took setup from -63.7 to -358.2 ps,
# because the fences are full and the legalizer put its buffers far from their
# nets. Even threshold swaps alone, with the hold buffers that the repair adds
# behind them, left the detailed route at 62,181 violations, where the same
# global route without them routed clean. Setup and hold are repaired in the ECO
# on extracted wires.

# REPORTS
estimate_parasitics -global_routing
clock_reports groute
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/groute_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/groute_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/groute_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute_electrical.txt
set summary [list [format "before repair: SS setup WNS %.1f ps TNS %.1f ps, hold WNS SS %.1f ps FF %.1f ps" {*}$before]]
set summary [concat $summary [row_figures func] [row_cells]]

# Worst setup slack on paths that start or end at a row register. Paths from a
# row port to a tile pin, or from a tile pin to a row port, are left out. They
# pass no row cell but the port buffer, which is fixed, and their slack rests on
# the port budgets of both levels and on the tree. The timer counts the tiles'
# port pins among the registers, so the row's own are picked out by name.
proc row_setup_slack {scene} {
  set tile_names [lmap tile [tiles] {$tile getName}]
  set own_data {}
  set own_clocks {}
  foreach pin [all_registers -data_pins] {
    if {[file dirname [get_full_name $pin]] ni $tile_names} {
      lappend own_data $pin
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[file dirname [get_full_name $pin]] ni $tile_names} {
      lappend own_clocks $pin
    }
  }
  set worst 1e9
  foreach ends [list [list -to $own_data] [list -from $own_clocks] \
                     [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]] {
    with_output_to_variable text [list report_checks -path_delay max -corner $scene {*}$ends -format end -digits 3]
    foreach {match slack} [regexp -all -inline {([-\d.]+) \((?:VIOLATED|MET)\)} $text] {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# DETAILED ROUTE GATE
# Hold at the row's registers and outputs is reported here but not gated. On
# global-route estimates the tree's long feeds to the register taps read far
# slower than on extracted wires: the west tap's registers read up to 1,112.8
# ps at SS (late) here, where the detailed route's extraction put that tap's
# mean at 747.2 ps, so hold at FF read -61.6 ps here and -3.3 ps after the
# detailed route (run record Release 1.5). The detailed route stage gates hold
# on extracted wires, against the ECO's hold margin.
set gate_failures {}
foreach scene {SS FF} {
  lappend summary [format "hold WNS at row registers and outputs, %s %8.1f ps" $scene [row_hold_slack $scene]]
}
row_checks row_groute
write_db $build/grouted.odb

# Setup on the paths through row cells must be within a fifth of the period at
# SS after a trial of threshold swaps, which the ECO makes on the routed row
# without new wires. The ECO also puts band repeaters on the nets across a tile
# whose far end is slow, which the trial leaves out: the configuration pipe's
# stages stand two tiles apart, and on the tile with the port register clock
# branch its worst stage read -117 ps here behind two tile crossings of 137 ps
# slew, where a tenth of the period had stopped the build (run record Port
# register clock branch). The trial is not kept in the database written above.
set period [get_property [get_clocks noc_clk] period]
lappend summary [format "setup WNS through row cells, SS %8.1f ps" [row_setup_slack SS]]
repair_timing -setup -sequence vt_swap
set worst [row_setup_slack SS]
lappend summary [format "setup WNS through row cells after a trial of threshold swaps, SS %8.1f ps" $worst]
if {$worst < -0.2 * $period} {
  lappend gate_failures [format "setup slack %.1f ps at SS is too far from met for the detailed route" $worst]
}

write_summary $build/groute_summary.txt [concat $summary [shift_figures]]
if {[llength $gate_failures]} {
  file delete $build/grouted.odb
  error "row_groute: [join $gate_failures {; }]"
}
