source flow/load.tcl

# TILE VIEWS
# The abstract and the mean insertion come from the tile as built. The timing
# views come from FLOW_TILE_LIBS where it is set: the row's layout stages take
# the views that its layout was made on (views/noc_tile/README.rst), and every
# other reading takes the tile's own.
set tile_views [expr {[info exists ::env(FLOW_TILE)] ? $::env(FLOW_TILE) : "build/noc_tile"}]
set tile_libs [expr {[info exists ::env(FLOW_TILE_LIBS)] ? $::env(FLOW_TILE_LIBS) : $tile_views}]
read_lef $tile_views/noc_tile.lef
if {[file exists $tile_libs/noc_tile_$corner.lib]} {
  read_liberty $tile_libs/noc_tile_$corner.lib
} else {
  puts "WARNING: no $corner timing view of noc_tile; paths through the tiles are not timed"
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc tiles {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "noc_tile"} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The row's two reset inputs are asynchronous. The constraints bound them from the
# port to the first synchronizer stage by set_max_delay, which check_setup does not
# count as an input delay, so those two ports and their first stages are let through.
# Input ports that drive nothing (the AHB write data bits above the widest
# register) count as unconstrained endpoints once their delay has a reference
# pin, and are let through too.
set row_async_inputs {noc_rst_n hresetn}
set row_async_endpoints {*u_reset_sync_*stage1*/D}

proc row_checks {stage} {
  set report $::build/$stage.check_setup.txt
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set problems {}
  foreach block [regexp -all -inline {Warning:[^\n]*\n(?:[ \t]+[^\n]*\n?)*} $text] {
    set lines [split [string trim $block] \n]
    set items {}
    foreach line [lrange $lines 1 end] {
      set item [string trim $line]
      set allowed [expr {$item in $::row_async_inputs}]
      set port [[ord::get_db_block] findBTerm $item]
      if {$port ne "NULL" && [$port getNet] ne "NULL" && ![llength [[$port getNet] getITerms]]} {
        set allowed 1
      }
      foreach pattern $::row_async_endpoints {
        if {[string match $pattern $item]} {
          set allowed 1
        }
      }
      if {!$allowed} {
        lappend items $item
      }
    }
    if {[llength $items]} {
      lappend problems "[lindex $lines 0] ([llength $items] left: [lrange $items 0 4])"
    }
  }
  if {[llength $problems]} {
    puts $text
    error "$stage: [join $problems {; }]"
  }
}

# The trunk, the H-tree and the feeds of the tiles and taps, by the names that
# the tree stage gives their buffers (the ECO adds _net to the net names).
proc clock_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^noc_clk_(centre|(trunk|h1|h2|h3|tile|feed)_)} [$net getName]]} {
      lappend nets $net
    }
  }
  if {[llength $nets] < 25} {
    error "clock_tree_nets: [llength $nets] nets of the row's tree found"
  }
  return $nets
}

# Repair buffers placed within a channel of their driver's fence join that fence, so
# that the legalizer keeps them beside it. A buffer driven by a tile pin joins the
# fence of its loads where they share one. Repeaters over a tile stay free and go to
# the nearest room in a channel.
proc fence_sites {region} {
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
  return [list $used $free]
}

