source flow/row_setup.tcl

# DESIGN AND WIRES
# CLOCK_DB names the database. With CLOCK_SPEF its extraction is read, with
# CLOCK_WIRES=global the clock nets are routed globally as in the route stage,
# and otherwise the wires are estimated from placement.
load_fast_corner
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
set_wire_rc -clock -layers {M6 M7}
set wires [expr {[info exists ::env(CLOCK_WIRES)] ? $::env(CLOCK_WIRES) : "placement"}]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set wires extracted
} elseif {$wires eq "global"} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.5
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report "wires: $wires, database [file tail $::env(CLOCK_DB)]"

proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(noc_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no noc_clk arrival at $pin"
  }
  list $early $late
}

# Mean of early and late, which is the underated arrival under the symmetric
# derates of the constraints.
proc nominal {pin scene} {
  lassign [arrival $pin $scene] early late
  expr {($early + $late) / 2}
}

# Wire of a routed net by layer and width, in um.
proc net_wire {net} {
  set wire [$net getWire]
  set lengths {}
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set dx [$shape getDX]
    set dy [$shape getDY]
    set width [microns [expr {min($dx, $dy)}]]
    dict incr lengths [format "%s/%.3f" $layer $width] [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  dict map {key length} $lengths {format %.1f [microns $length]}
}

proc manhattan {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  microns [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

# The chain of drivers from the noc_clk port to a pin, nearest the port first.
proc drivers_to {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set chain [linsert $chain 0 [list $driver $iterm]]
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $chain
}

proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# SEGMENTS TO EACH TILE PIN
foreach scene {SS FF} {
  puts $report "\n$scene: stage, cell, wire into its input (distance and routed length by layer/width), arrival at its output"
  foreach tile [tiles] {
    set pin [$tile findITerm noc_clk]
    puts $report "[$tile getName]"
    set previous_arrival 0.0
    foreach link [drivers_to $pin] {
      lassign $link driver load
      set inst [$driver getInst]
      set input [$inst findITerm A]
      set in_arrival [nominal [pin_name $input] $scene]
      set out_arrival [nominal [pin_name $driver] $scene]
      set upstream [[$input getNet] getFirstOutput]
      set distance [expr {$upstream eq "NULL" ? 0.0 : [manhattan $upstream $input]}]
      puts $report [format "  %-28s %-22s wire %6.1f ps %7.1f um %-40s cell %6.1f ps  at %7.1f ps" \
        [$inst getName] [[$inst getMaster] getName] [expr {$in_arrival - $previous_arrival}] $distance \
        [net_wire [$input getNet]] [expr {$out_arrival - $in_arrival}] $out_arrival]
      set previous_arrival $out_arrival
    }
    set at_pin [nominal [pin_name $pin] $scene]
    set upstream [[$pin getNet] getFirstOutput]
    puts $report [format "  %-28s %-22s wire %6.1f ps %7.1f um %-40s              at %7.1f ps  (early:late %s)" \
      [pin_name $pin] "" [expr {$at_pin - $previous_arrival}] [manhattan $upstream $pin] [net_wire [$pin getNet]] \
      $at_pin [join [arrival [pin_name $pin] $scene] :]]
  }
}

# DELAY CHAINS AND REGISTER TAPS
set tile_depths [lmap tile [tiles] {tile_insertion [get_pins [$tile getName]/noc_clk]}]
set tile_depth [expr {[tcl::mathop::+ {*}$tile_depths] / [llength $tile_depths]}]
puts $report "\nSS: register taps (tile's mean insertion at its pins' slews [format %.1f $tile_depth] ps at SS)"
puts $report [format "%-8s %6s %10s %10s %10s %10s %10s %10s" tap chain chain_ps buffer_ps regs min_ps mean_ps max_ps]
set tap_cells [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^noc_clk_tap\d+[we]$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
foreach name $tap_cells {
  set inst [$block findInst $name]
  set chain_cells [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] noc_clk_delay_[string range $name 8 end]_*]
  set chain_in [nominal [pin_name [$inst findITerm A]] SS]
  set chain_start $chain_in
  foreach cell $chain_cells {
    set chain_start [expr {min($chain_start, [nominal $cell/A SS])}]
  }
  set buffer_out [nominal [pin_name [$inst findITerm Y]] SS]
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set output [$cell findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
        lappend nets [$output getNet]
      } elseif {[$iterm isClocked]} {
        lappend sinks [nominal [pin_name $iterm] SS]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
  puts $report [format "%-8s %6d %10.1f %10.1f %10d %10.1f %10.1f %10.1f" [string range $name 8 end] [llength $chain_cells] \
    [expr {$chain_in - $chain_start}] [expr {$buffer_out - $chain_in}] [llength $sinks] \
    [tcl::mathfunc::min {*}$sinks] $mean [tcl::mathfunc::max {*}$sinks]]
}
set delays {}
foreach inst [$block getInsts] {
  if {[string match noc_clk_delay_* [$inst getName]]} {
    lappend delays [expr {[nominal [$inst getName]/Y SS] - [nominal [$inst getName]/A SS]}]
  }
}
if {[llength $delays]} {
  puts $report [format "delay cells %d, %.1f ps each on average at SS" [llength $delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]
} else {
  puts $report "delay cells 0"
}

# CLOCK WIRE BY LAYER
set totals {}
set flow_nets 0
foreach net [$block getNets] {
  if {[string match noc_clk_* [$net getName]] && ![string match noc_clk_tap* [$net getName]]} {
    incr flow_nets
    dict for {key length} [net_wire $net] {
      dict set totals $key [expr {[dict exists $totals $key] ? [dict get $totals $key] + $length : $length}]
    }
  }
}
puts $report "\nrouted wire of the $flow_nets trunk, tree and chain nets by layer/width (um): [dict map {key length} $totals {format %.1f $length}]"
# INSERTION AND SLACK
# T is the mean clock latency at the row's registers and at the tile interiors
# (tile pin plus the tile's own tree from the view of each corner).
proc slack_of {args} {
  with_output_to_variable text [list report_checks {*}$args -format end -digits 3]
  set worst {}
  foreach {match slack} [regexp -all -inline {([-\d.]+) \((?:VIOLATED|MET)\)} $text] {
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq {} ? "none" : [format %.1f $worst]}]
}
set tile_names [lmap tile [tiles] {$tile getName}]
set register_clocks {}
set register_data {}
foreach pin [all_registers -clock_pins] {
  if {[file dirname [get_full_name $pin]] ni $tile_names} {
    lappend register_clocks $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[file dirname [get_full_name $pin]] ni $tile_names} {
    lappend register_data $pin
  }
}
set tile_inputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
puts $report "\ninsertion (nominal, mean and range) and slack"
foreach scene {SS FF} {
  set saved $::corner
  set ::corner $scene
  set depths [lmap tile $tile_names {tile_insertion [get_pins $tile/noc_clk]}]
  set ::corner $saved
  set depth [expr {[tcl::mathop::+ {*}$depths] / [llength $depths]}]
  set pins [lmap tile $tile_names {nominal $tile/noc_clk $scene}]
  set registers {}
  foreach pin $register_clocks {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $name]
    if {[regexp {\(noc_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend registers [expr {($early + $late) / 2}]
    }
  }
  set interior_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $depth}]
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $report [format "%s tile pins %.1f (%.1f to %.1f), tile's mean insertion %.1f, tile interiors %.1f, row registers %.1f (%.1f to %.1f, %d), T %.1f ps" \
    $scene [expr {$interior_mean - $depth}] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $depth $interior_mean \
    $register_mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [llength $registers] \
    [expr {($register_mean + $interior_mean) / 2}]]
}
foreach {label check scene} {setup max SS hold min FF hold min SS} {
  puts $report [format "%-5s %s: Y inputs to tiles %s, local inputs to tiles %s, row registers to row registers %s, all %s ps" $label $scene \
    [slack_of -path_delay $check -corner $scene -from [get_ports {yp_in_* ym_in_*}] -to $tile_inputs] \
    [slack_of -path_delay $check -corner $scene -from [get_ports {lcl_in_* lcl_out_ready_*}] -to $tile_inputs] \
    [slack_of -path_delay $check -corner $scene -from $register_clocks -to $register_data] \
    [slack_of -path_delay $check -corner $scene]]
}
close $report
