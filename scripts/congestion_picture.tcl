# Routing congestion of the row per layer, drawn from a global route of its DEF.
source flow/kit.tcl

set def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {M6 M7}}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
set passes [expr {[info exists ::env(PICTURE_PASSES)] ? $::env(PICTURE_PASSES) : 5}]

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $::env(PICTURE_MACRO_LEF)
read_def $def

# LAYERS AS IN THE ROW'S GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.5

# This router takes over half an hour on the row's overflow at its default of
# 50 passes, so it stops after a few. The map shows where demand lies, and
# the figures are taken from the flow's own global route.
global_route -allow_congestion -congestion_iterations $passes

# MAPS
# The supply straps would cover the map, so they are dropped from the loaded
# copy, and the layers' shapes are hidden. Each layer is drawn over the whole
# row and, where PICTURE_AREA gives x0 y0 x1 y1 in um, over that part as well.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set areas [list row [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend areas part $::env(PICTURE_AREA)
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
foreach layer $layers {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing [file rootname $out]_$layer.csv
  foreach {name area} $areas {
    save_image -area $area -width $width [file rootname $out]_${layer}_$name.png
  }
}
