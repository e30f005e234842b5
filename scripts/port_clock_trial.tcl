# Trial of the port registers' clock branch (flow/port_clock.tcl) on a tile
# whose tree stage built no branch, such as the flow's build/noc_tile/cts.odb
# (run record Port register clock branch). It builds the branch with the
# settings in
# PORT_CLOCK_SETTINGS on placement estimates, as the tree stage does before its
# repair, and writes each site's chain lengths with their arrivals and worth,
# then every window port register's arrival, to PORT_CLOCK_OUT. With
# PORT_CLOCK_DRIVERS, a list of cells, it also reports the arrivals on the
# tree and on the branch with each of them driving the clock port, which shows
# how the branch follows the clock edge that reaches the tile pin. Nothing is
# written back to the database.
source flow/load.tcl
foreach lib $kit_libs(FF) {
  read_liberty $lib
}
define_scene SS -liberty $kit_libs(SS)
define_scene FF -liberty $kit_libs(FF)

set design $::env(PORT_CLOCK_DB)
if {![file isfile $design] || [file size $design] == 0} {
  error "port clock trial: missing or empty database $design"
}
read_db $design
source $kit_rc_script
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/noc_tile.func.sdc
set_propagated_clock [all_clocks]
source flow/port_clock.tcl

# Arrivals with each cell in turn driving the clock port, then the
# constraints' own driver again.
proc driver_report {registers drivers tag} {
  set lines {}
  foreach cell $drivers {
    set_driving_cell -lib_cell $cell -pin Y [get_ports noc_clk]
    estimate_parasitics -placement
    set at [port_clock_arrivals $registers]
    lappend lines [format "%s, clock port driven by %s: window port registers %.1f ps at SS and %.1f ps at FF; all registers %.1f and %.1f ps" \
      $tag $cell [dict get $at SS] [dict get $at FF] [mean_clock_arrival noc_clk SS] [mean_clock_arrival noc_clk FF]]
  }
  read_sdc constraints/noc_tile.func.sdc
  set_propagated_clock [all_clocks]
  return $lines
}
set drivers [expr {[info exists ::env(PORT_CLOCK_DRIVERS)] ? $::env(PORT_CLOCK_DRIVERS) : {}}]

set settings $::env(PORT_CLOCK_SETTINGS)
set patterns $::env(PORT_CLOCK_INPUTS)
set registers [window_port_registers $patterns [dict get $settings max_logic]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_clk_* [$inst getName]]} {
    error "port clock trial: $design has a branch already ([$inst getName])"
  }
}
estimate_parasitics -placement
set lines {}
set at [port_clock_arrivals $registers]
lappend lines [format "tree: %d registers at %.1f ps at SS and %.1f ps at FF, worth %.1f ps; all registers %.1f and %.1f ps" \
  [llength $registers] [dict get $at SS] [dict get $at FF] [expr {[dict get $at SS] - [dict get $settings hold_ratio] * [dict get $at FF]}] \
  [mean_clock_arrival noc_clk SS] [mean_clock_arrival noc_clk FF]]
lappend lines {*}[driver_report $registers $drivers tree]
lappend lines {*}[port_clock_branch $patterns $settings]
estimate_parasitics -placement
set at [port_clock_arrivals $registers]
lappend lines [format "branch: %d registers at %.1f ps at SS and %.1f ps at FF, worth %.1f ps; all registers %.1f and %.1f ps" \
  [llength $registers] [dict get $at SS] [dict get $at FF] [expr {[dict get $at SS] - [dict get $settings hold_ratio] * [dict get $at FF]}] \
  [mean_clock_arrival noc_clk SS] [mean_clock_arrival noc_clk FF]]
lappend lines {*}[driver_report $registers $drivers branch]
foreach inst $registers {
  set one [port_clock_arrivals [list $inst]]
  lappend lines [format "register %s at %s: %.1f ps at SS, %.1f ps at FF" [$inst getName] [$inst getLocation] \
    [dict get $one SS] [dict get $one FF]]
}
set channel [open $::env(PORT_CLOCK_OUT) w]
puts $channel [join $lines \n]
close $channel
