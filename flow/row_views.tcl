set corner $::env(FLOW_CORNER)
source flow/row_setup.tcl

read_db $build/final.odb

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF carries the
# same RC and the corners differ only by their Liberty.
extract_spef $build/final.def $build/noc_row_$corner.spef $tile_views/noc_tile.lef

# TIMING VIEW
# Written from the functional constraints less set_driving_cell, which would
# otherwise count the slow port driver into every arc, on the tree as built.
# One corner is loaded in each session, so that the view takes no other
# corner's clock-to-output, and the tiles are timed by their view of the same
# corner.
set source [open constraints/noc_row.func.sdc]
set view_sdc [open $build/view_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $build/view_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name noc_row_$corner $build/noc_row_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/noc_row.lef
}
