source flow/row_setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set design [setting TRACKS_DESIGN $build/final.odb]
set layout [setting TRACKS_DEF $build/final.def]
set out [setting TRACKS_OUT $build/tracks.txt]
foreach path [list $design $layout] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "row tracks: missing or empty input $path"
  }
}

read_db $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SLOTS FROM THE DEF
set channel [open $layout]
set die {}
set tile_x {}
set tile_y {}
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    continue
  }
  if {[regexp {^\s*- (u_tile_\d+) noc_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
    if {$orient ne "N"} {
      error "row tracks: $name is placed $orient, only N is handled"
    }
    lappend tile_x $x
    lappend tile_y $y
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
}
close $channel
if {![llength $die] || [llength $tile_x] != 8 || [llength [lsort -unique $tile_y]] != 1} {
  error "row tracks: $layout gives die area {$die} and tiles at {$tile_x} {$tile_y}"
}
lassign $die die_x0 die_y0 die_x1 die_y1
set tile_master [[ord::get_db] findMaster noc_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set tile_x [lsort -integer $tile_x]
set row_y0 [lindex $tile_y 0]
set row_y1 [expr {$row_y0 + $tile_height}]
foreach tile [tiles] x $tile_x {
  if {[[$tile getBBox] xMin] != $x} {
    error "row tracks: [$tile getName] at [[$tile getBBox] xMin] in $design, $x in $layout"
  }
}

# Regions along the row, west to east. A span is the x range of a tile, a
# channel the gap between two tiles.
set regions {}
set previous $die_x0
foreach x $tile_x slot {0 1 2 3 4 5 6 7} {
  if {$slot == 0} {
    lappend regions [list west_end end $previous $x]
  } else {
    lappend regions [list channel_[expr {$slot - 1}]/$slot channel $previous $x]
  }
  lappend regions [list tile_$slot span $x [expr {$x + $tile_width}]]
  set previous [expr {$x + $tile_width}]
}
lappend regions [list east_end end $previous $die_x1]
set region_count [llength $regions]

proc region_at {x} {
  set index [lsearch -bisect -integer $::region_starts $x]
  if {$index < 0 || $x >= [lindex $::regions $index 3]} {
    return -1
  }
  return $index
}

# Regions overlapped by [lo, hi] along the row, each with the overlap. A point
# lies in the region that holds it.
set region_starts [lmap region $regions {lindex $region 2}]
proc regions_over {lo hi} {
  set found {}
  set index [expr {max(0, [lsearch -bisect -integer $::region_starts $lo])}]
  while {$index < $::region_count} {
    lassign [lindex $::regions $index] name kind x0 x1
    if {$x0 > $hi || ($x0 == $hi && $lo < $hi)} {
      break
    }
    set overlap [expr {min($hi, $x1) - max($lo, $x0)}]
    if {$overlap > 0 || ($lo == $hi && $lo >= $x0 && $lo < $x1)} {
      lappend found $index $overlap
    }
    incr index
  }
  return $found
}

# TRACK GRIDS
# Horizontal layers are counted over the die height at each region, vertical
# layers over the region's width within the tiles' rows, so each figure is the
# cross-section that a wire crossing that region must pass.
set layers {M5 M6 M7 M8}
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pattern($name) [expr {$horizontal($name) ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  set reach($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
}

# Track indices in the open interval (lo, hi), or in [lo, hi] when closed.
proc tracks_between {name lo hi closed} {
  lassign $::pattern($name) origin count step
  if {$closed} {
    set first [expr {int(ceil(double($lo - $origin) / $step))}]
    set last [expr {int(floor(double($hi - $origin) / $step))}]
  } else {
    set first [expr {int(floor(double($lo - $origin) / $step)) + 1}]
    set last [expr {int(ceil(double($hi - $origin) / $step)) - 1}]
  }
  list [expr {max($first, 0)}] [expr {min($last, $count - 1)}]
}

proc track_coordinate {name index} {
  lassign $::pattern($name) origin count step
  expr {$origin + $index * $step}
}

# BLOCKAGES
# A track is lost where a wire on it would come within the layer's spacing of a
# supply shape or of the tile's obstruction. A supply wire shorter than 5 um
# along its layer is a landing pad of a via stack and counts with the vias.
set rank {via 1 strap 2 obstruction 3}
proc block_tracks {name xlo ylo xhi yhi kind} {
  set reach $::reach($name)
  if {$::horizontal($name)} {
    lassign [tracks_between $name [expr {$ylo - $reach}] [expr {$yhi + $reach}] 0] first last
    foreach {region overlap} [regions_over $xlo $xhi] {
      for {set index $first} {$index <= $last} {incr index} {
        set key $region,$name,$index
        if {![info exists ::blocked($key)] || [dict get $::rank $::blocked($key)] < [dict get $::rank $kind]} {
          set ::blocked($key) $kind
        }
      }
    }
  } else {
    if {min($yhi, $::row_y1) - max($ylo, $::row_y0) <= 0} {
      return
    }
    lassign [tracks_between $name [expr {$xlo - $reach}] [expr {$xhi + $reach}] 0] first last
    for {set index $first} {$index <= $last} {incr index} {
      set region [region_at [track_coordinate $name $index]]
      set key $region,$name,$index
      if {![info exists ::blocked($key)] || [dict get $::rank $::blocked($key)] < [dict get $::rank $kind]} {
        set ::blocked($key) $kind
      }
    }
  }
}

foreach tile [tiles] {
  set origin_x [[$tile getBBox] xMin]
  set origin_y [[$tile getBBox] yMin]
  foreach box [$tile_master getObstructions] {
    set name [[$box getTechLayer] getName]
    if {$name in $layers} {
      block_tracks $name [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}] obstruction
    }
  }
}

set pad_limit [expr {5 * $dbu}]
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          set name [[$shape getTechLayer] getName]
          if {$name in $layers} {
            block_tracks $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] via
          }
        }
        continue
      }
      set name [[$sbox getTechLayer] getName]
      if {$name ni $layers} {
        continue
      }
      set length [expr {$horizontal($name) ? [$sbox getDX] : [$sbox getDY]}]
      block_tracks $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
        [expr {$length < $pad_limit ? "via" : "strap"}]
    }
  }
}

