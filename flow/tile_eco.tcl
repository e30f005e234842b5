source flow/load.tcl

# CORNERS
foreach lib $kit_libs(FF) {
  read_liberty $lib
}
define_scene SS -liberty $kit_libs(SS)
define_scene FF -liberty $kit_libs(FF)

read_db $build/routed.odb

# TIMING ON EXTRACTED WIRES
# The routed stage's extraction is read back, because a new extraction here
# would drop the router's patches from the database that is repaired. It goes
# in ahead of the constraints, whose port budgets then count from the register
# that sign-off picks on the same wires; read on estimates, the reference clock
# came 3 ps early at FF, and the padding grew by as much.
read_spef $build/routed.spef
set ::clock_tree_built 1
read_sdc constraints/noc_tile.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set before [list [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
  [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

# HOLD PADDING ON THE PORT INPUTS
# The padding in front of the Y and local port registers goes in at the tree
# stage on placement estimates, and routed it held up to 19 ps more than the FF
# hold check needs, which costs about 1.8 times as much setup at SS. Hold
# buffers come out of each chain, nearest the register first, while the FF and
# SS hold slack stay above trim_margin, which is above the repair's margin so
# that the repair below puts none back.
set block [ord::get_db_block]
set trim_margin 6.0
proc stage_delays {path} {
  set delays {}
  set points [get_property $path points]
  for {set index 0} {$index + 2 < [llength $points]} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set name [get_full_name $pin]
    if {![regexp {^(hold\d+)/A$} $name -> inst]} {
      continue
    }
    set after [lindex $points [expr {$index + 2}]]
    dict set delays $inst [expr {[get_property $after arrival] - [get_property [lindex $points $index] arrival]}]
  }
  return $delays
}
proc chain_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$input getITerms]] != 2 || [llength [$output getITerms]] != 2
      || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
    return NULL
  }
  return $inst
}
set trimmed 0
set trimmed_nets {}
foreach port [get_ports {yp_in_* ym_in_* lcl_in_* lcl_out_ready}] {
  set fast [find_timing_paths -from $port -path_delay min -corner FF]
  set slow [find_timing_paths -from $port -path_delay min -corner SS]
  if {$fast eq "" || $slow eq ""} {
    continue
  }
  set spare_ff [expr {[get_property $fast slack] - $trim_margin}]
  set spare_ss [expr {[get_property $slow slack] - $trim_margin}]
  set delays_ff [stage_delays $fast]
  set delays_ss [stage_delays $slow]
  foreach inst [lreverse [dict keys $delays_ff]] {
    if {![dict exists $delays_ss $inst]} {
      break
    }
    set cut_ff [dict get $delays_ff $inst]
    set cut_ss [dict get $delays_ss $inst]
    if {$cut_ff > $spare_ff || $cut_ss > $spare_ss} {
      break
    }
    set cell [chain_buffer $inst]
    if {$cell eq "NULL"} {
      break
    }
    set upstream [[$cell findITerm A] getNet]
    set downstream [[$cell findITerm Y] getNet]
    foreach iterm [$downstream getITerms] {
      set load [$iterm getInst]
      if {$load ne $cell} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $upstream
        $load setDoNotTouch $held
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $downstream
    lappend trimmed_nets [$upstream getName]
    set spare_ff [expr {$spare_ff - $cut_ff}]
    set spare_ss [expr {$spare_ss - $cut_ss}]
    incr trimmed
  }
}
puts "eco: $trimmed hold buffers taken out of the port input chains"

# CELLS BEFORE REPAIR
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SMALLER HOLD BUFFERS ON THE PORT INPUTS
# A chain whose next buffer holds more than its spare keeps it whole, and the
# port then keeps up to 15 ps more FF hold slack than trim_margin. Each buffer
# left in a chain, nearest the register first, takes the least SLVT buffer
# (BUFx2, 17.9 ps at SS and 11.0 ps at FF against 24.8 and 15.4 ps for BUFx4
# at 0.8 fF in the kit's tables) where every hold path through it then keeps
# trim_margin at FF and SS. The resized cells count as changed below: they are
# legalized and their nets routed again.
set least_buffer BUFx2_ASAP7_75t_SL
proc hold_through {pin corner} {
  set path [find_timing_paths -through $pin -path_delay min -corner $corner]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}
set resized 0
foreach port [get_ports {yp_in_* ym_in_* lcl_in_* lcl_out_ready}] {
  set fast [find_timing_paths -from $port -path_delay min -corner FF]
  if {$fast eq ""} {
    continue
  }
  foreach inst [lreverse [dict keys [stage_delays $fast]]] {
    set cell [chain_buffer $inst]
    if {$cell eq "NULL"} {
      break
    }
    set master [[$cell getMaster] getName]
    if {$master eq $least_buffer} {
      continue
    }
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    replace_cell $inst $least_buffer
    set output [get_pins $inst/Y]
    if {[hold_through $output FF] < $trim_margin || [hold_through $output SS] < $trim_margin} {
      replace_cell $inst $master
    } else {
      incr resized
    }
    $cell setDoNotTouch $held
  }
}
puts "eco: $resized hold buffers made the least SLVT buffer"

# REPAIR
# Setup first, so that the hold buffers that follow are not sized away. Cells
# that the repair did not touch are locked while the new ones are legalized,
# which keeps the routed neighbourhood as it is.
set setup_margin 10             ;# sign-off's extraction read the routed tile 6 ps worse than the flow's
set hold_margin 5              ;# flat timing at the row reads tile hold 4 to 6 ps worse
global_route -start_incremental
unset_case_analysis [get_ports scan_en]     ;# scan_en tree slew, as at placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set clock_cells [hold_clock_cells]
with_slvt_buffers {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations   ;# hold first, as in the tree stage
}

# PORT BUFFERS
# Every input port must drive buffers alone (sign-off's port buffer check). The
# placement's setup repair can hang logic on a port's net beside its input
# buffer: on the tile of b86daf5 cfg_y[2] drove an OR2 directly. Such loads
# move behind a buffer of their own, placed at the pin and legalized below,
# after the repairs, so that they change no other path.
set port_buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
    continue    ;# scan_en is constant in both modes and has its own tree
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic]} {
    continue
  }
  set index [llength $port_buffered]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] port_logic_buffer_$index]
  set behind [odb::dbNet_create $block port_logic_buffer_${index}_net]
  set pin [$bterm getBBox]
  $buffer setLocation [expr {min(max([$pin xCenter], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 1000)}] \
    [expr {min(max([$pin yCenter], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $behind
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $behind
  lappend port_buffered [$bterm getName]
}
global_connect
puts "eco: [llength $port_buffered] input ports given a buffer for the logic on their net: $port_buffered"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
release_cells [concat $locked $clock_cells]
check_placement

# ROUTES OF CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it afresh to the pins as they now stand.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells new or changed cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# FILLERS
# Every threshold flavour has its own fillers, and a gap takes those of its
# neighbours' implant. They carry no signal metal, so they go in after the route.
filler_placement {DECAP*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

# ROUTED CHECKS
set antenna_count [check_antennas -report_file $build/eco_antennas.rpt]
set drc_count 0
if {[file exists $build/eco_drc.rpt]} {
  set channel [open $build/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

if {$drc_count || $antenna_count} {
  error "eco: $drc_count router DRC and $antenna_count antenna violations"
}

stage_checks eco
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -digits 3 $build/final.sdc

# TIMING ON EXTRACTED WIRES
extract_spef $build/final.def $build/final.spef
report_clock_skew -setup -digits 1 > $build/final_skew.txt
report_clock_skew -hold -digits 1 >> $build/final_skew.txt
report_clock_latency -digits 1 > $build/final_latency.txt
report_checks -path_delay max -corner SS -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build/final_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/final_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/final_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt

set summary [list [format "before repair: SS setup WNS %.1f ps TNS %.1f ps, hold WNS SS %.1f ps FF %.1f ps" {*}$before]]
foreach scene {SS FF} {
  lappend summary [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
    [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}
lappend summary "hold buffers taken out of port input chains $trimmed" "hold buffers made the least SLVT buffer $resized" \
  "input ports given a buffer for their logic [llength $port_buffered]" \
  "new or changed cells $changed_cells" "nets routed again [dict size $touched]" \
  "router DRC violations $drc_count" "antenna violations $antenna_count"
set report [open $build/final_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

foreach scene {SS FF} {
  if {[worst_slack -min -corner $scene] < 0} {
    error [format "eco: hold slack %.1f ps at %s" [worst_slack -min -corner $scene] $scene]
  }
}

# SLACK WAIVER
# Negative setup slack stops the flow unless signoff/pending lists it for the
# tile.
set worst [worst_slack -max -corner SS]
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
    error [format "eco: setup slack %.1f ps at SS, not listed in signoff/pending" $worst]
  }
  puts "eco: negative setup slack is listed in signoff/pending"
}
