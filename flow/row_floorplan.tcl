source flow/row_setup.tcl

read_verilog $build/synth.v
link_design noc_row
read_sdc constraints/noc_row.func.sdc
stage_hook row_floorplan
set block [ord::get_db_block]

# ROW GEOMETRY
# Every tile origin must fall on the site grid (0.054 um) and the M5 track grid
# (0.048 um), so the pitch, the tile width and the end regions are whole multiples
# of 0.432 um. The pitch is the largest such multiple that keeps channels within
# 12 um: 462 x 0.432 = 199.584 um. The bumps keep their 50 um pitch, so each tile
# lies 0.416 um further west of its bump columns than the one before (2.912 um at
# slot 7), which the M6 and M7 straps absorb.
set tile_master [[ord::get_db] findMaster noc_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set grid 0.432
set channel_limit 12.0
set tile_pitch [expr {floor(($tile_width + $channel_limit) / $grid + 1e-6) * $grid}]
set channel_width [expr {$tile_pitch - $tile_width}]
set west_width [expr {ceil(40.0 / $grid) * $grid}]
set east_width [expr {round(20.0 / $grid) * $grid}]
set slots 8
if {abs($tile_width / $grid - round($tile_width / $grid)) > 1e-6} {
  error "tile width [format %.3f $tile_width] um is not a multiple of $grid um"
}

# The margin above and below the tiles carries only the straight M5 wires from the
# tile pins to the row pins. 57 tracks of M4 (2.736 um) keep the tile on the M4 grid.
set margin 2.736
set core_inset 1.08

set die_width [expr {$west_width + $slots * $tile_width + ($slots - 1) * $channel_width + $east_width}]
set die_height [expr {$tile_height + 2 * $margin}]
puts [format "tile %.3f x %.3f um, pitch %.3f um, channel %.3f um" $tile_width $tile_height $tile_pitch $channel_width]
puts [format "row %.3f x %.3f um, aspect %.1f:1 (target 24:1)" $die_width $die_height [expr {$die_width / $die_height}]]
if {$channel_width > $channel_limit} {
  error "channel of [format %.3f $channel_width] um is wider than 12 um"
}

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset 0 [expr {$die_width - $core_inset}] $die_height]
source $kit_platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# TILES
# place_macro moves each tile onto the 48 nm grid of M4 and M5, which puts the
# tile's edge pins on the row's tracks.
foreach tile [tiles] {
  regexp {u_tile_(\d+)} [$tile getName] -> slot
  place_macro -macro_name [$tile getName] -orientation R0 \
    -location [list [expr {$west_width + $slot * $tile_pitch}] $margin]
}

set tile_boxes {}
foreach tile [tiles] {
  set box [$tile getBBox]
  lappend tile_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set die_box [$block getDieArea]
set die_width [microns [$die_box xMax]]
set die_height [microns [$die_box yMax]]

set previous_right 0.0
foreach box $tile_boxes slot {0 1 2 3 4 5 6 7} {
  set gap [expr {[lindex $box 0] - $previous_right}]
  if {$slot == 0} {
    puts [format "west end region %.3f um" $gap]
  } else {
    puts [format "channel %d/%d %.3f um" [expr {$slot - 1}] $slot $gap]
  }
  set previous_right [lindex $box 2]
}
puts [format "east end region %.3f um" [expr {$die_width - $previous_right}]]

# ROWS AND TAPS
set row_halo 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo \
  -halo_width_y $margin

# ROW PINS ABOVE AND BELOW THE TILES
# Every tile pin on a net that reaches a row port gets that port straight above
# (north edge) or below (south edge) it, at the same x and on the same layer.
set facing 0
set off_track 0
set m5 [[ord::get_db_tech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_origin [lindex [$m5_grid getGridPatternX 0] 0]
set m5_step [lindex [$m5_grid getGridPatternX 0] 2]
foreach tile [tiles] {
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set bterms [$net getBTerms]
    set tile_loads 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        incr tile_loads
      }
    }
    if {[llength $bterms] != 1 || $tile_loads > 1} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_width [microns [$pin_box getDX]]
    set pin_length [microns [$pin_box getDY]]
    set x [microns [$pin_box xCenter]]
    if {[$pin_box yMax] == [$tile_box yMax]} {
      set y [expr {$die_height - $pin_length / 2}]
    } elseif {[$pin_box yMin] == [$tile_box yMin]} {
      set y [expr {$pin_length / 2}]
    } else {
      continue
    }
    if {([$pin_box xCenter] - $m5_origin) % $m5_step != 0} {
      incr off_track
    }
    place_pin -pin_name [[lindex $bterms 0] getName] -layer M5 \
      -location [list $x $y] -pin_size [list $pin_width $pin_length]
    incr facing
  }
}
puts "row pins facing tile pins: $facing, off the M5 tracks: $off_track"
if {$off_track > 0} {
  error "$off_track tile pins are off the row's M5 tracks"
}