# NET CLASSES
# Repeaters (buffers and inverters) are looked through, so that a net takes the
# class of the logic that drives it and of the pins that it reaches.
proc is_repeater {inst} {
  expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc pin_x {pin} {
  set box [$pin getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# The first driver that is not a repeater: {kind name x}, kind being flop,
# tile, port, logic or none.
proc source_of {net} {
  set name [$net getName]
  if {[info exists ::source($name)]} {
    return $::source($name)
  }
  set current $net
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      set result {none {} 0}
      break
    }
    if {[string match *dbBTerm $driver]} {
      set result [list port [$driver getName] [pin_x $driver]]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set result [list tile [$inst getName] [pin_x $driver]]
      break
    }
    if {[is_repeater $inst] && [set input [repeater_input $inst]] ne "NULL" && [$input getNet] ne "NULL"} {
      set current [$input getNet]
      continue
    }
    set kind [expr {[$master isSequential] ? "flop" : "logic"}]
    set result [list $kind [$inst getName] [pin_x $driver]]
    break
  }
  if {![info exists result]} {
    set result {none {} 0}
  }
  set ::source($name) $result
  return $result
}

# The pins that a net reaches through repeaters, as {kind name pin x}.
proc sinks_of {net} {
  set name [$net getName]
  if {[info exists ::sinks($name)]} {
    return $::sinks($name)
  }
  set ::sinks($name) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$output getNet]]
        }
      }
      continue
    }
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "tile" : ([$master isSequential] ? "flop" : "logic")}]
    lappend found [list $kind [$inst getName] [[$iterm getMTerm] getName] [pin_x $iterm]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] {} [pin_x $bterm]]
    }
  }
  set ::sinks($name) $found
  return $found
}

