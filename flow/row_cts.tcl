source flow/row_setup.tcl

load_fast_corner
read_db $build/placed.odb
read_sdc constraints/noc_row.func.sdc
source $kit_rc_script
stage_hook row_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires run along the bands above and below the tiles and up the channels,
# on M4 to M7, and are estimated on M6 and M7 rather than the platform's value.
set_wire_rc -clock -layers {M6 M7}

# The trunk and the H-tree run on M6 along the band below the tiles (M7 is
# vertical in this kit and takes the short jogs), at twice the width and spacing.
# Their wire is most of the tree's latency, and 5% OCV counts on all of it at the
# port paths, whose reference register shares no part of the tree with them.
set row_layers M2-M7
set_routing_layers -signal $row_layers -clock M6-M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

# CENTRE DRIVER AND TRUNK
# noc_clk runs from its pin on the west edge along the band below the tiles to a
# driver at the centre of the row, in the room that the floorplan kept free below
# channel 3/4. One repeater stands below each channel on the way, so that no stage
# drives more than a tile pitch of wire.
set tile_boxes [lmap tile [tiles] {$tile getBBox}]
set slots [llength $tile_boxes]
set band_y [expr {[[lindex $tile_boxes 0] yMin] / 2}]
set die_box [$block getDieArea]
proc channel_x {left right} {
  expr {([$left xMax] + [$right xMin]) / 2}
}

# Nodes from west to east: the west end, the seven channels and the east end.
set node_x [list [expr {[[lindex $tile_boxes 0] xMin] / 2}]]
for {set slot 1} {$slot < $slots} {incr slot} {
  lappend node_x [channel_x [lindex $tile_boxes [expr {$slot - 1}]] [lindex $tile_boxes $slot]]
}
lappend node_x [expr {([[lindex $tile_boxes end] xMax] + [$die_box xMax]) / 2}]
set nodes [llength $node_x]
set centre [expr {$slots / 2}]
set centre_x [lindex $node_x $centre]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x} {
    odb::dbBlockage_destroy $blockage
  }
}

set clock_cells {}
proc clock_buffer {name master x source} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr {round($x)}] $::band_y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $source
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  lappend ::clock_cells $name
  return $net
}
proc trunk_buffer {name x source} {
  set net [clock_buffer $name $::trunk_master $x $source]
  assign_ndr -ndr clock_trunk -net $name
  return $net
}

set port_net [[$block findBTerm noc_clk] getNet]
set sinks [$port_net getITerms]
set trunk_master BUFx24_ASAP7_75t_L
set source [trunk_buffer noc_clk_trunk_0 [expr {6.0 * $dbu}] $port_net]
for {set node 1} {$node < $centre} {incr node} {
  set source [trunk_buffer noc_clk_trunk_$node [lindex $node_x $node] $source]
}
set centre_net [trunk_buffer noc_clk_centre $centre_x $source]

# H-TREE
# The tile clock pins lie at the middle of the tiles' south edges, one tile pitch
# p apart, so a binary tree over them has every branch point in a channel: the
# centre driver in channel 3/4, the second level in channels 1/2 and 5/6 (2p out,
# with a repeater half way), the third in channels 0/1, 2/3, 4/5 and 6/7 (p out),
# and each tile p/2 from the third level. Every tile sees the same cells and wire.
set level2 {}
foreach {node half} [list [expr {$centre - 2}] [expr {$centre - 1}] [expr {$centre + 2}] [expr {$centre + 1}]] {
  set repeater [trunk_buffer noc_clk_h1_$half [lindex $node_x $half] $centre_net]
  dict set level2 $node [trunk_buffer noc_clk_h2_$node [lindex $node_x $node] $repeater]
}
set level3 {}
dict for {node net} $level2 {
  foreach branch [list [expr {$node - 1}] [expr {$node + 1}]] {
    dict set level3 $branch [trunk_buffer noc_clk_h3_$branch [lindex $node_x $branch] $net]
  }
}
proc nearest_branch {x} {
  set best {}
  dict for {node net} $::level3 {
    if {$best eq {} || abs([lindex $::node_x $node] - $x) < abs([lindex $::node_x $best] - $x)} {
      set best $node
    }
  }
  return $best
}

