source flow/row_setup.tcl

read_db $build/pdn.odb
read_sdc constraints/noc_row.func.sdc
source $kit_rc_script
stage_hook row_place

# GLOBAL PLACEMENT
# Buffers that the placer adds join no fence and end up far away, so it only
# weights nets here. repair_design buffers afterwards, into the driver's fence.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# LONG NETS
# A net that spans more than a channel crosses a tile, where only M6 and M7 are
# free. Give it those layers so that repair sizes its driver for the real wire.
set long_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set xs [lsort -integer [lmap iterm [$net getITerms] {[$iterm getBBox] xCenter}]]
  if {[microns [expr {[lindex $xs end] - [lindex $xs 0]}]] > 100} {
    set_net_routing -layers M6-M7 [get_nets -quiet [$net getName]]
    incr long_nets
  }
}
puts "nets kept to M6 and M7: $long_nets"

# REPAIR AND LEGALIZE
# A wire may cross one tile unbuffered but not two, because repeaters can stand only
# in the channels.
repair_design -max_wire_length 250

# Fence fill in sites, counting whole cells per row piece, since a 3.5 um strip
# takes only two scan flops side by side.
foreach region [[ord::get_db_block] getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set free 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      set left [expr {max([$row_box xMin], [$box xMin])}]
      set right [expr {min([$row_box xMax], [$box xMax])}]
      if {$right > $left} {
        incr free [expr {($right - $left) / [$row getSpacing]}]
      }
    }
  }
  set used 0
  foreach inst [$region getRegionInsts] {
    incr used [expr {[[$inst getMaster] getWidth] / [[[$inst getMaster] getSite] getWidth]}]
  }
  puts [format "fence %-10s %6d of %6d sites" [$region getName] $used $free]
}
detailed_placement -report_file_name $build/place_failures.txt
estimate_parasitics -placement
repair_timing -setup
detailed_placement -report_file_name $build/place_failures.txt
optimize_mirroring
check_placement -verbose

# FENCES
# Every fenced register must have stayed inside its strip through legalization.
set strayed 0
foreach region [[ord::get_db_block] getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$region getRegionInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax] ||
        [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
      incr strayed
    }
  }
}
puts "fenced registers outside their strip: $strayed"
if {$strayed > 0} {
  error "$strayed fenced registers left their strip"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 > $build/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/placed_electrical.txt

set worst [worst_slack -max]
global_connect
row_checks row_place
write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v

# SLACK WAIVER
# Negative setup slack stops the flow unless signoff/pending lists it for the row.
if {$worst < 0} {
  set waived 0
  if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
      if {[regexp {^noc_row:slack(:setup\S*)?\s} "$line "]} {
        set waived 1
      }
    }
    close $channel
  }
  if {!$waived} {
    error [format "row_place: setup slack %.1f ps at SS, not listed in signoff/pending" $worst]
  }
  puts "row_place: negative setup slack is listed in signoff/pending"
}