# X links: nets on the way from a link register to a link register a tile away.
set half_tile [expr {$tile_width / 2}]
proc link_nets {net start_x} {
  set path [list $net]
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [link_nets [$output getNet] $start_x] more found
          if {$found} {
            lappend path {*}$more
            set reached 1
          }
        }
      }
    } elseif {[[$inst getMaster] isSequential] && [string match *u_link_* [$inst getName]] &&
              abs([pin_x $iterm] - $start_x) > $::half_tile} {
      set reached 1
    }
  }
  list $path $reached
}

set link_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![string match u_link_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [link_nets [$iterm getNet] [pin_x $iterm]] path reached
      if {$reached} {
        incr link_count
        foreach net $path {
          set link([$net getName]) 1
        }
      }
    }
  }
}

proc net_class {net} {
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK"} {
    return [expr {[string match *hclk* $name] ? "hclk" : "noc_clk"}]
  }
  if {[info exists ::link($name)]} {
    return link
  }
  lassign [source_of $net] kind source
  set sinks [sinks_of $net]
  set pins [lsort -unique [lmap sink $sinks {lindex $sink 2}]]
  if {($kind eq "port" && $source eq "scan_en") || "SE" in $pins} {
    return scan_en
  }
  if {($kind eq "port" && $source in $::row_async_inputs) || ($kind eq "flop" && [string match u_reset_sync_* $source])} {
    return reset
  }
  if {[llength $sinks] && [llength [lsearch -all -inline -not -regexp $sinks {^(flop \S+ SI|port scan_out)}]] == 0} {
    return scan_chain
  }
  if {($kind eq "port" && [string match scan_in* $source])} {
    return scan_chain
  }
  if {($kind eq "flop" && [regexp {^u_(cfg_pipe|cfg_cdc|ahb_regs)} $source]) || ($kind eq "port" && [string match ahb_* $source]) ||
      [llength [lsearch -all -regexp $sinks {^flop u_(cfg_pipe|cfg_cdc|ahb_regs)}]]} {
    return cfg
  }
  if {$kind in {tile port} || [llength [lsearch -all -regexp $sinks {^(tile|port) }]]} {
    return port
  }
  return other
}

set group {noc_clk clock hclk clock link link scan_en other reset other scan_chain other cfg other port other other other}
set fine_classes {noc_clk hclk link cfg scan_chain scan_en reset port other}

# WIRES
# Every routed shape is laid onto the tracks it covers, with its length in each
# region. Vias count by their landing pads.
set west_x [lindex $tile_x 0]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set west_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set class [net_class $net]
  set class_of($name) $class
  # A clock net counts from its own driver, not from the clock port.
  lassign [source_of $net] kind origin source_x
  if {$class in {noc_clk hclk}} {
    set driver [driver_of $net]
    set kind [expr {$driver eq "NULL" ? "none" : "driver"}]
    set source_x [expr {$driver eq "NULL" ? 0 : [pin_x $driver]}]
  }
  set west [expr {$kind ne "none" && $source_x < $west_x}]
  if {$west} {
    set west_of($name) 1
    incr west_nets
  }
  set box [$wire getBBox]
  if {$box ne "NULL" && $box ne ""} {
    set wire_box($name) [list [$box xMin] [$box xMax]]
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
            [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
        }
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach box $boxes {
      lassign $box layer xlo ylo xhi yhi
      foreach {region overlap} [regions_over $xlo $xhi] {
        set length [expr {[lsearch {M1 M3 M5 M7 M9} $layer] >= 0 ? $yhi - $ylo : $overlap}]
        if {[info exists net_length($name,$region,$layer)]} {
          set net_length($name,$region,$layer) [expr {$net_length($name,$region,$layer) + $length}]
        } else {
          set net_length($name,$region,$layer) $length
          lappend nets_in($region) $name
          lappend net_regions($name) $region
        }
      }
      if {$layer ni $layers} {
        continue
      }
      if {$horizontal($layer)} {
        lassign [tracks_between $layer $ylo $yhi 1] first last
        if {$first > $last} {
          lassign $pattern($layer) origin count step
          set first [expr {min($count - 1, max(0, round(double(($ylo + $yhi) / 2 - $origin) / $step)))}]
          set last $first
        }
        foreach {region overlap} [regions_over $xlo $xhi] {
          for {set index $first} {$index <= $last} {incr index} {
            set key $region,$layer,$index,$class
            set use($key) [expr {[info exists use($key)] ? $use($key) + $overlap : $overlap}]
          }
        }
      } else {
        set along [expr {min($yhi, $row_y1) - max($ylo, $row_y0)}]
        if {$along <= 0} {
          continue
        }
        lassign [tracks_between $layer $xlo $xhi 1] first last
        if {$first > $last} {
          lassign $pattern($layer) origin count step
          set first [expr {min($count - 1, max(0, round(double(($xlo + $xhi) / 2 - $origin) / $step)))}]
          set last $first
        }
        for {set index $first} {$index <= $last} {incr index} {
          set region [region_at [track_coordinate $layer $index]]
          set key $region,$layer,$index,$class
          set use($key) [expr {[info exists use($key)] ? $use($key) + $along : $along}]
          lappend track_users($region,$layer,$index) $name
        }
      }
    }
  }
}