# A fence takes repair cells only up to 95% of its sites, because the strips
# hold two scan flops side by side and a fuller one no longer legalizes. The
# rest stay free and go to the nearest room outside.
proc join_driver_fences {} {
  set block [ord::get_db_block]
  set reach [expr {15 * [$block getDbUnitsPerMicron]}]
  set joined 0
  set full 0
  set fill {}
  foreach region [$block getRegions] {
    dict set fill [$region getName] [fence_sites $region]
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set region NULL
      set load_regions {}
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set region [[$iterm getInst] getRegion]
        }
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend load_regions [[$iterm getInst] getRegion]
          }
        }
      }
      if {$region eq "NULL" && [llength [lsort -unique $load_regions]] == 1} {
        set region [lindex $load_regions 0]
      }
      if {$region eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      lassign [dict get $fill [$region getName]] used free
      set width [expr {[[$inst getMaster] getWidth] / [[[$inst getMaster] getSite] getWidth]}]
      foreach fence [$region getBoundaries] {
        set dx [expr {max(0, [$fence xMin] - [$box xMax], [$box xMin] - [$fence xMax])}]
        set dy [expr {max(0, [$fence yMin] - [$box yMax], [$box yMin] - [$fence yMax])}]
        if {$dx + $dy <= $reach} {
          if {$used + $width > 0.95 * $free} {
            incr full
            break
          }
          $region addInst $inst
          dict set fill [$region getName] [list [expr {$used + $width}] $free]
          incr joined
          set changed 1
          break
        }
      }
    }
  }
  puts "repair cells joined to their driver's fence: $joined, left out of full fences: $full"
}

# BAND SITES
# The port buffers and the band repeaters are fixed in the band rows by the
# flow's own search for a free site. The spans taken in every row are kept in
# ::taken, by the row's lower edge.
proc collect_taken {} {
  set ::taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# The left edge of the free site nearest to x in a row, for a cell of the given
# width, or {} if nothing is free within reach.
proc free_site {row x width reach} {
  set row_box [$row getBBox]
  set site [$row getSpacing]
  set spans [expr {[dict exists $::taken [$row_box yMin]] ? [dict get $::taken [$row_box yMin]] : {}}]
  set first [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach left [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
      set right [expr {$left + $width}]
      if {$left < [$row_box xMin] || $right > [$row_box xMax]} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $left
      }
    }
  }
  return {}
}

# Rows from a list that hold x, nearest to y first.
proc rows_by_distance {rows x y} {
  set found {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] > $x} {
      lappend found [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
  }
  lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}

# Fixes a cell at a free site of the rows, nearest first, and keeps its span.
proc fix_in_rows {inst rows x reach} {
  set width [[$inst getMaster] getWidth]
  foreach row $rows {
    set left [free_site $row $x $width $reach]
    if {$left ne {}} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::taken [[$row getBBox] yMin] [list $left [expr {$left + $width}]]
      return 1
    }
  }
  return 0
}

# Every fenced cell must stay inside its strip through each legalization.
proc check_fences {} {
  set strayed 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach inst [$region getRegionInsts] {
      set inst_box [$inst getBBox]
      set inside 0
      foreach box [$region getBoundaries] {
        if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] &&
            [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr strayed
      }
    }
  }
  puts "fenced cells outside their strip: $strayed"
  if {$strayed > 0} {
    error "$strayed fenced cells left their strip"
  }
}


# CORNERS
# Stages from the clock tree on time setup at SS and hold at SS and FF, each scene
# with the tile's own view of that corner.
proc load_fast_corner {} {
  foreach lib $::kit_libs(FF) {
    read_liberty $lib
  }
  read_liberty $::tile_libs/noc_tile_FF.lib
  define_scene SS -liberty [concat $::kit_libs(SS) [list $::tile_libs/noc_tile_SS.lib]]
  define_scene FF -liberty [concat $::kit_libs(FF) [list $::tile_libs/noc_tile_FF.lib]]
}

