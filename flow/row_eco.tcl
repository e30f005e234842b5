source flow/row_setup.tcl

load_fast_corner
read_db $build/routed.odb

# TIMING ON EXTRACTED WIRES
# The routed stage's extraction is read back, because a new extraction here would
# drop the router's patches from the database that is repaired. It goes in ahead
# of the constraints, whose port budgets then count from the register that
# sign-off picks on the same wires; read without wires, the reference clock came
# 22 ps late at SS.
read_spef $build/routed.spef
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
set route_options {}
stage_hook row_eco
set row_layers M2-M7
set_routing_layers -signal $row_layers -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.5

set before [list [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
  [worst_slack -min -corner SS] [worst_slack -min -corner FF]]

# CLOCK BALANCE ON EXTRACTED WIRES
# The tree was balanced on global routes, and extracted, the registers of the
# taps came out later than the tile interiors (tile pin plus the tile's mean
# insertion at the pin's slew). The port budgets count from the registers' mean, so each tap
# whose registers are late by more than half a delay buffer loses buffers from the
# end of its chain. The nets that a removed buffer joined are routed again below.
proc mean_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp {\(noc_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no noc_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}
set interiors [lmap tile [tiles] {expr {[mean_arrival [$tile getName]/noc_clk] + [tile_insertion [get_pins [$tile getName]/noc_clk]]}}]
set balance_target [expr {[tcl::mathop::+ {*}$interiors] / [llength $interiors]}]

set tap_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[regexp {noc_clk_(tap\d+[we])$} [get_full_name [get_nets -of_objects $pin]] -> tap]} {
    dict lappend tap_pins $tap [get_full_name $pin]
  }
}
set steps {}
foreach cell [get_cells noc_clk_delay_*] {
  set name [get_full_name $cell]
  lappend steps [expr {[mean_arrival $name/Y] - [mean_arrival $name/A]}]
}
set delay_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]

set block [ord::get_db_block]
set rebalanced_nets {}
set balance_lines [list [format "target %.1f ps (tile interiors, SS), delay buffer %.1f ps" $balance_target $delay_step] \
  [format "%-6s %10s %8s %8s" tap latency_ps removed left]]
foreach tap [lsort -dictionary [dict keys $tap_pins]] {
  set pins [lrange [dict get $tap_pins $tap] 0 39]
  set latency [expr {[tcl::mathop::+ {*}[lmap pin $pins {mean_arrival $pin}]] / [llength $pins]}]
  set excess [expr {int(round(($latency - $balance_target) / $delay_step))}]
  set driver [$block findInst noc_clk_$tap]
  set removed 0
  $driver setDoNotTouch 0
  while {$removed < $excess} {
    set input [$driver findITerm A]
    set tail [[[$input getNet] getFirstOutput] getInst]
    if {![string match noc_clk_delay_* [$tail getName]]} {
      break
    }
    set upstream [[$tail findITerm A] getNet]
    set downstream [$input getNet]
    $tail setDoNotTouch 0
    $upstream setDoNotTouch 0
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $tail
    odb::dbNet_destroy $downstream
    lappend rebalanced_nets [$upstream getName]
    incr removed
  }
  $driver setDoNotTouch 1
  set left [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] noc_clk_delay_${tap}_*]]
  lappend balance_lines [format "%-6s %10.1f %8d %8d" $tap $latency $removed $left]
}
write_summary $build/eco_balance.txt $balance_lines

# CELLS BEFORE REPAIR
# A cell that only changes its threshold flavour keeps its size and pins, so it
# stays in place and keeps its wires.
proc footprint {master x y} {
  list [regsub {_ASAP7_75t_(L|R|SL)$} $master {}] $x $y
}
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Slew on chosen nets first, then threshold swaps and larger cells for setup, then
# buffers for hold. Cells that the repair did not touch are locked while the new
# ones are legalized, which keeps the routed neighbourhood as it is. A full
# repair added 1,151 buffers for wire length and setup, and the router then
# rested at 55,209 violations. A free repair of slew and capacitance added 1,881
# buffers on 1,319 nets, most of them nets over the tiles that it gave sharper
# edges, and the router rested at 82,562.

