if {[info exists ::env(FIGURES_CORNER)]} {
  set corner $::env(FIGURES_CORNER)
}
source flow/row_setup.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set design [setting FIGURES_DESIGN $build/final.odb]
set layout [setting FIGURES_DEF $build/final.def]
set parasitics [setting FIGURES_SPEF $build/final.spef]
foreach path [list $design $layout $parasitics $tile_views/noc_tile_$corner.lib $tile_views/noc_tile_insertion_$corner.tsv] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "row figures: missing or empty input $path"
  }
}

read_db $design
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# The row's own logic cells. The tiles are blocks and count in the tile's
# figures; fillers, decaps and taps are left out as at the tile.
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    dict incr counts [lindex [split [$master getName] _] end]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "row figures: no logic cells in $design"
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]

# OUTLINE AND CHANNELS
# Read from the DEF that goes to the GDS. The tile's width is its abstract's.
set channel [open $layout]
set dbu 0
set die {}
set tile_x {}
set tile_y {}
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    continue
  }
  if {[regexp {^\s*- (u_tile_\d+) noc_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
    lappend tile_x [list $x $name]
    lappend tile_y $y
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
}
close $channel
if {$dbu == 0 || ![llength $die] || [llength $tile_x] != 8} {
  error "row figures: $layout gives units $dbu, die area {$die} and [llength $tile_x] tiles, 8 expected"
}
set tile_master [[ord::get_db] findMaster noc_tile]
set tile_width [expr {double([$tile_master getWidth]) / [$block getDbUnitsPerMicron]}]
set tile_height [expr {double([$tile_master getHeight]) / [$block getDbUnitsPerMicron]}]
lassign $die x0 y0 x1 y1
set width [expr {double($x1 - $x0) / $dbu}]
set height [expr {double($y1 - $y0) / $dbu}]
set tile_x [lsort -integer -index 0 $tile_x]
set edges {}
foreach tile $tile_x {
  set left [expr {double([lindex $tile 0] - $x0) / $dbu}]
  lappend edges [list $left [expr {$left + $tile_width}]]
}
set channels {}
for {set index 1} {$index < 8} {incr index} {
  lappend channels [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 1]}]
}
set west_end [lindex $edges 0 0]
set east_end [expr {$width - [lindex $edges end 1]}]
set south_band [expr {double([tcl::mathfunc::min {*}$tile_y] - $y0) / $dbu}]
set north_band [expr {$height - $south_band - $tile_height}]

# CLOCK AT THE CORNER
# Nominal arrivals (the mean of early and late under the symmetric derates) at
# the tile clock pins and at the row's own noc_clk registers, on the extracted
# wires. A tile interior is its pin plus the tile's mean insertion at the pin's
# slew, from the table written with its view at the same corner (tile_insertion
# in flow/row_setup.tcl). T is the mean of the registers' and the interiors' means.
proc nominal {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set tile_names [lmap tile [tiles] {$tile getName}]
set pins [lmap name $tile_names {nominal [get_pins $name/noc_clk]}]
set registers {}
foreach pin [all_registers -clock [get_clocks noc_clk] -clock_pins] {
  if {[file dirname [get_full_name $pin]] ni $tile_names} {
    lappend registers [nominal $pin]
  }
}
if {[llength $pins] != 8 || ![llength $registers]} {
  error "row figures: [llength $pins] tile clock pins and [llength $registers] row registers timed"
}
set depths [lmap name $tile_names {tile_insertion [get_pins $name/noc_clk]}]
set depth [mean $depths]
set interiors [lmap pin $pins d $depths {expr {$pin + $d}}]
set register_mean [mean $registers]
set T [expr {($register_mean + [mean $interiors]) / 2}]
set together [concat $registers $interiors]
set spread [expr {[tcl::mathfunc::max {*}$together] - [tcl::mathfunc::min {*}$together]}]

# REPORT
set figures [list \
  row_cells $cells count "logic cells of the row, tiles, fillers, decaps and taps apart" \
  row_slvt_cells [dict get $counts SL] count "SLVT" \
  row_lvt_cells [dict get $counts L] count "LVT" \
  row_slvt_share [format %.2f $slvt_share] % "SLVT share of the row's own cells" \
  row_width [format %.3f $width] um "outline width" \
  row_height [format %.3f $height] um "outline height" \
  row_outline_ratio [format %.2f [expr {$width / $height}]] :1 "outline ratio" \
  row_west_end [format %.3f $west_end] um "west end region, die edge to tile 0" \
  row_east_end [format %.3f $east_end] um "east end region, tile 7 to die edge" \
  row_channel_min [format %.3f [tcl::mathfunc::min {*}$channels]] um "narrowest channel between tiles" \
  row_channel_max [format %.3f [tcl::mathfunc::max {*}$channels]] um "widest channel between tiles" \
  row_band_south [format %.3f $south_band] um "band below the tiles" \
  row_band_north [format %.3f $north_band] um "band above the tiles" \
  row_tile_pin_min [format %.1f [tcl::mathfunc::min {*}$pins]] ps "tile clock pins at $corner, earliest" \
  row_tile_pin_mean [format %.1f [mean $pins]] ps "tile clock pins at $corner, mean" \
  row_tile_pin_max [format %.1f [tcl::mathfunc::max {*}$pins]] ps "tile clock pins at $corner, latest" \
  row_tile_pin_skew [format %.1f [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]] ps "tile clock pins at $corner, spread" \
  row_tile_depth [format %.1f $depth] ps "tile's mean insertion at its pins' slews, $corner" \
  row_registers [llength $registers] count "row noc_clk registers" \
  row_register_min [format %.1f [tcl::mathfunc::min {*}$registers]] ps "row registers at $corner, earliest" \
  row_register_mean [format %.1f $register_mean] ps "row registers at $corner, mean" \
  row_register_max [format %.1f [tcl::mathfunc::max {*}$registers]] ps "row registers at $corner, latest" \
  row_insertion_T [format %.1f $T] ps "T, mean of row registers and tile interiors at $corner" \
  row_register_skew [format %.1f $spread] ps "spread over row registers and tile interiors at $corner"]

set out [setting FIGURES_OUT $build/figures.txt]
set report [open $out w]
set table [open [file rootname $out].tsv w]
puts $report "design $design, layout $layout, parasitics $parasitics"
puts $report "channels between tiles (um): [join [lmap value $channels {format %.3f $value}] {, }]"
foreach {name value unit text} $figures {
  puts $report [format "%-62s %12s %s" $text $value $unit]
  puts $table [join [list $name $value $unit] \t]
}
close $table
close $report
puts [read [set channel [open $out]]]
close $channel