# Each tile and each register tap is driven from its third-level node through a
# delay chain, which starts empty and which the balance below fills in. A tap's
# chain stands in the tap's own channel, so that the chains of the two taps of a
# channel do not crowd the channels of the third level.
set delay_master BUFx4_ASAP7_75t_L
set chain_branch {}
set chain_x {}
set tile_branch {}
set slot 0
foreach tile [tiles] {
  set branch [nearest_branch [[[$tile findITerm noc_clk] getBBox] xCenter]]
  dict set chain_branch tile$slot $branch
  dict set chain_x tile$slot [lindex $node_x $branch]
  lappend tile_branch $branch
  set net [clock_buffer noc_clk_tile_$slot BUFx12f_ASAP7_75t_L [lindex $node_x $branch] [dict get $level3 $branch]]
  set pin [$tile findITerm noc_clk]
  $pin disconnect
  $pin connect $net
  incr slot
}

# The registers of a channel are split at its middle, and each half hangs from the
# branch of the tile beside it. The link and cfg_pipe registers beside a tile then
# share its branch, and 5% OCV counts only below the third level on their paths
# to and from the tile.
set tap_pins {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set x [[$iterm getBBox] xCenter]
  set nearest 0
  for {set node 1} {$node < $nodes} {incr node} {
    if {abs([lindex $node_x $node] - $x) < abs([lindex $node_x $nearest] - $x)} {
      set nearest $node
    }
  }
  set side [expr {$x < [lindex $node_x $nearest] ? "w" : "e"}]
  if {$nearest == 0} {
    set side e
  } elseif {$nearest == $nodes - 1} {
    set side w
  }
  dict lappend tap_pins tap${nearest}$side $iterm
}
set tap_nets {}
foreach tap [lsort -dictionary [dict keys $tap_pins]] {
  regexp {^tap(\d+)([we])$} $tap -> node side
  set slot [expr {$side eq "w" ? $node - 1 : $node}]
  set branch [lindex $tile_branch $slot]
  dict set chain_branch $tap $branch
  dict set chain_x $tap [lindex $node_x $node]
  set net [clock_buffer noc_clk_$tap BUFx12f_ASAP7_75t_L [lindex $node_x $node] [dict get $level3 $branch]]
  lappend tap_nets $net
  foreach iterm [dict get $tap_pins $tap] {
    $iterm disconnect
    $iterm connect $net
  }
  dict set tap_pins $tap [lmap iterm [dict get $tap_pins $tap] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
if {[llength [$port_net getITerms]] != 1} {
  error "the noc_clk port still drives [expr {[llength [$port_net getITerms]] - 1}] pins"
}
global_connect
detailed_placement -report_file_name $build/cts_place_failures.txt
puts "noc_clk: trunk to the centre at x = [format %.1f [microns $centre_x]] um, tree over $nodes nodes, [llength $sinks] sinks"

# CLOCK TREES
# A local tree is built on each register tap, and on hclk, which reaches only the
# west end region. LVT cells, as in the tile.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 24
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size -apply_ndr none
report_cts -out_file $build/cts_tree.txt

# BALANCE
# The port budgets count from the mean clock of the registers, and the tiles take
# their Y and local ports straight from the row pins, so every tile must see the
# clock inside it (its pin plus its own tree of about 235 ps, from its timing view)
# at the same time as the registers. Each tile and each register tap gets delay
# buffers until it comes within half a buffer of the latest item.
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]
set tile_depth [tile_insertion_delay]
proc pin_latency {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp {\(noc_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no noc_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_latency $pin]}]
  }
  expr {$total / [llength $pins]}
}
proc chain_latency {item} {
  if {[regexp {^tile(\d+)$} $item -> slot]} {
    return [expr {[pin_latency u_tile_$slot/noc_clk] + $::tile_depth}]
  }
  return [mean_latency [lrange [dict get $::tap_pins $item] 0 39]]
}
proc chain_cells {item} {
  lsearch -all -inline -glob $::clock_cells noc_clk_delay_${item}_*
}
proc chain_head {item} {
  set driver [expr {[string match tile* $item] ? "noc_clk_tile_[string range $item 4 end]" : "noc_clk_$item"}]
  foreach iterm [[dict get $::level3 [dict get $::chain_branch $item]] getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match noc_clk_delay_${item}_* $name] || $name eq $driver} {
      return [$iterm getInst]
    }
  }
  error "no head on the chain of $item"
}