# The paths between row ports and tile pins have no row cell on them, and their
# wires stay as placed, so the repair leaves them out. Otherwise it stops at
# their slack and swaps almost nothing elsewhere.
set pin_wires {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend pin_wires [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  }
}
puts "row_eco: [llength $pin_wires] pin wires left out of the repair"
set_false_path -through $pin_wires
global_route -start_incremental

# BAND REPEATERS
# A net from one channel to the next crosses a tile in one wire of about 200 um
# on M6 and M7, between two repair buffers. Each net of one load that crosses a
# tile and reaches 70 ps of slew here gets a repeater at the middle of its span,
# in the band row above or below the tile nearest to its ends, where it is
# fixed as the port buffers are. The ECO routes nets again after this, and
# with a floor of 120 ps one net that read under it here broke the limit of
# 320 ps at the end; with 90 or 70 ps none did (run record Credit windows and
# band repeaters). The slews are
# read with scan_en free: held at 0, the enable's tree carries a constant and
# reads no slew.
# The repeater is fixed and the repair cannot size it. A BUFx4 of RVT took 99
# to 150 ps into its 100 um of wire and left a 120 ps edge at the far end, on
# the release 1.1 row's worst configuration path (-61.4 ps at sign-off), so a
# net whose slack is under 60 ps gets a BUFx12f of LVT. BUFx12f on every net, at
# 2.6 times the width, crowded the bands, and nets along them that the router
# moved broke the slew limit by up to 72 ps. The other nets get a BUFx6f of
# LVT, at 1.4 times the width: behind a BUFx4 of RVT the slew repair put a
# BUFx2 of RVT of about 100 ps, and the configuration hops from the west end
# that read over 60 ps here ended at -31 ps.
set band_rows [lmap row [$block getRows] {expr {[string match BAND_ROW_* [$row getName]] ? $row : [continue]}}]

