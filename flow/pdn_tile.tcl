# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Rails on M1 and M2, M3 straps that tie them together, and M5 straps that
# become the tile's supply pins. The row lands on them from its M6 straps, so
# nothing of the grid goes above M5.
define_pdn_grid -name tile -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Pairs of 0.12 um straps every 2.7 um over the whole tile. A clock leaf buffer
# draws 15 to 35 uW through the 0.018 um rails, and most of its drop lies in
# the rail between it and the next via stack. With pairs 5.4 um apart in the
# outer thirds the tile missed its share of the drop.
set strap_pitch 2.7
set strap_offset 2.7
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
puts [format "tile grid: M5 pairs every %.1f um from x = %.2f um" $strap_pitch $strap_offset]

# RAIL STRAPS
# Minimum-width M3 pairs halfway between the M5 pairs tie the rails of
# neighbouring rows together, so that a hot cell draws from several rails. The
# placer keeps cells with M2 shapes out from under an M3 strap, so the pitch
# must leave room for the widest flop (SDFHx2, 1.404 um) between two pairs.
# M4 straps are left out, because where they cross the stacks of the other
# net they take its vias (a quarter of the VSS stacks at a 2.16 um pitch).
add_pdn_stripe -grid tile -layer M3 -width 0.018 -spacing 0.054 -pitch $strap_pitch \
  -offset [expr {$strap_offset / 2}] -snap_to_grid

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