# TRACK TABLE
# A used track goes to the class with the most wire on it in the region.
foreach key [array names use] {
  lassign [split $key ,] region layer index class
  set track $region,$layer,$index
  set group_class [dict get $group $class]
  set length_by_group($track,$group_class) [expr {[info exists length_by_group($track,$group_class)] ? \
    $length_by_group($track,$group_class) + $use($key) : $use($key)}]
  set length_by_class($region,$layer,$class) [expr {[info exists length_by_class($region,$layer,$class)] ? \
    $length_by_class($region,$layer,$class) + $use($key) : $use($key)}]
}
foreach key [array names length_by_group] {
  lassign [split $key ,] region layer index group_class
  set track $region,$layer,$index
  if {![info exists owner($track)] || $length_by_group($key) > $length_by_group($track,$owner($track))} {
    set owner($track) $group_class
  }
}

set report [open $out w]
set table [open [file rootname $out].tsv w]
puts $report "design $design, layout $layout"
puts $report "tiles at x (um): [join [lmap x $tile_x {format %.3f [expr {double($x) / $dbu}]}] {, }], rows y [format %.3f [expr {double($row_y0) / $dbu}]] to [format %.3f [expr {double($row_y1) / $dbu}]] um"
puts $report "link paths found: $link_count, nets from the west end: $west_nets\n"
puts $report "Tracks per region and layer. Horizontal layers: tracks over the die height; vertical layers: tracks over the region's width in the tiles' rows."
puts $report "A track is blocked when a wire on it would come within spacing of a supply shape (strap, or via and landing pad) or of the tile's obstruction."
puts $report "equiv: wire length of the group in the region over the region's length (horizontal) or the rows' height (vertical).\n"
set columns {region layer dir grid obstruction power via_stack available clock link other free signal_on_blocked clock_equiv link_equiv other_equiv}
puts $table [join $columns \t]
puts $report [format "%-12s %-3s %-3s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %8s %8s %8s" \
  region lay dir grid obs power vias avail clock link other free onblk clk_eq link_eq oth_eq]
set index 0
foreach region $regions {
  lassign $region region_name kind x0 x1
  foreach layer $layers {
    set counts [dict create obstruction 0 strap 0 via 0 clock 0 link 0 other 0 blocked_use 0]
    lassign $pattern($layer) origin count step
    set tracks {}
    for {set track 0} {$track < $count} {incr track} {
      if {!$horizontal($layer) && [region_at [track_coordinate $layer $track]] != $index} {
        continue
      }
      if {$horizontal($layer) && ([track_coordinate $layer $track] < $die_y0 || [track_coordinate $layer $track] > $die_y1)} {
        continue
      }
      lappend tracks $track
      set key $index,$layer,$track
      if {[info exists blocked($key)]} {
        dict incr counts $blocked($key)
        if {[info exists owner($key)]} {
          dict incr counts blocked_use
        }
      } elseif {[info exists owner($key)]} {
        dict incr counts $owner($key)
      }
    }
    set grid [llength $tracks]
    set available [expr {$grid - [dict get $counts obstruction] - [dict get $counts strap] - [dict get $counts via]}]
    set free [expr {$available - [dict get $counts clock] - [dict get $counts link] - [dict get $counts other]}]
    set extent [expr {$horizontal($layer) ? $x1 - $x0 : $row_y1 - $row_y0}]
    set equivalents {}
    foreach group_class {clock link other} {
      set length 0
      foreach class $fine_classes {
        if {[dict get $group $class] eq $group_class && [info exists length_by_class($index,$layer,$class)]} {
          set length [expr {$length + $length_by_class($index,$layer,$class)}]
        }
      }
      lappend equivalents [format %.1f [expr {double($length) / $extent}]]
    }
    set row [list $region_name $layer [expr {$horizontal($layer) ? "H" : "V"}] $grid [dict get $counts obstruction] \
      [dict get $counts strap] [dict get $counts via] $available [dict get $counts clock] [dict get $counts link] \
      [dict get $counts other] $free [dict get $counts blocked_use] {*}$equivalents]
    puts $table [join $row \t]
    puts $report [format "%-12s %-3s %-3s %6d %6d %6d %6d %6d %6d %6d %6d %6d %6d %8s %8s %8s" {*}$row]
  }
  incr index
}

