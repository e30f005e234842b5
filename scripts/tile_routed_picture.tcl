# Picture of the routed tile for the README, from its final DEF.
source flow/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# SIGNAL AND CLOCK WIRES
# The supply straps and rails would cover the whole tile at this size, so
# they are dropped from the loaded copy before drawing.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