# STAGE FIGURES
proc row_figures {mode} {
  set lines {}
  foreach scene {SS FF} {
    lappend lines [format "%-5s %s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $mode $scene \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
  return $lines
}

proc row_cells {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      dict incr counts [lindex [split [$master getName] _] end]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set lines [list [format "cells (tiles, taps and fillers apart) %d" $total]]
  dict for {flavour count} $counts {
    lappend lines [format "  %-4s %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  return $lines
}

proc clock_reports {stage} {
  set prefix $::build/$stage
  report_clock_skew -setup -corner SS -digits 1 > ${prefix}_skew.txt
  report_clock_skew -setup -corner SS -include_internal_latency -digits 1 >> ${prefix}_skew.txt
  report_clock_skew -hold -corner FF -include_internal_latency -digits 1 >> ${prefix}_skew.txt
  report_clock_latency -corner SS -digits 1 > ${prefix}_latency.txt
  report_clock_latency -corner SS -include_internal_latency -digits 1 >> ${prefix}_latency.txt
  foreach tile [tiles] {
    report_arrival -scene SS -digits 1 [$tile getName]/noc_clk >> ${prefix}_latency.txt
  }
}

proc write_summary {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# Shift mode is read over the functional constraints at the end of a stage, once
# the database is written. It redefines every clock, port delay and case value.
proc shift_figures {} {
  set ::clock_tree_built 1
  read_sdc constraints/noc_row.shift.sdc
  set_propagated_clock [all_clocks]
  return [row_figures shift]
}

# TILE INTERIORS
# A tile's port budgets count from its mean register arrival, midway between
# early and late, so the row balances its registers on that figure: the tile
# pin's own arrival plus the tile's mean insertion at the slew that the row's
# tree gives at the pin. The tile flow writes the mean insertion for a range of
# clock pin slews with each corner's view (flow/tile_abstract.tcl); it follows
# the tile's whole tree, where a single register's latency can move by three
# times as much from one build of the tile to the next.
proc read_tile_insertion {corner} {
  set path $::tile_views/noc_tile_insertion_$corner.tsv
  if {![file isfile $path]} {
    error "no mean insertion table of noc_tile at $corner ($path)"
  }
  set channel [open $path]
  set table {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[scan $line "%f %f" slew mean] != 2} {
      close $channel
      error "$path: not a slew and mean insertion line: $line"
    }
    lappend table $slew $mean
  }
  close $channel
  if {[llength $table] < 4} {
    error "$path: fewer than two slews"
  }
  return $table
}

# The mean rising slew at a pin at the session's corner.
proc pin_slew {pin} {
  set scene {}
  if {[llength [sta::scenes]] > 1} {
    set scene [list -scene $::corner]
  }
  with_output_to_variable text [list report_slews {*}$scene $pin]
  if {![regexp {\^ ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2.0}
}

# The tile's mean insertion behind the clock pin, interpolated in the table at
# the pin's slew. A slew outside the table is an error.
proc tile_insertion {pin} {
  if {![info exists ::tile_insertion_table($::corner)]} {
    set ::tile_insertion_table($::corner) [read_tile_insertion $::corner]
  }
  set slew [pin_slew $pin]
  set table $::tile_insertion_table($::corner)
  foreach {s0 m0} [lrange $table 0 end-2] {s1 m1} [lrange $table 2 end] {
    if {$slew >= $s0 && $slew <= $s1} {
      return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
  error "slew [format %.1f $slew] ps at [get_full_name $pin] lies outside the tile's insertion table ($table)"
}

# Worst hold slack at the row's own registers and output ports. The tile pins
# wired straight to row ports are left out, because the row cannot pad them.
proc row_hold_slack {scene} {
  set tile_names [lmap tile [tiles] {$tile getName}]
  set ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {[file dirname [get_full_name $pin]] ni $tile_names} {
      lappend ends $pin
    }
  }
  with_output_to_variable text [list report_checks -path_delay min -corner $scene -to $ends -format end -digits 3]
  set worst {}
  foreach {match slack} [regexp -all -inline {([-\d.]+) \((?:VIOLATED|MET)\)} $text] {
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "no hold path ends at the row's registers or outputs"
  }
  return $worst
}

# PENDING LIST
# True when signoff/pending has a row for the row's CHECK (setup, hold or routing).
proc pending_for {check} {
  if {![file exists signoff/pending]} {
    return 0
  }
  set channel [open signoff/pending]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp "^noc_row:(slack:${check}|${check})\\S*\\s" "$line "]} {
      return 1
    }
  }
  return 0
}
