# CLOCK BRANCH OF THE WINDOW PORT REGISTERS
#
# A Y or local input is timed from the row's reference register to a port
# register of the tile: setup at SS against the port register's early clock,
# hold at FF against its late clock. The hold padding in front of the register
# costs about twice its FF delay at SS, so a register clocked d_SS later at SS
# and d_FF later at FF gains about d_SS - 2 d_FF of setup at SS once its
# padding is trimmed (plan, section Clock insertion and port windows). Call
# SS - 2 FF of a clock arrival its worth. A buffer's delay falls by about two
# from SS to FF and is worth about nothing; a wire's falls little and is worth
# about minus its delay. The tile's tree reaches the Y port registers at 174.3
# ps at SS and 116.4 ps at FF on placement estimates, worth -58.5 ps, since it
# spends much of its delay in long wires.
#
# The port registers that are not behind a clock gate therefore get a branch of
# their own: registers close together form a site; a site's registers hang in
# leaves of RVT buffers beside them, the leaves from levels of buffers at their
# centroids, and the top from a chain that starts at the clock pin. Each site
# takes the chain length of most worth among those that keep every one of its
# registers within window of the mean arrival of all registers at SS and at FF,
# since sign-off's clock check holds port registers within 5% of the period or
# 30 ps of the mean. The chains start on a root buffer at the clock pin, which
# keeps their inputs off the clock port's net: with every chain input on it,
# the whole tree came 5.1 ps later at SS. Only the north site starts on the
# port's net, behind a buffer of its own, because it stands 140 um from the pin
# and the root buffer's delay would leave it no length within the window.
#
# The cells that take the edge at the tile pin must follow a slow edge as the
# tree's root does: with RVT there, the tile's view grew 76 ps in its latest
# clock path from a sharp to a 316 ps edge, against 31 ps for the tree, and the
# row read the Y inputs' hold 11 ps worse than the tile (run record Port
# register clock branch).

# The flops whose D input a window port reaches through buffers and at most
# max_logic other cells (a port register's reset gate, or the first logic of
# the local port's control).
proc window_port_registers {patterns {max_logic 1}} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets]} {
      set nets [lassign $nets item]
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && [port_clock_ungated $inst]} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        if {[$master isSequential] || [regexp {^ICG} [$master getName]]} {
          continue
        }
        set logic [expr {$depth + ![string match BUF* [$master getName]]}]
        if {$logic > $max_logic} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $logic]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Whether the flop's clock comes from the clock port through buffers alone. A
# flop behind a clock gate keeps its place in the tree.
proc port_clock_ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Mean of the early and late clock arrival at the flops' clock pins, per
# scene, in ps.
proc port_clock_arrivals {insts} {
  set result {}
  foreach scene {SS FF} {
    set sum 0.0
    set low Inf
    set high -Inf
    foreach inst $insts {
      set pin [get_pins [$inst getName]/CLK]
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      set at [string first "(noc_clk ^) r " $text]
      if {$at < 0 || [scan [string range $text [expr {$at + 14}] end] %f:%f early late] != 2} {
        error "port clock: no clock arrival at [$inst getName]/CLK in $scene"
      }
      set time [expr {($early + $late) / 2}]
      set sum [expr {$sum + $time}]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    dict set result $scene [expr {$sum / [llength $insts]}]
    dict set result ${scene}_min $low
    dict set result ${scene}_max $high
  }
  return $result
}

proc port_clock_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, int($x) - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, int($y) - $height / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_clock_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "port clock: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  port_clock_place $inst $x $y
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$iterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  return $inst
}

