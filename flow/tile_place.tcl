source flow/load.tcl

read_db $build/stitched.odb
read_sdc constraints/noc_tile.func.sdc
source $kit_rc_script

# PLACEMENT
set port_registers [place_port_registers {y[pm]_in_*}]
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed
release_cells $port_registers

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside its pin. The clock
# is left to the tree, and scan_en, which is constant in both modes, is left
# to the buffer tree of the stitch stage.
buffer_ports -inputs -outputs

# Setup repair would otherwise turn some input buffers into inverters, which
# leaves the port without a buffer. The outputs stay free for sizing.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

estimate_parasitics -placement

# scan_en is held constant by the functional constraints, which hides the
# slew of its buffer tree from repair, so the tree is repaired with the case
# analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build/placed_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/placed_electrical.txt
stage_hook place_reports
set worst [worst_slack -max]
set negative [total_negative_slack -max]
set block [ord::get_db_block]
set counts [dict create]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set flavour [lindex [split [$master getName] _] end]
  dict incr counts $flavour
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
set summary [list \
  [format "worst setup slack (SS, func)  %8.1f ps" $worst] \
  [format "total negative slack          %8.1f ps" $negative] \
  [format "cells                         %8d" $total]]
dict for {flavour count} $counts {
  lappend summary [format "  %-4s                        %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
lappend summary [format "cell area                     %8.1f um2" $cell_area]
lappend summary [format "utilization (cells, no taps) %8.1f %%" [expr {100 * $cell_area / $core_area}]]
set report [open $build/placed_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

# THRESHOLD MIX
set slvt_share [expr {[dict exists $counts SL] ? double([dict get $counts SL]) / $total : 0.0}]
if {$slvt_share > 0.35} {
  error [format "place: SLVT is %.1f%% of the cells, over the 35%% cap" [expr {100 * $slvt_share}]]
}

stage_checks place
write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v

# SLACK WAIVER
# Negative setup slack stops the flow unless signoff/pending lists it for the
# tile.
if {$worst < 0} {
  set waived 0
  if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
      if {[regexp {^noc_tile:slack(:setup\S*)?\s} "$line "]} {
        set waived 1
      }
    }
    close $channel
  }
  if {!$waived} {
    error [format "place: setup slack %.1f ps at SS, not listed in signoff/pending" $worst]
  }
  puts "place: negative setup slack is listed in signoff/pending"
}
