set corner $::env(FLOW_CORNER)
source flow/load.tcl

read_db $build/final.odb

# VIEW CONSTRAINTS
# The view is written from the functional constraints less set_driving_cell,
# which would otherwise count the slow port driver into every arc.
set source [open constraints/noc_tile.func.sdc]
set view_sdc [open $build/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $build/abstract_$corner.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script

# PARASITICS
write_def $build/noc_tile_$corner.def
extract_spef $build/noc_tile_$corner.def $build/noc_tile_$corner.spef

# VIEWS
# One corner is loaded in each session, so that no view takes another
# corner's clock-to-output.
write_timing_model -library_name noc_tile_$corner $build/noc_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/noc_tile.lef
}

# MEAN INSERTION
# The port budgets count from the registers' mean clock arrival, and the row
# balances its own registers on it (tile_insertion in flow/row_setup.tcl). The
# mean, midway between early and late at every register as the budgets take it,
# is written for a range of slews at the clock pin, with the pin itself at 0.
set lines [list "# noc_tile mean register clock arrival at $corner behind the clock pin, ps, by flow/tile_abstract.tcl" \
  "# clock pin slew\tmean insertion"]
foreach slew {0 10 20 40 60 80 100 120 160 200} {
  set_input_transition $slew [get_ports noc_clk]
  set mean [mean_clock_arrival noc_clk]
  if {$mean <= 0} {
    error "no clock arrival at the registers at a slew of $slew ps"
  }
  lappend lines [format "%d\t%.2f" $slew $mean]
}
set channel [open $build/noc_tile_insertion_$corner.tsv w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