# The latencies are read on global routes, because the long branches of the tree
# came out up to 120 ps slower once routed than their placement estimate. The
# target is the latest item before any delay is added. Cells are added below it
# and taken out above it, so that an overshoot does not raise the whole tree.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.5
set balance {}
set delay_step 40.0
set delay_count 0
for {set round 0} {$round < 6} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set latency {}
  dict for {item branch} $chain_branch {
    dict set latency $item [chain_latency $item]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $latency]]
  }
  puts "balance round $round: [dict map {item late} $latency {format %.1f $late}]"

  # One delay buffer driving the next, as measured on the chains built so far.
  set steps {}
  foreach cell [lsearch -all -inline -glob $clock_cells noc_clk_delay_*] {
    lappend steps [expr {[pin_latency $cell/Y] - [pin_latency $cell/A]}]
  }
  if {[llength $steps]} {
    set delay_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }

  set changed 0
  dict for {item late} $latency {
    set level3_net [dict get $level3 [dict get $chain_branch $item]]
    set missing [expr {int(round(($target - $late) / $delay_step))}]
    dict set balance $item [list $target $late]
    for {set count 0} {$count < $missing} {incr count} {
      set head [chain_head $item]
      set name noc_clk_delay_${item}_[incr delay_count]
      [$head findITerm A] disconnect
      [$head findITerm A] connect [clock_buffer $name $delay_master [dict get $chain_x $item] $level3_net]
      incr changed
    }
    for {set count 0} {$count < -$missing} {incr count} {
      set head [chain_head $item]
      if {![string match noc_clk_delay_* [$head getName]]} {
        break
      }
      set out_net [[$head findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $head} {
          $iterm disconnect
          $iterm connect $level3_net
        }
      }
      set clock_cells [lsearch -all -inline -not -exact $clock_cells [$head getName]]
      odb::dbInst_destroy $head
      odb::dbNet_destroy $out_net
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement -report_file_name $build/cts_place_failures.txt
}
set_dont_touch $clock_cells
set channel [open $build/cts_balance.txt w]
puts $channel [format "%-8s %7s %10s %10s %6s" chain branch target_ps latency_ps cells]
dict for {item figures} $balance {
  puts $channel [format "%-8s %7d %10.1f %10.1f %6d" $item [dict get $chain_branch $item] {*}$figures [llength [chain_cells $item]]]
}
close $channel

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]

# REPAIR
set hold_margin 5
estimate_parasitics -placement
repair_design
join_driver_fences
detailed_placement -report_file_name $build/cts_place_failures.txt
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_driver_fences
detailed_placement -report_file_name $build/cts_place_failures.txt
check_placement -verbose
check_fences
global_connect

# REPORTS
estimate_parasitics -placement
clock_reports cts
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $build/cts_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 > $build/cts_hold_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $build/cts_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt
set summary [concat [row_figures func] [row_cells]]

row_checks row_cts
write_db $build/cts.odb
write_summary $build/cts_summary.txt [concat $summary [shift_figures]]
