source flow/row_setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set design [setting CLOCK_NETS_DESIGN $build/final.odb]
set parasitics [setting CLOCK_NETS_SPEF ""]
set out [setting CLOCK_NETS_OUT $build/clock_nets.tsv]
foreach path [concat [list $design $tile_views/noc_tile_SS.lib] $parasitics] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock nets: missing or empty input $path"
  }
}

read_db $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# NETS OF THE TREE
# Every CLOCK net, and every net driven by a buffer or inverter whose input is on
# one of them. Each net keeps the clock port that it is traced from.
proc clock_cell {inst} {
  expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set tree [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set tree [$net getName] -
  }
}
set queue {}
foreach port [setting CLOCK_NETS_PORTS "noc_clk hclk"] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock nets: no clock port $port in $design"
  }
  dict set tree [[$bterm getNet] getName] $port
  lappend queue [$bterm getNet]
}

# Forward from the clock ports through the buffers, then from any CLOCK net
# that no port reached.
set seen [dict create]
proc trace_from {net root} {
  global tree seen
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict set tree [$net getName] $root
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_cell [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
}
foreach net $queue {
  trace_from $net [dict get $tree [$net getName]]
}
foreach name [lsort [dict keys $tree]] {
  if {![dict exists $seen $name]} {
    trace_from [$block findNet $name] -
  }
}
if {![dict size $tree]} {
  error "clock nets: no clock net in $design"
}

# LAYERS
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metals [$layer getName]
  } elseif {[$layer getType] eq "CUT"} {
    lappend cuts [$layer getName]
  }
}

# WIRES
# Centre-line length of each path segment on its layer, and one via a via step,
# counted on the cut layer above its bottom metal. Patches are left out.
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
proc wire_shapes {net} {
  global path_ops point_ops
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $path_ops} {
      set last {}
      set layer [[$decoder getLayer] getName]
    } elseif {$op in $point_ops} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
      set layer [[$decoder getLayer] getName]
    }
  }
  return [list $lengths $vias]
}

# PARASITICS
# Total C is the SPEF's own total of the net, total R the sum of its resistors,
# coupling C the sum of its coupling capacitors. Only the tree's nets are kept.
proc spef_name {name} {
  string map {\\ {}} $name
}
proc read_net_parasitics {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set map [dict create]
  set result [dict create]
  set r_scale 1.0
  set c_scale 1.0
  set section {}
  set current {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {$current eq {} && $section ne "*NAME_MAP" && [string index $line 0] ne "*"} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    set key [lindex $words 0]
    switch -- $key {
      *R_UNIT {
        set r_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "KOHM" ? 1000.0 : 1.0)}]
      }
      *C_UNIT {
        set c_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "PF" ? 1000.0 : [lindex $words 2] eq "NF" ? 1e6 : 1.0)}]
      }
      *D_NET {
        set name [lindex $words 1]
        if {[dict exists $map $name]} {
          set name [dict get $map $name]
        }
        set name [spef_name $name]
        set current [expr {[dict exists $wanted $name] ? $name : {}}]
        if {$current ne {}} {
          dict set result $current [list [expr {[lindex $words 2] * $c_scale}] 0.0 0.0]
        }
        set section {}
      }
      *NAME_MAP - *CONN - *CAP - *RES {
        set section $key
      }
      *END {
        set current {}
        set section {}
      }
      default {
        if {$section eq "*NAME_MAP" && [string index $key 0] eq "*" && [llength $words] == 2} {
          dict set map $key [lindex $words 1]
        } elseif {$current ne {} && $section eq "*RES" && [llength $words] == 4} {
          lassign [dict get $result $current] total resistance coupling
          dict set result $current [list $total [expr {$resistance + [lindex $words 3] * $r_scale}] $coupling]
        } elseif {$current ne {} && $section eq "*CAP" && [llength $words] == 4} {
          lassign [dict get $result $current] total resistance coupling
          dict set result $current [list $total $resistance [expr {$coupling + [lindex $words 3] * $c_scale}]]
        }
      }
    }
  }
  close $channel
  return $result
}

# STAGE DELAY AT SS
# Nominal arrivals (the mean of early and late under the symmetric derates) on
# the given wires, from the driver's input to each load, worst load kept.
proc nominal {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set net_parasitics [dict create]
if {$parasitics ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/noc_row.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $parasitics
  set net_parasitics [read_net_parasitics $parasitics [dict keys $tree]]
}

# TABLE
set lines {}
set total_length 0
foreach name [lsort [dict keys $tree]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  if {$driver ne "NULL"} {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set driver_cell [[[$driver getInst] getMaster] getName]
  } else {
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    set driver_name [expr {[llength $ports] ? [lindex $ports 0] : "-"}]
    set driver_cell [expr {[llength $ports] ? "port" : "-"}]
  }

  lassign [wire_shapes $net] lengths vias
  set row [list $name [dict get $tree $name] $driver_name $driver_cell [expr {[llength $loads] + [llength $outputs]}]]
  set net_length 0
  foreach metal $metals {
    set length [expr {[dict exists $lengths $metal] ? [dict get $lengths $metal] : 0}]
    incr net_length $length
    lappend row [format %.3f [microns $length]]
  }
  lappend row [format %.3f [microns $net_length]]
  incr total_length $net_length
  foreach cut $cuts {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }

  if {$parasitics eq ""} {
    lappend row - - - - -
  } else {
    if {[dict exists $net_parasitics $name]} {
      lassign [dict get $net_parasitics $name] capacitance resistance coupling
      lappend row [format %.2f $resistance] [format %.3f $capacitance] [format %.3f $coupling]
    } else {
      lappend row - - -
    }
    set start {}
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set start [nominal [sta_pin $iterm]]
          break
        }
      }
    } elseif {$driver_cell eq "port"} {
      set start [nominal [get_ports $driver_name]]
    }
    set delay {}
    set slew {}
    foreach iterm $loads {
      set pin [sta_pin $iterm]
      set arrival [get_property $pin arrival_max_rise]
      if {$start eq {} || $arrival eq "" || $arrival eq "INF" || $arrival > 1e6 || $arrival < -1e6} {
        continue
      }
      set stage [expr {[nominal $pin] - $start}]
      if {$delay eq {} || $stage > $delay} {
        set delay $stage
      }
      set load_slew [get_property $pin slew_max_rise]
      if {$slew eq {} || $load_slew > $slew} {
        set slew $load_slew
      }
    }
    lappend row [expr {$delay eq {} ? "-" : [format %.1f $delay]}] [expr {$slew eq {} ? "-" : [format %.1f $slew]}]
  }
  lappend lines [join $row \t]
}
if {$total_length == 0} {
  error "clock nets: the [dict size $tree] clock nets of $design carry no routed wire"
}

set header [concat {net root driver driver_cell sinks} [lmap metal $metals {string cat $metal _um}] total_um \
  [lmap cut $cuts {string cat $cut _vias}] {r_ohm c_ff coupling_ff stage_ps slew_ps}]
set channel [open $out w]
puts $channel [join $header \t]
puts $channel [join $lines \n]
close $channel
puts "clock nets: [llength $lines] nets of $design written to $out"