# ROW PINS ON THE WEST EDGE
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend west_pins [$bterm getName]
  }
}
puts "row pins on the west edge: [llength $west_pins]"
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# LINK AND CONFIGURATION FENCES
# Beside each tile edge a 3.5 um strip holds the link registers of that port. Two
# short boxes are cut out of it at the pins that leave no time for wire: the X credit
# inputs, whose second credit stage must sit at them, and on the west edge the reset
# and cfg_ pins, whose last cfg_pipe stage must sit at them. Intermediate cfg_pipe
# stages go into the top of the middle lane of a channel, or of a lane of 8 um or
# more in the west end region. Every cfg box is sized to be 30% full of flops, to
# leave room for the repair cells that join it. The legalizer keeps other cells out
# of the fences, which leaves the rest of each middle lane, the bands above and below
# the tiles and the rest of the end regions free for scan and clock buffers.
set strip_width 3.5
set cfg_width_west 8.0
set cfg_density 0.3
set box_margin 1.08             ;# 4 rows beyond the pins at each end
set bottom [lindex $tile_boxes 0 1]
set top [lindex $tile_boxes 0 3]
set row_height [microns [[[lindex [$block getRows] 0] getBBox] getDY]]
set members {}

proc collect {strip patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  dict lappend ::members $strip {*}$found
  return [llength $found]
}

# Links: slot s east to slot s+2 west, and the two turnarounds at the ends.
set links {}
for {set slot 0} {$slot < 6} {incr slot} {
  lappend links [list $slot east [expr {$slot + 2}] west]
}
lappend links {0 west 1 west} {6 east 7 east}

set link_flops 0
foreach link $links {
  lassign $link a a_port b b_port
  foreach {from from_port to to_port} [list $a $a_port $b $b_port $b $b_port $a $a_port] {
    set from_strip tile${from}_$from_port
    set to_strip tile${to}_$to_port
    set name u_link_${from}to${to}
    set sent [collect $from_strip [list *${name}?flit_stage1* *${name}?valid_stage1*]]
    incr sent [collect ${from_strip}_credit [list *${name}?credit_stage2*]]
    set received [collect $to_strip [list *${name}?flit_stage2* *${name}?valid_stage2* *${name}?credit_stage1*]]
    puts [format "%-12s %3d flops beside %-10s %3d beside %s" $name $sent $from_strip $received $to_strip]
    if {$sent != 140 || $received != 140} {
      error "$name: expected 140 registers on each side"
    }
    incr link_flops [expr {$sent + $received}]
  }
}
puts "link flops fenced: $link_flops"

# cfg_pipe stages 1 to 3 of each slot are spread evenly between the crossing in the
# west end region and the slot's west edge: stage k goes to the cfg box (cfg_j, in
# the lane west of slot j) nearest to k quarters of that distance. Stage 4 sits
# beside its own tile's cfg_ pins.
set cfg_start [expr {[lindex $tile_boxes 0 0] / 2}]
set cfg_pattern {*u_cfg_pipe_%d?stage%d*}
for {set slot 0} {$slot < $slots} {incr slot} {
  set reach [expr {[lindex $tile_boxes $slot 0] - $cfg_start}]
  foreach stage {1 2 3} {
    set target [expr {$cfg_start + $stage * $reach / 4.0}]
    set strip 0
    for {set lane 0} {$lane <= $slot} {incr lane} {
      if {abs([lindex $tile_boxes $lane 0] - $target) < abs([lindex $tile_boxes $strip 0] - $target)} {
        set strip $lane
      }
    }
    set count [collect cfg_$strip [list [format $cfg_pattern $slot $stage]]]
    puts "u_cfg_pipe_$slot stage $stage: $count flops in cfg_$strip"
  }
  set count [collect tile${slot}_west_cfg [list [format $cfg_pattern $slot 4]]]
  puts "u_cfg_pipe_$slot stage 4: $count flops beside the cfg_ pins of tile $slot"
}

# The kit's flops have only QN, so synthesis puts an inverter on one side of most
# registers, and a small gate holds the reset of each valid bit. The inverter on a
# register's output and the gate of up to three inputs on its D join the register's
# fence, so that the legalizer cannot take them far from it.
proc gate_inputs {cell} {
  set master [$cell getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return $inputs
}

set fenced {}
dict for {strip insts} $members {
  foreach inst $insts {
    dict set fenced [$inst getName] $strip
  }
}
set attached 0
foreach {pin side most} {QN load 1 D driver 3} {
  dict for {strip insts} $members {
    foreach inst $insts {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set cell [$other getInst]
        set inputs [gate_inputs $cell]
        if {[dict exists $fenced [$cell getName]] || $inputs == 0 || $inputs > $most ||
            ($side eq "load" && ![$other isInputSignal]) || ($side eq "driver" && ![$other isOutputSignal])} {
          continue
        }
        dict set fenced [$cell getName] $strip
        dict lappend members $strip $cell
        incr attached
      }
    }
  }
}
puts "inverters and gates fenced with their registers: $attached"

