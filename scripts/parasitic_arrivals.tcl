source flow/load.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "parasitic arrivals: $name is not set"
  }
  return $default
}

set level [setting ARRIVALS_LEVEL]
set design [setting ARRIVALS_DESIGN $build/final.odb]
set parasitics [setting ARRIVALS_SPEF]
set out [setting ARRIVALS_OUT]
set long_um [setting ARRIVALS_LONG_UM 100]

# DESIGN
if {$level eq "row"} {
  set tile_views [setting FLOW_TILE build/noc_tile]
  read_lef $tile_views/noc_tile.lef
  read_liberty $tile_views/noc_tile_SS.lib
}
foreach path [list $design $parasitics] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "parasitic arrivals: missing or empty input $path"
  }
}
read_db $design
set ::clock_tree_built 1
read_sdc constraints/noc_$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SINKS
# Every input pin on a clock net, and every input pin of a data net whose
# bounding box spans ARRIVALS_LONG_UM or more. A clock sink is judged by its
# late arrival at SS, a data sink by its stage: the arrival less the latest
# arrival at the driving cell's inputs (at the driver itself for a port or a
# block's output).
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set lines {}
set clock_count 0
set data_count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $name
    }
  }
  if {![llength $sinks]} {
    continue
  }
  if {$type eq "CLOCK"} {
    foreach name $sinks {
      set value [arrival [get_pins $name]]
      if {$value ne ""} {
        lappend lines [list clock [$net getName] $name [format %.2f $value]]
        incr clock_count
      }
    }
    continue
  }
  set box [$net getTermBBox]
  set span [expr {double(max([$box dx], [$box dy])) / $dbu}]
  if {$span < $long_um} {
    continue
  }
  set start ""
  if {$driver ne ""} {
    set inst [$driver getInst]
    set driver_pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    if {[[$inst getMaster] getType] eq "BLOCK" || [[$inst getMaster] isSequential]} {
      set start [arrival $driver_pin]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set value [arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
          if {$value ne "" && ($start eq "" || $value > $start)} {
            set start $value
          }
        }
      }
    }
  } else {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [arrival [get_ports [$bterm getName]]]
      }
    }
  }
  if {$start eq ""} {
    continue
  }
  foreach name $sinks {
    set value [arrival [get_pins $name]]
    if {$value ne ""} {
      lappend lines [list data [$net getName] $name [format %.2f [expr {$value - $start}]]]
      incr data_count
    }
  }
}
if {!$clock_count || !$data_count} {
  error "parasitic arrivals: $clock_count clock sinks and $data_count long data sinks timed in $design"
}

# REPORT
set channel [open $out w]
puts $channel "# $level, $design, $parasitics"
foreach line [lsort -index 2 $lines] {
  puts $channel [join $line \t]
}
close $channel
puts "parasitic arrivals: $clock_count clock sinks and $data_count long data sinks written to $out"
