# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Rails on M1 and M2, and M5 straps that become the tile's supply pins. The row lands
# on them from its M6 straps, so nothing of the grid goes above M5.
set pdn_block [ord::get_db_block]
set pdn_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pdn_core [$pdn_block getCoreArea]
set pdn_core_width [expr {[$pdn_core dx] / double($pdn_dbu)}]

define_pdn_grid -name tile -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Pairs of 0.12 um straps every 5.4 um over the whole tile.
set strap_pitch 5.4
set strap_offset 2.7
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

# The crossbar's buses meet in the middle third of the tile, which draws the most
# current: a second set halfway between the pairs halves the pitch there.
set dense_from [expr {$pdn_core_width / 3}]
set dense_to [expr {2 * $pdn_core_width / 3}]
set dense_first [expr {$strap_offset + $strap_pitch / 2 + ceil(($dense_from - $strap_offset - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]
set dense_pairs [expr {int(floor(($dense_to - $dense_first) / $strap_pitch)) + 1}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $dense_first -number_of_straps $dense_pairs
puts [format "tile grid: M5 pairs every %.1f um, every %.2f um from x = %.2f to %.2f um (%d extra pairs)" \
  $strap_pitch [expr {$strap_pitch / 2}] $dense_first [expr {$dense_first + ($dense_pairs - 1) * $strap_pitch}] $dense_pairs]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