# The trunk and the H-tree run on M6 along the middle of the band below the
# tiles. Repeaters in the rows under them put pin stacks beside the tree's
# wires, and the router then patched those wires. On the build with BUFx12f
# repeaters, 557 of them stood in the two rows under the tree, noc_clk_h1_3
# carried 48 patches on its M6 wire where it had carried 11, and the tile pins
# came 37 ps later at SS on the same route. The two rows under the tree take
# no repeater.
set tree_band_y [expr {[[lindex [lmap tile [tiles] {$tile getBBox}] 0] yMin] / 2}]
set tree_keepout [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set band_rows [lmap row $band_rows {
  set box [$row getBBox]
  expr {abs(([$box yMin] + [$box yMax]) / 2 - $tree_band_y) < $tree_keepout ? [continue] : $row}
}]
set bands [$block findRegion bands]
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set strong_slack 60
set crossing [expr {150 * [$block getDbUnitsPerMicron]}]
set repeater_slew 70
collect_taken
set repeated 0
set unrepeated 0
proc repeat_band_crossings {nets slew_floor {strong 0}} {
  global block band_rows bands repeater_master strong_master strong_slack crossing repeated
  foreach net $nets {
    set iterms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] || [llength $iterms] != 2} {
      continue
    }
    set load [lindex [lmap iterm $iterms {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver [$net getFirstOutput]
    if {$load eq "" || $driver eq "NULL" || [[[$load getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set from [$driver getBBox]
    set to [$load getBBox]
    if {abs([$from xCenter] - [$to xCenter]) < $crossing} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
    if {[get_property $pin slew_max] < $slew_floor} {
      continue
    }
    set x [expr {([$from xCenter] + [$to xCenter]) / 2}]
    set y [expr {([$from yCenter] + [$to yCenter]) / 2}]
    set master $repeater_master
    if {$strong || [get_property $pin slack_max] < $strong_slack} {
      set master $strong_master
    }
    set name band_repeater_$repeated
    set repeater [odb::dbInst_create $block $master $name]
    # A bus that crosses a tile wants all its repeaters at one place, so the
    # search widens to 60 um before the net is left without one.
    set rows [rows_by_distance $band_rows $x $y]
    set left [expr {$x - [$master getWidth] / 2}]
    if {![fix_in_rows $repeater $rows $left [expr {20 * [$block getDbUnitsPerMicron]}]] &&
        ![fix_in_rows $repeater $rows $left [expr {60 * [$block getDbUnitsPerMicron]}]]} {
      odb::dbInst_destroy $repeater
      incr ::unrepeated
      continue
    }
    $bands addInst $repeater
    set far_net [odb::dbNet_create $block ${name}_wire]
    $load disconnect
    $load connect $far_net
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    $repeater setDoNotTouch 1
    incr repeated
  }
}
unset_case_analysis [get_ports scan_en]
repeat_band_crossings [$block getNets] $repeater_slew
set_case_analysis 0 [get_ports scan_en]
global_connect
puts "row_eco: $repeated band repeaters on nets across a tile, $unrepeated nets without room for one"

# SLEW
# The functional constraints hold scan_en at 0, so no repair has seen its tree,
# and sign-off read up to 1.5 ns of slew at the scan enables. The tree's nets,
# traced from the port through its buffers, and the nets that break a slew limit
# on the extracted wires are repaired here alone. Every other net and cell is
# held by dont_touch for the call. Taken from 70% of the limit, 538 nets were
# buffered, and setup fell from -83.5 to -128.4 ps.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $enable_nets} {
        lappend enable_nets $output
      }
    }
  }
}
set repair_nets $enable_nets
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $slew_report] {
  set parts [split [string map {\\ {}} $pin] /]
  set net NULL
  if {[llength $parts] == 2} {
    set inst [$block findInst [lindex $parts 0]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [lindex $parts 1]] getNet]
    }
  } elseif {[$block findBTerm [lindex $parts 0]] ne "NULL"} {
    set net [[$block findBTerm [lindex $parts 0]] getNet]
  }
  if {$net ne "NULL" && $net ni $repair_nets && ![$net isDoNotTouch]} {
    lappend repair_nets $net
  }
}
set enable_cells {}
foreach net $repair_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend enable_cells [$driver getInst]
  }
}
set in_tree [dict create]
foreach object [concat $repair_nets $enable_cells] {
  dict set in_tree $object 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $in_tree $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $in_tree $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# The margin covers what routing and sign-off's slow RC corner add to the
# estimate that the repair buffers on: 43 pins that it left under 320 ps read
# up to 460 ps at sign-off, on nets of this tree that it had buffered itself.
set slew_margin 35
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
foreach object $held {
  $object setDoNotTouch 0
}
# The repair strings its buffers along the bands a tile pitch apart, and the
# margin does not cover such a wire: all 10 pins over 320 ps at sign-off on the
# build of 37a0ccb were the far ends of new nets of one load, 190 to 210 um
# long, in the bands (run record Row slew and power at the peak). Every net of
# one load that the repair's new buffers drive or load, and that crosses a
# tile, gets a band repeater, whatever its slew on the estimate. A new buffer
# may take the old net's name on either side, so the nets are found by their
# cells.
set new_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set new_nets [$net getName] $net
    }
  }
}
# These nets were buffered for slew, and sign-off reads the far end of such a
# wire slower than this extraction does (383 ps against 267 ps behind a BUFx4
# of RVT on the build of the credit windows), so their repeaters are all
# BUFx12f of LVT.
set before_repeaters $repeated
repeat_band_crossings [dict values $new_nets] 0 1
global_connect
puts "row_eco: [expr {$repeated - $before_repeaters}] band repeaters on nets of the repair's new buffers across a tile"
puts "row_eco: scan enable tree of [llength $enable_nets] nets and [expr {[llength $repair_nets] - [llength $enable_nets]}] nets over the slew limit repaired"