# DROPS INTO THE CHANNELS
# A net drops into a channel when it has a cell pin there and wire more than
# 2 um beyond it, which leaves out the stubs onto the tiles' edge pins. Its M5
# and M7 wire within the rows is set against the channel's free tracks.
set reach_out [expr {2 * $dbu}]
puts $report "\nNets that drop into each channel, and their vertical tracks against the free ones."
puts $report [format "%-12s %6s %6s %6s %6s   %-5s %6s %6s %6s %8s %8s" \
  channel nets link clock other layer avail used_drop used_other demand free_after]
puts $table "\nchannel\tdrop_nets\tdrop_link\tdrop_clock\tdrop_other\tlayer\tavailable\tused_by_drops\tused_by_others\tdrop_demand_equiv\tfree"
set pins_in {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set region [region_at [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set pins_in $region [[$iterm getNet] getName] 1
    }
  }
}
set index 0
foreach region $regions {
  lassign $region region_name kind x0 x1
  if {$kind ne "channel"} {
    incr index
    continue
  }
  set drops {}
  set by_group [dict create link 0 clock 0 other 0]
  set by_class {}
  if {[dict exists $pins_in $index]} {
    foreach name [dict keys [dict get $pins_in $index]] {
      if {[info exists wire_box($name)] &&
          ([lindex $wire_box($name) 0] < $x0 - $reach_out || [lindex $wire_box($name) 1] > $x1 + $reach_out)} {
        dict set drops $name 1
        dict incr by_group [dict get $group $class_of($name)]
        dict incr by_class $class_of($name)
      }
    }
  }
  foreach layer {M5 M7} {
    lassign $pattern($layer) origin count step
    set available 0
    set used_drop 0
    set used_other 0
    set drop_length 0
    for {set track 0} {$track < $count} {incr track} {
      if {[region_at [track_coordinate $layer $track]] != $index || [info exists blocked($index,$layer,$track)]} {
        continue
      }
      incr available
      if {![info exists track_users($index,$layer,$track)]} {
        continue
      }
      set by_drop 0
      foreach name $track_users($index,$layer,$track) {
        if {[dict exists $drops $name]} {
          set by_drop 1
        }
      }
      if {$by_drop} {
        incr used_drop
      } else {
        incr used_other
      }
    }
    foreach name [dict keys $drops] {
      if {[info exists net_length($name,$index,$layer)]} {
        set drop_length [expr {$drop_length + $net_length($name,$index,$layer)}]
      }
    }
    set demand [format %.1f [expr {double($drop_length) / ($row_y1 - $row_y0)}]]
    set row [list $region_name [dict size $drops] [dict get $by_group link] [dict get $by_group clock] \
      [dict get $by_group other] $layer $available $used_drop $used_other $demand [expr {$available - $used_drop - $used_other}]]
    puts $table [join $row \t]
    puts $report [format "%-12s %6d %6d %6d %6d   %-5s %6d %6d %6d %8s %8d" {*}$row]
  }
  lappend drop_classes [list $region_name $by_class]
  incr index
}
puts $report "\nDrop nets by class."
foreach item $drop_classes {
  lassign $item region_name by_class
  puts $report [format "%-12s %s" $region_name [join [lmap class $fine_classes {
    format "%s %d" $class [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]}] {, }]]
}

