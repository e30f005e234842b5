source flow/row_setup.tcl

read_db $build/stitched.odb
read_sdc constraints/noc_row.func.sdc
source $kit_rc_script
stage_hook row_place

# GLOBAL PLACEMENT
# Buffers that the placer adds join no fence and end up far away, so it only
# weights nets here. repair_design buffers afterwards, into the driver's fence.
global_placement -timing_driven -skip_initial_place -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# LAST CFG_PIPE STAGE AT THE TILE PINS
# The tile takes its cfg_ and noc_rst_n inputs about 130 ps after the clock. The
# placer left the last stage up to 51 um from its pin in the full-height strip,
# drawn by the link resets that the same register drives. Each such register, and
# the inverter between it and the pin, is moved level with the pin within its strip.
set moved 0
set config_drivers 0
foreach tile [tiles] {
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![regexp {^(cfg_|noc_rst_n)} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || [$driver getRegion] eq "NULL"} {
        break
      }
      lappend chain $driver
      if {[[$driver getMaster] isSequential]} {
        break
      }
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {![llength $chain] || ![[[lindex $chain end] getMaster] isSequential]} {
      continue
    }
    set y [expr {[[$iterm getBBox] yCenter] - [[[lindex $chain end] getMaster] getHeight] / 2}]
    foreach cell $chain {
      $cell setLocation [lindex [$cell getLocation] 0] $y
    }
    incr moved
    # The cell that drives the pin takes drive 4, as the tile's constraints take
    # a BUFx4 at these inputs: an INVx1 there gave a 129 ps edge into the tile,
    # whose first gates then read up to 90 ps later than the tile alone does. It
    # is kept from the repairs, whose hold and area steps size cells down.
    set driver [lindex $chain 0]
    if {[regexp {^(INV|BUF|SDFH)x(\d)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind drive flavour] && $drive < 4} {
      set stronger [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$flavour]
      if {$stronger ne "NULL"} {
        $driver swapMaster $stronger
        incr config_drivers
      }
    }
    $driver setDoNotTouch 1
  }
}
puts "tile cfg_ and reset pins with their last stage moved level: $moved, drivers set to drive 4: $config_drivers"

# LONG NETS
# A net that spans more than a channel crosses a tile, where only M6 and M7 are
# free. Give it those layers so that repair sizes its driver for the real wire.
# Its driver starts at drive 4: repair would otherwise buffer the wire, and its
# buffers, placed over a tile, were legalized up to 400 um away from the channels.
set long_nets 0
set upsized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set xs [lsort -integer [lmap iterm [$net getITerms] {[$iterm getBBox] xCenter}]]
  if {[microns [expr {[lindex $xs end] - [lindex $xs 0]}]] <= 100} {
    continue
  }
  keep_to_layers M6-M7 [get_nets -quiet [$net getName]]
  incr long_nets
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(INV|BUF|SDFH)x(\d)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> kind drive flavour] && $drive < 4} {
      set stronger [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$flavour]
      if {$stronger ne "NULL"} {
        $driver swapMaster $stronger
        incr upsized
      }
    }
  }
}
puts "nets kept to M6 and M7: $long_nets, drivers set to drive 4: $upsized"

# NEAR AND FAR LOADS
# Where a net has loads right beside its driver (a tile pin, a synchronous reset
# gate, an enable loop) and others across a tile (scan inputs, link registers of
# another slot), the far ones are moved behind a buffer at the driver. Repair would
# otherwise buffer the tree as a whole and leave the near loads on the long wire.
set near_reach [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set far_reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set isolation_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set isolated 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [string match scan_en* [$net getName]]} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set loads {}
      break
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] < 2} {
    continue
  }
  set origin [$driver getBBox]
  set near 0
  set far {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    set distance [expr {abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter])}]
    if {$distance <= $near_reach} {
      incr near
    } elseif {$distance > $far_reach} {
      lappend far $iterm
    }
  }
  if {!$near || ![llength $far]} {
    continue
  }
  set name far_load_$isolated
  set buffer [odb::dbInst_create [ord::get_db_block] $isolation_master $name]
  $buffer setLocation [$origin xMin] [$origin yMin]
  $buffer setPlacementStatus PLACED
  set region [[$driver getInst] getRegion]
  if {$region ne "NULL"} {
    $region addInst $buffer
  }
  set far_net [odb::dbNet_create [ord::get_db_block] $name]
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  incr isolated
}
global_connect
puts "nets with far loads behind a buffer: $isolated"

# PIN WIRES
# A net from a tile pin straight to the row port above or below it stays as it
# is. The margins hold no rows, so a buffer there would be legalized into a
# channel up to 94 um away and the wire would run there and back.
set pin_wires 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1 || [llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    continue
  }
  set port_x [[[lindex $bterms 0] getBBox] xCenter]
  set pin_x [[[lindex $iterms 0] getBBox] xCenter]
  if {abs($port_x - $pin_x) < [[ord::get_db_block] getDbUnitsPerMicron]} {
    $net setDoNotTouch 1
    incr pin_wires
  }
}
puts "tile pins wired straight to row ports: $pin_wires"

# REPAIR AND LEGALIZE
# A wire may cross one tile unbuffered but not two, because repeaters can stand only
# in the channels.
repair_design -max_wire_length 250
join_driver_fences

# Fence fill in sites, counting whole cells per row piece, since a 3.5 um strip
# takes only two scan flops side by side.
foreach region [[ord::get_db_block] getRegions] {
  set free 0
  foreach box [$region getBoundaries] {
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
  }
  set used 0
  foreach inst [$region getRegionInsts] {
    incr used [expr {[[$inst getMaster] getWidth] / [[[$inst getMaster] getSite] getWidth]}]
  }
  puts [format "fence %-17s %6d of %6d sites" [$region getName] $used $free]
}
detailed_placement -report_file_name $build/place_failures.txt
estimate_parasitics -placement
repair_timing -setup
join_driver_fences
detailed_placement -report_file_name $build/place_failures.txt
optimize_mirroring
check_placement -verbose

check_fences

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/placed_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/placed_electrical.txt
stage_hook place_reports

set worst [worst_slack -max]
set summary [list \
  [format "worst setup slack (SS, func)  %8.1f ps" $worst] \
  [format "total negative slack          %8.1f ps" [total_negative_slack -max]] \
  [format "worst hold slack (SS, func)   %8.1f ps" [worst_slack -min]]]
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    dict incr counts [lindex [split [$master getName] _] end]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
lappend summary [format "cells (tiles and taps apart)  %8d" $total]
dict for {flavour count} $counts {
  lappend summary [format "  %-4s                        %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
global_connect
row_checks row_place
write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v

# Shift mode, read over the functional constraints: it redefines every clock, port
# delay and case value that those set.
read_sdc constraints/noc_row.shift.sdc
lappend summary [format "worst setup slack (SS, shift) %8.1f ps" [worst_slack -max]]
lappend summary [format "worst hold slack (SS, shift)  %8.1f ps" [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/placed_paths_shift.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/placed_hold_shift.txt
set report [open $build/placed_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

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