# SETUP AND HOLD
# The repair times the tree before the changed nets are routed again. On the
# build with the credit windows it read the scan inputs into the west end
# registers at +4.8 ps at FF, and the final extraction at -12.3 ps, so the
# margin covers that move.
set hold_margin 20
repair_timing -setup -sequence vt_swap,size -skip_size_down
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -through $pin_wires

# New cells stay out of the fences here. With the routed cells locked, the strips
# had no room left beside their drivers, and 229 fenced cells were legalized
# outside them.

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [footprint {*}[dict get $placed_before $name]] 0] eq [lindex [footprint [[$inst getMaster] getName] 0 0] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -report_file_name $build/eco_place_failures.txt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
check_fences
global_connect

# ROUTES OF CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that the router
# connects it afresh to the pins as they now stand.
set touched [dict create]
set swapped 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
    continue
  }
  if {[dict exists $placed_before $name] && [footprint {*}[dict get $placed_before $name]] eq [footprint {*}$now]} {
    incr swapped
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
foreach name $rebalanced_nets {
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
puts "row_eco: $changed_cells new or resized cells, $swapped threshold swaps, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
# The router was seen to spend over 20 minutes on the last one or two
# violations here. The stage hook gives it a limit of 20 minutes among its own
# options, and what is left is counted below.
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  {*}$route_options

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

# NAMES
# The buffers that the flow's own scripts add (trunk, taps, delay chains, scan
# enable tree, far-load buffers) carry the name of the net that they drive,
# which a Verilog netlist cannot hold for both. Those nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "row_eco: $renamed nets renamed apart from the cells that drive them"

write_def $build/final.def
extract_spef $build/final.def $build/final.spef $tile_views/noc_tile.lef

# TILE PINS ON EXTRACTED WIRES
# The re-route above moves the tree's wires against their neighbours, so the
# pins of the tiles are balanced last, on the final extraction. The tree's
# buffers stand where the tree stage put them, and a change of threshold
# flavour keeps every cell's size, pins and wires, so the layout is written
# again and nothing is routed. From the top of the H-tree down, a buffer whose tiles all
# arrive early against the latest pin takes the next slower flavour, and keeps
# it when none of its tiles then passes the latest pin before the balance by
# more than pin_tolerance.
set pin_tolerance 2.0
proc tile_pin_arrivals {} {
  set arrivals [dict create]
  foreach tile [tiles] {
    dict set arrivals [$tile getName] [mean_arrival [$tile getName]/noc_clk]
  }
  return $arrivals
}
proc tiles_below {inst} {
  set below {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "noc_tile"} {
          lappend below [$load getName]
        } elseif {[regexp {^noc_clk_(h1|h2|h3|tile)_} [$load getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        }
      }
    }
  }
  return $below
}
set slower {SL L L R}
set arrivals [tile_pin_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set pin_lines [list [format "tile pins before: %s" [join [lmap {name value} $arrivals {format "%s %.1f" $name $value}] ", "]]]
foreach level {h1 h2 h3 tile} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^noc_clk_${level}_\\d+\$" [$inst getName]]} {
      lappend buffers $inst
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $buffers] {
    set below [tiles_below $inst]
    if {![llength $below]} {
      error "row_eco: no tile below [$inst getName]"
    }
    while {1} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour] || $flavour eq "R"} {
        break
      }
      set next $stem[dict get $slower $flavour]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [$inst getName] $next
      set trial [tile_pin_arrivals]
      set over [tcl::mathfunc::max {*}[lmap name $below {expr {[dict get $trial $name] - $latest}}]]
      if {$over > $pin_tolerance} {
        replace_cell [$inst getName] $master
      }
      $inst setDoNotTouch $held
      if {$over > $pin_tolerance} {
        break
      }
      set arrivals $trial
      lappend pin_lines [format "%s %s to %s" [$inst getName] $master $next]
    }
  }
}
set arrivals [tile_pin_arrivals]
set values [dict values $arrivals]
lappend pin_lines [format "tile pins after: %s" [join [lmap {name value} $arrivals {format "%s %.1f" $name $value}] ", "]]
lappend pin_lines [format "spread %.1f ps" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
write_summary $build/eco_tile_pins.txt $pin_lines

# SLEW ON THE FINAL WIRES
# The route above moves nets, and a pin can end just over its slew limit (one
# tile scan input at 320.6 ps against 319.9 ps on the build of the credit
# windows). The driver of each such net takes the next faster threshold
# flavour, which keeps its size, pins and wires.
set faster {R L L SL}
set slew_lines {}
for {set round 0} {$round < 3} {incr round} {
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set drivers {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $slew_report] {
    set parts [split [string map {\\ {}} $pin] /]
    set net NULL
    if {[llength $parts] == 2} {
      set inst [$block findInst [lindex $parts 0]]
      if {$inst ne "NULL" && [$inst findITerm [lindex $parts 1]] ne "NULL"} {
        set net [[$inst findITerm [lindex $parts 1]] getNet]
      }
    } elseif {[$block findBTerm [lindex $parts 0]] ne "NULL"} {
      set net [[$block findBTerm [lindex $parts 0]] getNet]
    }
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$driver getMaster] getName] -> stem flavour] && $driver ni $drivers} {
      lappend drivers $driver
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      replace_cell [$driver getName] $stem[dict get $faster $flavour]
      $driver setDoNotTouch $held
      lappend slew_lines [format "%s %s%s to %s%s, for %s" [$driver getName] $stem $flavour $stem [dict get $faster $flavour] $pin]
    }
  }
  if {![llength $drivers]} {
    break
  }
}
if {![llength $slew_lines]} {
  lappend slew_lines "no pin over its slew limit"
}
write_summary $build/eco_slew.txt $slew_lines

