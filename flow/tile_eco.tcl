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

set block [ord::get_db_block]

# CELLS BEFORE REPAIR
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Setup first, so that the hold buffers that follow are not sized away. Cells
# that the repair did not touch are locked while the new ones are legalized,
# which keeps the routed neighbourhood as it is.
set setup_margin 10             ;# sign-off's extraction read the routed tile 6 ps worse than the flow's
set hold_margin 3.0            ;# the tile's hold at sign-off read 0.5 ps above this stage's, flat timing read the tile's ports 5 ps above it
global_route -start_incremental
unset_case_analysis [get_ports scan_en]     ;# scan_en tree slew, as at placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set clock_cells [hold_clock_cells]
with_slvt_buffers {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations   ;# hold first, as in the tree stage
}

# HOLD PADDING ON THE PORT INPUTS
# The padding in front of the Y and local port registers goes in at the tree
# stage on placement estimates, and routed it held up to 19 ps more than the FF
# hold check needs, which costs about 1.8 times as much setup at SS. Here each
# chain of hold buffers on a port's paths (buffers in series, from the register
# back to the first cell with other loads) loses buffers, nearest the register
# first, and the buffers left are sized, so that the paths through the chain
# hold just above trim_margin at FF and SS. Two chains of each port are taken:
# the one on its worst hold path and the one on its worst setup path, which
# differ where the port feeds several registers (lcl_in_valid held 17 ps at FF
# on its hold path and more on its setup path to in_ready).
#
# This comes after the repair, whose margin is below trim_margin: before it,
# the setup repair took the sized buffers down and the hold repair put whole
# buffers back, which left the Y inputs as padded as before. A buffer may come
# out where that leaves its paths below trim_margin, as long as the buffers
# left in the chain can take the difference back by their size. Removal alone
# left each port up to one buffer's delay (about 11 ps at FF) above the margin:
# on the tile of release 1.5 the Y inputs worst at SS held 9 to 11 ps at FF
# against a margin of 6.
set trim_margin 3.5
# SLVT buffer delays at 0.8 fF and 10 ps input slew in the kit's tables, FF
# and SS, ps. The ladder takes a buffer up by its delay to BUFx4, the slowest.
set buffer_delays {
  BUFx6f_ASAP7_75t_SL {8.9 13.7} BUFx12f_ASAP7_75t_SL {9.2 13.7} BUFx4f_ASAP7_75t_SL {9.4 14.7}
  BUFx3_ASAP7_75t_SL {9.5 15.0} BUFx2_ASAP7_75t_SL {10.2 16.4} BUFx16f_ASAP7_75t_SL {11.0 16.4}
  BUFx10_ASAP7_75t_SL {11.8 18.1} BUFx5_ASAP7_75t_SL {12.2 19.0} BUFx12_ASAP7_75t_SL {13.2 20.1}
  BUFx8_ASAP7_75t_SL {13.3 20.5} BUFx24_ASAP7_75t_SL {13.9 21.0} BUFx4_ASAP7_75t_SL {14.0 22.1}
}
set ladder {BUFx2_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# Faster than BUFx2 at these loads, fastest first, with the lower SS-to-FF
# ratio of the larger drives (1.54 for BUFx6f against 1.61 for BUFx2).
set quick_buffers {BUFx6f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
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
# The hold buffers in series at the register's end of a path, nearest the
# register first.
proc path_chain {path} {
  set chain {}
  foreach inst [lreverse [dict keys [stage_delays $path]]] {
    if {[chain_buffer $inst] eq "NULL"} {
      break
    }
    lappend chain $inst
  }
  return $chain
}
# The worst path through a chain buffer at a corner, and its hold slack.
proc hold_path {inst corner} {
  find_timing_paths -through [get_pins $inst/Y] -path_delay min -corner $corner
}
proc hold_through {pin corner} {
  set path [find_timing_paths -through $pin -path_delay min -corner $corner]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}
proc chain_holds {chain margin} {
  set inst [lindex $chain 0]
  expr {[hold_through [get_pins $inst/Y] FF] >= $margin && [hold_through [get_pins $inst/Y] SS] >= $margin}
}
# What the buffers of a chain could add by their size, at FF (0) or SS (1),
# counted at gain_share of the kit's figures.
proc size_gain {chain side} {
  set gain 0.0
  set top [lindex [dict get $::buffer_delays [lindex $::ladder end]] $side]
  foreach inst $chain {
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    if {[dict exists $::buffer_delays $master]} {
      set gain [expr {$gain + $::gain_share * max(0.0, $top - [lindex [dict get $::buffer_delays $master] $side])}]
    }
  }
  return $gain
}
proc remove_buffer {cell} {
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
  return [$upstream getName]
}
proc resize_buffer {cell master} {
  set held [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  replace_cell [$cell getName] $master
  $cell setDoNotTouch $held
}

set trimmed 0
set trimmed_nets {}
set resized 0
set upsized 0
# Two passes at most. A chain that its sizes did not bring back to
# trim_margin goes through the hold repair, at its margin, and the second pass
# takes out what that put in beyond trim_margin, without removing more than
# the slack allows (gain_share 0). With nine tenths of the kit's figures, 8 of
# about 400 chains fell short in the first pass on the tile of release 1.5.
set gain_share 0.7
set pass 0
while 1 {
incr pass
set short_chains {}
set seen {}
foreach port [get_ports {yp_in_* ym_in_* lcl_in_* lcl_out_ready}] {
  foreach {side corner} {min FF max SS} {
    set path [find_timing_paths -from $port -path_delay $side -corner $corner]
    if {$path eq ""} {
      continue
    }
    set chain [path_chain $path]
    if {![llength $chain] || [lindex $chain 0] in $seen} {
      continue
    }
    lappend seen {*}$chain

    # Sizes down, nearest the register first: each buffer takes the fastest
    # of the quick buffers with which the chain keeps trim_margin.
    set block [ord::get_db_block]
    foreach inst $chain {
      set cell [$block findInst $inst]
      set master [[$cell getMaster] getName]
      set own [expr {[dict exists $buffer_delays $master] ? [lindex [dict get $buffer_delays $master] 0] : 1e9}]
      foreach size $quick_buffers {
        if {[lindex [dict get $buffer_delays $size] 0] >= $own || ![chain_holds $chain $trim_margin]} {
          break
        }
        resize_buffer $cell $size
        if {[chain_holds $chain $trim_margin]} {
          incr resized
          break
        }
        resize_buffer $cell $master
      }
    }

    # Removal, nearest the register first, while the buffers left can make
    # up what the paths through the chain then lack.
    while {[llength $chain]} {
      set inst [lindex $chain 0]
      set fast [hold_path $inst FF]
      set slow [hold_path $inst SS]
      if {$fast eq "" || $slow eq ""} {
        break
      }
      set spare_ff [expr {[get_property $fast slack] - $trim_margin}]
      set spare_ss [expr {[get_property $slow slack] - $trim_margin}]
      set cut_ff [dict get [stage_delays $fast] $inst]
      set cut_ss [dict get [stage_delays $slow] $inst]
      set left [lrange $chain 1 end]
      if {$cut_ff > $spare_ff + [size_gain $left 0] || $cut_ss > $spare_ss + [size_gain $left 1]} {
        break
      }
      lappend trimmed_nets [remove_buffer [chain_buffer $inst]]
      incr trimmed
      set chain $left
    }
    if {![llength $chain] || [chain_holds $chain $trim_margin]} {
      continue
    }

    # Sizes up the ladder, nearest the register first, until the chain holds
    # trim_margin again.
    set held_now 0
    foreach inst $chain {
      set cell [$block findInst $inst]
      set master [[$cell getMaster] getName]
      set own [expr {[dict exists $buffer_delays $master] ? [lindex [dict get $buffer_delays $master] 0] : 0.0}]
      foreach size $ladder {
        if {[lindex [dict get $buffer_delays $size] 0] <= $own} {
          continue
        }
        resize_buffer $cell $size
        incr upsized
        if {[chain_holds $chain $trim_margin]} {
          set held_now 1
          break
        }
      }
      if {$held_now} {
        break
      }
    }
    if {!$held_now} {
      lappend short_chains [lindex $chain 0]
    }
  }
}
puts "eco: pass $pass: $trimmed hold buffers taken out of the port input chains, $resized sized down, $upsized sizes taken up"
puts "eco: pass $pass: chains left below trim_margin: [llength $short_chains] $short_chains"

if {![llength $short_chains] || $pass == 2} {
  break
}
with_slvt_buffers {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
set gain_share 0.0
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
lappend summary "hold buffers taken out of port input chains $trimmed" "hold buffers sized down $resized" \
  "hold buffer sizes taken up $upsized, chains left below trim_margin [llength $short_chains]" \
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
