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
