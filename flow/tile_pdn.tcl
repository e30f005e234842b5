source flow/load.tcl

read_db $build/pins.odb
read_sdc constraints/noc_tile.func.sdc

# GRID
source $::env(TILE_PDN)

stage_checks pdn
write_db $build/pdn.odb