# CELLS AND WIRE BY CLASS IN THE CHANNELS
puts $report "\nCells per region (flops, repeaters, other logic), and wire per class in track equivalents on M5, M6, M7."
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set region [region_at [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  dict incr cells $region,[expr {[$master isSequential] ? "flops" : ([is_repeater $inst] ? "repeaters" : "logic")}]
}
set index 0
foreach region $regions {
  lassign $region region_name kind x0 x1
  if {$kind ne "span"} {
    set counts [lmap part {flops repeaters logic} {expr {[dict exists $cells $index,$part] ? [dict get $cells $index,$part] : 0}}]
    puts $report [format "%-12s flops %5d, repeaters %5d, logic %5d" $region_name {*}$counts]
    foreach layer {M5 M6 M7} {
      set extent [expr {$horizontal($layer) ? $x1 - $x0 : $row_y1 - $row_y0}]
      set parts {}
      foreach class $fine_classes {
        if {[info exists length_by_class($index,$layer,$class)]} {
          lappend parts [format "%s %.1f" $class [expr {double($length_by_class($index,$layer,$class)) / $extent}]]
        }
      }
      puts $report [format "%-12s   %s  %s" {} $layer [join $parts {, }]]
    }
  }
  incr index
}

# WEST END FAN-OUT
# Nets whose source (through repeaters) is in the west end region, or the clock
# trunks from the west edge, that have wire in a channel. "through" nets have no
# pin in the channel. Per layer, the nets with wire there and their length.
puts $report "\nWest end fan-out through the channels: nets by class, and per layer nets (length in um)."
puts $table "\nchannel\tclass\tnets\tthrough\t[join $all_layers \t]"
set index 0
foreach region $regions {
  lassign $region region_name kind
  if {$kind ne "channel"} {
    incr index
    continue
  }
  foreach class $fine_classes {
    set nets 0
    set through 0
    set per_layer {}
    foreach name [lsort -unique [expr {[info exists nets_in($index)] ? $nets_in($index) : {}}]] {
      if {![info exists west_of($name)] || $class_of($name) ne $class} {
        continue
      }
      incr nets
      if {![dict exists $pins_in $index] || ![dict exists [dict get $pins_in $index] $name]} {
        incr through
      }
      foreach layer $all_layers {
        if {[info exists net_length($name,$index,$layer)]} {
          dict incr per_layer $layer,nets
          dict set per_layer $layer,length [expr {([dict exists $per_layer $layer,length] ? [dict get $per_layer $layer,length] : 0) + $net_length($name,$index,$layer)}]
        }
      }
    }
    if {$nets == 0} {
      continue
    }
    set cells {}
    set used {}
    foreach layer $all_layers {
      if {[dict exists $per_layer $layer,nets]} {
        set cell [format "%d (%.0f)" [dict get $per_layer $layer,nets] [expr {double([dict get $per_layer $layer,length]) / $::dbu}]]
        lappend used "$layer $cell"
      } else {
        set cell -
      }
      lappend cells $cell
    }
    puts $table [join [list $region_name $class $nets $through {*}$cells] \t]
    puts $report [format "%-12s %-10s %5d nets, %5d through   %s" $region_name $class $nets $through [join $used {, }]]
  }
  incr index
}

# ALL NETS BY CLASS THROUGH THE CHANNELS
puts $report "\nAll nets with wire in each channel, by class (west end and others)."
set index 0
foreach region $regions {
  lassign $region region_name kind
  if {$kind eq "channel"} {
    set line {}
    foreach class $fine_classes {
      set nets 0
      foreach name [lsort -unique [expr {[info exists nets_in($index)] ? $nets_in($index) : {}}]] {
        if {$class_of($name) eq $class} {
          incr nets
        }
      }
      lappend line "$class $nets"
    }
    puts $report [format "%-12s %s" $region_name [join $line {, }]]
  }
  incr index
}
close $table
close $report
puts [read [set channel [open $out]]]
close $channel