proc cell_area {name} {
  set area 0.0
  if {[dict exists $::members $name]} {
    foreach inst [dict get $::members $name] {
      set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  return $area
}

# $boxes is a list of {x0 y0 x1 y1} in um.
proc make_region {name boxes} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cells [expr {[dict exists $::members $name] ? [dict get $::members $name] : {}}]
  foreach inst $cells {
    $region addInst $inst
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  puts [format "region %-17s x %8.3f .. %8.3f  y %6.3f .. %6.3f  %d boxes  %4d cells  %3.0f%% full" $name $x0 $x1 \
    $y0 [lindex $boxes end 3] [llength $boxes] [llength $cells] [expr {100 * [cell_area $name] / $box_area}]]
  return $region
}

# Rows spanned by a tile's pins that match any of the patterns, with a margin, in um.
proc pin_rows {slot patterns} {
  set low {}
  set high {}
  foreach iterm [[lindex [tiles] $slot] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {$low eq {} ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq {} ? [$box yMax] : max($high, [$box yMax])}]
  }
  set low [expr {floor(([microns $low] - $::box_margin) / $::row_height) * $::row_height}]
  set high [expr {ceil(([microns $high] + $::box_margin) / $::row_height) * $::row_height}]
  list [expr {max($low, $::bottom)}] [expr {min($high, $::top)}]
}

# A strip from x0 to x1, with the boxes of the named fences cut out of its height.
proc strip_with_cuts {strip x0 x1 cuts} {
  set boxes {}
  set from $::bottom
  foreach cut [lsort -real -index 1 $cuts] {
    lassign $cut name low high
    make_region ${strip}_$name [list [list $x0 $low $x1 $high]]
    if {$low > $from} {
      lappend boxes [list $x0 $from $x1 $low]
    }
    set from $high
  }
  if {$from < $::top} {
    lappend boxes [list $x0 $from $x1 $::top]
  }
  make_region $strip $boxes
}

for {set slot 0} {$slot <= $slots} {incr slot} {
  set left [expr {$slot == 0 ? $core_inset : [lindex $tile_boxes [expr {$slot - 1}] 2] + $row_halo}]
  set right [expr {$slot == $slots ? $die_width - $core_inset : [lindex $tile_boxes $slot 0] - $row_halo}]
  if {$slot > 0} {
    set east_tile [expr {$slot - 1}]
    set cuts {}
    if {[dict exists $members tile${east_tile}_east_credit]} {
      lappend cuts [list credit {*}[pin_rows $east_tile {east_in_credit*}]]
    }
    strip_with_cuts tile${east_tile}_east $left [expr {$left + $strip_width}] $cuts
    set left [expr {$left + $strip_width}]
  }
  if {$slot < $slots} {
    set cuts [list [list cfg {*}[pin_rows $slot {noc_rst_n cfg_*}]]]
    if {[dict exists $members tile${slot}_west_credit]} {
      lappend cuts [list credit {*}[pin_rows $slot {west_in_credit*}]]
    }
    strip_with_cuts tile${slot}_west [expr {$right - $strip_width}] $right $cuts
    set right [expr {$right - $strip_width}]
    if {[dict exists $members cfg_$slot]} {
      if {$slot == 0} {
        set width [expr {max($cfg_width_west, [cell_area cfg_0] / $cfg_density / ($top - $bottom))}]
        set left [expr {$right - $width}]
      }
      set height [expr {[cell_area cfg_$slot] / $cfg_density / ($right - $left)}]
      make_region cfg_$slot [list [list $left [expr {max($bottom, $top - $height)}] $right $top]]
    }
  }
}

# CLOCK DRIVER RESERVE
# The noc_clk tree will be driven from channel 3/4, next to the tile clock pins in the
# middle of each south edge. Keep its free band below the tiles open there.
set center_x [expr {([lindex $tile_boxes [expr {$slots / 2 - 1}] 2] + [lindex $tile_boxes [expr {$slots / 2}] 0]) / 2}]
create_blockage -region [list [expr {$center_x - 1.5}] 0 [expr {$center_x + 1.5}] $bottom]

# REPORTS
report_design_area
row_checks row_floorplan
write_db $build/floorplan.odb