row_checks row_eco
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -digits 3 $build/final.sdc

# TIMING ON EXTRACTED WIRES
extract_spef $build/final.def $build/final.spef $tile_views/noc_tile.lef
clock_reports final
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/final_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/final_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/final_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt

set summary [list [format "before repair: SS setup WNS %.1f ps TNS %.1f ps, hold WNS SS %.1f ps FF %.1f ps" {*}$before]]
set summary [concat $summary [row_figures func] [row_cells]]
lappend summary "new or resized cells $changed_cells" "threshold swaps $swapped" "nets routed again [dict size $touched]" \
  "router DRC violations $drc_count" "antenna violations $antenna_count"
set worst [worst_slack -max -corner SS]
set hold_worst [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF])}]
write_summary $build/final_summary.txt [concat $summary [shift_figures]]

# SLACK WAIVER
# Negative slack and router violations stop the flow unless signoff/pending
# lists them for the row (noc_row:slack:setup, noc_row:slack:hold, noc_row:routing,
# read by pending_for in flow/row_setup.tcl).
set unlisted {}
if {$drc_count + $antenna_count > 0} {
  if {[pending_for routing]} {
    puts "row_eco: $drc_count router DRC and $antenna_count antenna violations are listed in signoff/pending"
  } else {
    lappend unlisted "$drc_count router DRC and $antenna_count antenna violations"
  }
}
foreach {check slack} [list setup $worst hold $hold_worst] {
  if {$slack < 0} {
    if {[pending_for $check]} {
      puts [format "row_eco: %s slack %.1f ps is listed in signoff/pending" $check $slack]
    } else {
      lappend unlisted [format "%s slack %.1f ps" $check $slack]
    }
  }
}
if {[llength $unlisted]} {
  error "row_eco: [join $unlisted {, }] not listed in signoff/pending"
}
