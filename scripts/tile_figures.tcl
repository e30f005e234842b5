source flow/load.tcl

set design [expr {[info exists ::env(FIGURES_DESIGN)] ? $::env(FIGURES_DESIGN) : "$build/final.odb"}]
read_db $design
set ::clock_tree_built 1
read_sdc constraints/noc_tile.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
write_def $build/figures.def
extract_spef $build/figures.def $build/figures.spef

# CELLS BY THRESHOLD
# Logic cells only: fillers, decaps (both CORE SPACER) and taps are counted
# apart, as sign-off counts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    CORE {
      dict incr counts [lindex [split [$master getName] _] end]
      set cell_area [expr {$cell_area + $area}]
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]

# CLOCK AT SS
# Late arrival at every flop's clock pin, derates included, as the timer
# reads it on the extracted tree.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set clock_buffers 0
foreach inst [$block getInsts] {
  if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_buffers
    }
  }
}
if {$clock_buffers == 0} {
  error "figures: $design has no clock tree"
}

set lines [list \
  [format "design                          %s" $design] \
  [format "cells (no fill, decap or tap)   %8d" $cells] \
  [format "  SLVT                          %8d  %5.1f %%" [dict get $counts SL] $slvt_share] \
  [format "  LVT                           %8d  %5.1f %%" [dict get $counts L] [expr {100.0 * [dict get $counts L] / $cells}]] \
  [format "  RVT                           %8d  %5.1f %%" [dict get $counts R] [expr {100.0 * [dict get $counts R] / $cells}]] \
  [format "cell area                       %8.1f um2" $cell_area] \
  [format "tap area                        %8.1f um2" $tap_area] \
  [format "core area                       %8.1f um2" $core_area] \
  [format "utilization (cells and taps)    %8.1f %%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]] \
  [format "clock sinks (flops)             %8d" [llength $arrivals]] \
  [format "clock buffers and inverters     %8d" $clock_buffers] \
  [format "insertion delay at SS, min      %8.1f ps" $earliest] \
  [format "insertion delay at SS, mean     %8.1f ps" $mean] \
  [format "insertion delay at SS, max      %8.1f ps" $latest] \
  [format "clock skew at SS (max - min)    %8.1f ps" [expr {$latest - $earliest}]]]
set report [open $::env(FIGURES_OUT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# FIGURES TABLE
# One figure a line for the target check (scripts/check_targets.py).
set table [open [file rootname $::env(FIGURES_OUT)].tsv w]
foreach {name value unit} [list \
  tile_cells $cells count \
  tile_slvt_cells [dict get $counts SL] count \
  tile_slvt_share [format %.2f $slvt_share] % \
  tile_utilization [format %.2f [expr {100.0 * ($cell_area + $tap_area) / $core_area}]] % \
  tile_insertion_min [format %.1f $earliest] ps \
  tile_insertion_mean [format %.1f $mean] ps \
  tile_insertion_max [format %.1f $latest] ps \
  tile_skew [format %.1f [expr {$latest - $earliest}]] ps] {
  puts $table [join [list $name $value $unit] \t]
}
close $table