proc port_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Takes out tree buffers left without loads, from the leaves up.
proc port_clock_prune {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# A setting for a kind of site: its own value where the settings give one,
# else the common one.
proc port_clock_setting {settings kind key} {
  if {[dict exists $settings $kind $key]} {
    return [dict get $settings $kind $key]
  }
  return [dict get $settings $key]
}

# Sites: registers closer than site_gap (Manhattan, um) to one another share a
# site. A site of at least big_site registers is named for the half of the
# tile that it stands in (north or south), a smaller one is "small"; settings
# may differ by that name.
proc port_clock_sites {registers settings} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set gap [expr {int([dict get $settings site_gap] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set points [lmap inst $registers { concat [$inst getLocation] [list $inst] }]
  set sites {}
  while {[llength $points]} {
    set points [lassign $points first]
    set site [list $first]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach point $points {
        set near 0
        foreach member $site {
          if {abs([lindex $point 0] - [lindex $member 0]) + abs([lindex $point 1] - [lindex $member 1]) <= $gap} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend site $point
          set grown 1
        } else {
          lappend rest $point
        }
      }
      set points $rest
    }
    set ys [lmap point $site { lindex $point 1 }]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set kind [expr {[llength $site] < [dict get $settings big_site] ? "small" : ($y > $middle_y ? "north" : "south")}]
    lappend sites [list $kind $site]
  }
  return $sites
}

# Builds the branch: for each site, leaves over runs of its registers in x,
# levels of buffers of up to node_fanout over the leaves, and a chain from the
# clock pin towards the top of those, whose length gives the most worth (the
# arrival at SS less hold_ratio times that at FF) within the window. Returns
# the lines of its report.
proc port_clock_branch {patterns settings} {
  set block [ord::get_db_block]
  set clock_port [$block findBTerm noc_clk]
  set pin_box [$clock_port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # Chains start on the clock port's net, or on that of a root buffer of the
  # branch at the clock pin, which takes less of the tree's input.
  set roots [dict create 0 [$clock_port getNet]]
  if {[dict get $settings root_cell] ne ""} {
    dict set roots 1 [port_clock_net port_clk_root]
    port_clock_buffer port_clk_root_buf [dict get $settings root_cell] [$clock_port getNet] [dict get $roots 1] $pin_x $pin_y
  }
  set registers [window_port_registers $patterns [dict get $settings max_logic]]
  if {![llength $registers]} {
    error "port clock: no registers behind $patterns"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set report {}
  set chains {}
  set count 0
  set index 0
  foreach entry [port_clock_sites $registers $settings] {
    lassign $entry kind flops
    set name "${kind}_$index"
    incr index
    set leaf_size [port_clock_setting $settings $kind leaf_size]
    set gap [expr {int([port_clock_setting $settings $kind leaf_gap] * $units)}]
    set flops [lsort -integer -index 0 $flops]
    # A leaf ends at leaf_size registers or at a gap of more than leaf_gap
    # along x, so that no leaf reaches a register far off.
    set groups {}
    set group {}
    foreach flop $flops {
      if {[llength $group] && ([llength $group] >= $leaf_size || [lindex $flop 0] - [lindex $group end 0] > $gap)} {
        lappend groups $group
        set group {}
      }
      lappend group $flop
    }
    lappend groups $group
    set leaves {}
    foreach group $groups {
      set leaf_net [port_clock_net port_clk_${name}_leaf_$count]
      set xs [lmap flop $group { lindex $flop 0 }]
      set ys [lmap flop $group { lindex $flop 1 }]
      foreach flop $group {
        set iterm [[lindex $flop 2] findITerm CLK]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      lappend leaves [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $leaf_net]
      incr count
    }
    # Levels of buffers, each at the centroid of what it drives.
    set nodes [lsort -integer -index 0 $leaves]
    set level 0
    set fanout [port_clock_setting $settings $kind node_fanout]
    while {[llength $nodes] > 1 || $level == 0} {
      set parents {}
      for {set k 0} {$k < [llength $nodes]} {incr k $fanout} {
        set part [lrange $nodes $k [expr {$k + $fanout - 1}]]
        set net [port_clock_net port_clk_${name}_l${level}_$k]
        set cell [port_clock_setting $settings $kind [expr {$level == 0 ? "leaf_cell" : "node_cell"}]]
        foreach node $part {
          lassign $node nx ny node_net
          port_clock_buffer [$node_net getName]_buf $cell $net $node_net $nx $ny
        }
        set xs [lmap node $part { lindex $node 0 }]
        set ys [lmap node $part { lindex $node 1 }]
        lappend parents [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
      }
      set nodes $parents
      incr level
    }
    lassign [lindex $nodes 0] x y top_net
    lappend chains [list $name $kind $x $y $top_net [lmap flop $flops { lindex $flop 2 }]]
  }

  # Chains, one site at a time, each measured with the chains before it in
  # place, and then once more with all of them in place. A length counts when
  # every register of the site arrives within window of the mean arrival of
  # all registers at both corners; of those, the one of most worth is kept,
  # and the one nearest the window when none is within it.
  set ratio [dict get $settings hold_ratio]
  set window [dict get $settings window]
  set built {}
  foreach pass {1 2} {
    foreach chain $chains {
      lassign $chain name kind x y top_net insts
      set root [dict get $roots [port_clock_setting $settings $kind from_root]]
      set cells [list [port_clock_setting $settings $kind first_cell] [port_clock_setting $settings $kind chain_cell] \
        [port_clock_setting $settings $kind driver_cell]]
      set tried {}
      set longest [port_clock_setting $settings $kind max_chain]
      set mine [expr {[dict exists $built $name] ? [dict get $built $name] : {}}]
      for {set length 1} {$length <= $longest} {incr length} {
        set mine [port_clock_chain $name $mine $root $top_net $length $cells $pin_x $pin_y $x $y]
        estimate_parasitics -placement
        set at [port_clock_arrivals $insts]
        set out 0.0
        foreach scene {SS FF} {
          set mean [mean_clock_arrival noc_clk $scene]
          set out [expr {max($out, [dict get $at ${scene}_max] - $mean - $window, $mean - $window - [dict get $at ${scene}_min])}]
        }
        set worth [expr {[dict get $at SS] - $ratio * [dict get $at FF]}]
        dict set tried $length [list $out $worth]
        lappend report [format "pass %d, %s site, %d registers, chain of %d: %.1f ps at SS (%.1f to %.1f), %.1f ps at FF (%.1f to %.1f), worth %.1f ps, %.1f ps out of the window" \
          $pass $name [llength $insts] $length [dict get $at SS] [dict get $at SS_min] [dict get $at SS_max] \
          [dict get $at FF] [dict get $at FF_min] [dict get $at FF_max] $worth $out]
        puts [lindex $report end]
      }
      set within [lmap {length figures} $tried {
        if {[lindex $figures 0] > 0} continue
        list $length [lindex $figures 1]
      }]
      if {[llength $within]} {
        set best [lindex [lsort -real -decreasing -index 1 $within] 0 0]
      } else {
        set best [lindex [lsort -real -index 1 [lmap {length figures} $tried { list $length [lindex $figures 0] }]] 0 0]
      }
      if {$best != $longest} {
        set mine [port_clock_chain $name $mine $root $top_net $best $cells $pin_x $pin_y $x $y]
      }
      dict set built $name $mine
      lappend report "pass $pass, $name site: chain of $best"
    }
  }
  set pruned [port_clock_prune]
  lappend report "tree buffers taken out, left without loads: $pruned"
  return $report
}

# A chain of length buffers from the root net to the top net, evenly spread
# between the two points: the first of cells {first chain driver} on the root
# net, the driver last, the chain cell between.
proc port_clock_chain {name built root top_net length cells x0 y0 x1 y1} {
  foreach inst $built {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $top_net} {
      odb::dbNet_destroy $net
    }
  }
  lassign $cells first middle driver
  set built {}
  set input $root
  for {set k 0} {$k < $length} {incr k} {
    set last [expr {$k == $length - 1}]
    set output [expr {$last ? $top_net : [port_clock_net port_clk_${name}_chain_$k]}]
    set cell [expr {$last ? $driver : ($k == 0 ? $first : $middle)}]
    set f [expr {double($k) / $length}]
    lappend built [port_clock_buffer port_clk_${name}_chain_${k}_buf $cell \
      $input $output [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    set input $output
  }
  return $built
}
