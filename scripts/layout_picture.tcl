# Picture of a placed or routed level for the README, from its DEF.
source flow/kit.tcl

set def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
if {[info exists ::env(PICTURE_MACRO_LEF)]} {
  read_lef $::env(PICTURE_MACRO_LEF)
}
read_def $def

# Cells only: the supply straps and signal wires would hide the placement at
# this size, so they are dropped from the loaded copy before drawing.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -width $width $out
