set corner $::env(FLOW_CORNER)
source flow/load.tcl

read_db $build/placed.odb

# VIEW CONSTRAINTS
# The view is written from the functional constraints less set_driving_cell,
# which would otherwise count the slow port driver into every arc.
set source [open constraints/noc_tile.func.sdc]
set view_sdc [open $build/abstract.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_sdc $build/abstract.sdc
source $kit_rc_script
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name noc_tile_$corner $build/noc_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/noc_tile.lef
}
