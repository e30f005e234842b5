source flow/row_setup.tcl

load_fast_corner
read_db $build/placed.odb
read_sdc constraints/noc_row.func.sdc
source $kit_rc_script
stage_hook row_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires run along the band below the tiles and up the channels on M6 at
# the least width, where extraction reads 11.9 ohm/um and about 0.125 fF/um
# with no neighbours. The tree is balanced on placement estimates with those
# values; the platform's M6 capacitance (0.176 fF/um) put the tile pins late.
set_wire_rc -clock -resistance 1.1862e-02 -capacitance 1.25e-01

# The global router keeps to -clock layers only nets that reach no clock pin of
# a register or a tile. Such a net with a rule of twice the width and spacing on
# M6 and M7 went down to M2 and M4 in the band, where its wire took up to three
# times as long, so the tree carries no width rule, and every net that reaches
# a tile pin is one short hop from a tile buffer.
set row_layers M2-M7
set_routing_layers -signal $row_layers -clock M6-M7

# TRUNK
# noc_clk runs from its pin on the west edge along the band below the tiles to a
# driver at the centre of the row, in the room that the floorplan kept free below
# channel 3/4. The band holds no rows under the tiles, so the repeaters stand in
# the channels, one tile pitch apart. On wire of the least width a stage of that
# length is near the best that the kit's buffers give.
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

set tree_master BUFx12f_ASAP7_75t_SL
set port_net [[$block findBTerm noc_clk] getNet]
set sinks [$port_net getITerms]
set source [clock_buffer noc_clk_trunk_0 $tree_master [expr {6.0 * $dbu}] $port_net]
for {set node 1} {$node < $centre} {incr node} {
  set source [clock_buffer noc_clk_trunk_$node $tree_master [lindex $node_x $node] $source]
}
set centre_net [clock_buffer noc_clk_centre $tree_master $centre_x $source]

# H-TREE
# The tile clock pins lie at the middle of the tiles' south edges, one tile pitch
# p apart, so a binary tree over them has every branch point in a channel: the
# centre driver in channel 3/4, the second level in channels 1/2 and 5/6 (2p out,
# with a repeater half way), the third in channels 0/1, 2/3, 4/5 and 6/7 (p out).
# Each third-level buffer drives the buffers of its two tiles and the feeds of
# its four register taps, all in its channel, and each tile buffer drives its
# tile pin p/2 away. Every tile sees the same cells and wire.
set level2 {}
foreach {node half} [list [expr {$centre - 2}] [expr {$centre - 1}] [expr {$centre + 2}] [expr {$centre + 1}]] {
  set repeater [clock_buffer noc_clk_h1_$half $tree_master [lindex $node_x $half] $centre_net]
  dict set level2 $node [clock_buffer noc_clk_h2_$node $tree_master [lindex $node_x $node] $repeater]
}
set level3 {}
dict for {node net} $level2 {
  foreach branch [list [expr {$node - 1}] [expr {$node + 1}]] {
    dict set level3 $branch [clock_buffer noc_clk_h3_$branch $tree_master [lindex $node_x $branch] $net]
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

set tile_branch {}
foreach tile [tiles] {
  set branch [nearest_branch [[[$tile findITerm noc_clk] getBBox] xCenter]]
  lappend tile_branch $branch
  set slot [llength $tile_branch]
  set net [clock_buffer noc_clk_tile_[expr {$slot - 1}] $tree_master [lindex $node_x $branch] [dict get $level3 $branch]]
  set pin [$tile findITerm noc_clk]
  $pin disconnect
  $pin connect $net
}

# REGISTER TAPS
# The registers of a channel are split at its middle, and each half hangs from the
# branch of the tile beside it, so that the link and cfg_pipe registers beside a
# tile share its tree down to the third level. Every tap starts with a feed in the
# channel of its third-level node, which keeps the wire of that node the same for
# every tile, and the feed drives the tap's delay chain and its buffer in the
# tap's own channel or end region.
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
set feed_master BUFx12f_ASAP7_75t_SL
set tap_master BUFx12f_ASAP7_75t_SL
set tap_branch {}
set tap_x {}
set tap_nets {}
foreach tap [lsort -dictionary [dict keys $tap_pins]] {
  regexp {^tap(\d+)([we])$} $tap -> node side
  set slot [expr {$side eq "w" ? $node - 1 : $node}]
  set branch [lindex $tile_branch $slot]
  dict set tap_branch $tap $branch
  dict set tap_x $tap [lindex $node_x $node]
  set feed [clock_buffer noc_clk_feed_$tap $feed_master [lindex $node_x $branch] [dict get $level3 $branch]]
  set net [clock_buffer noc_clk_$tap $tap_master [lindex $node_x $node] $feed]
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

# The trunk and the H-tree keep their places from here on, so that the cells
# that the balance and the repair add cannot move them apart. The feeds and tap
# buffers stay free, because they join the fences of their registers later.
foreach name $clock_cells {
  if {![regexp {_(feed_)?tap\d+[we]$} $name]} {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# CLOCK TREES
# A local tree is built on each register tap, and on hclk, which reaches only the
# west end region. The taps, their delay chains and their trees are SLVT, as the
# tile's tree is: the registers must meet the tile interiors at FF as well as at
# SS, and in LVT, whose delay falls more from SS to FF, they came 16 ps early at
# FF (run record Port windows as the row reads them).
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_max_skew 30
set clock_cluster_size 24
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size -apply_ndr none
report_cts -out_file $build/cts_tree.txt

# BALANCE
# The port budgets count from the mean clock of the registers, and the tiles take
# their Y and local ports straight from the row pins, so every tap's registers
# must see the clock when the tile interiors do: the tile pin plus the tile's
# mean insertion at the pin's slew (tile_insertion in flow/row_setup.tcl). Each
# tap gets delay buffers behind its feed until it comes within half a buffer of
# the mean interior.
set ::clock_tree_built 1
read_sdc constraints/noc_row.func.sdc
set_propagated_clock [all_clocks]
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
proc chain_cells {tap} {
  lsearch -all -inline -glob $::clock_cells noc_clk_delay_${tap}_*
}
proc chain_head {tap} {
  foreach iterm [[[[[ord::get_db_block] findInst noc_clk_feed_$tap] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no head on the chain of $tap"
}

# The latencies are read on placement estimates, which two runs of the same
# placement give alike. Read on global routes, the same item moved by up to 80 ps
# from one round to the next as the routes of the clock nets changed. Above the
# feeds the tree is alike for every tile by construction, and below them the wires
# stay in one channel or end region.
set delay_master BUFx4_ASAP7_75t_SL
set delay_step 28.0
set delay_count 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set pins [lmap tile [tiles] {pin_latency [$tile getName]/noc_clk}]
  set depths [lmap tile [tiles] {tile_insertion [get_pins [$tile getName]/noc_clk]}]
  set target [expr {([tcl::mathop::+ {*}$pins] + [tcl::mathop::+ {*}$depths]) / [llength $pins]}]
  set latency {}
  foreach tap [dict keys $tap_pins] {
    dict set latency $tap [mean_latency [lrange [dict get $tap_pins $tap] 0 39]]
  }
  puts [format "balance round %d: target %.1f ps, %s" $round $target [dict map {tap late} $latency {format %.1f $late}]]

  # One delay buffer driving the next, as measured on the chains built so far.
  set steps {}
  foreach cell [lsearch -all -inline -glob $clock_cells noc_clk_delay_*] {
    lappend steps [expr {[pin_latency $cell/Y] - [pin_latency $cell/A]}]
  }
  if {[llength $steps]} {
    set delay_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }

  set changed 0
  dict for {tap late} $latency {
    set feed_net [[[$block findInst noc_clk_feed_$tap] findITerm Y] getNet]
    set missing [expr {int(round(($target - $late) / $delay_step))}]
    for {set count 0} {$count < $missing} {incr count} {
      set head [chain_head $tap]
      set name noc_clk_delay_${tap}_[incr delay_count]
      [$head findITerm A] disconnect
      [$head findITerm A] connect [clock_buffer $name $delay_master [dict get $tap_x $tap] $feed_net]
      incr changed
    }
    for {set count 0} {$count < -$missing} {incr count} {
      set head [chain_head $tap]
      if {![string match noc_clk_delay_* [$head getName]]} {
        break
      }
      set out_net [[$head findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $head} {
          $iterm disconnect
          $iterm connect $feed_net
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

estimate_parasitics -placement
set pins [lmap tile [tiles] {pin_latency [$tile getName]/noc_clk}]
set depths [lmap tile [tiles] {tile_insertion [get_pins [$tile getName]/noc_clk]}]
foreach tap [dict keys $tap_pins] {
  dict set latency $tap [mean_latency [lrange [dict get $tap_pins $tap] 0 39]]
}
set channel [open $build/cts_balance.txt w]
puts $channel [format "target %.1f ps at SS on placement estimates (tile pins %.1f to %.1f ps, tile's mean insertion %.1f to %.1f ps), delay buffer %.1f ps" \
  $target [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $delay_step]
puts $channel [format "%-8s %7s %10s %6s" tap branch latency_ps cells]
foreach tap [lsort -dictionary [dict keys $latency]] {
  puts $channel [format "%-8s %7d %10.1f %6d" $tap [dict get $tap_branch $tap] [dict get $latency $tap] [llength [chain_cells $tap]]]
}
close $channel
set channel [open $build/cts_clock_cells.txt w]
foreach name [lsort -dictionary $clock_cells] {
  set cell [$block findInst $name]
  puts $channel [format "%-28s %-22s %10.3f %8.3f" $name [[$cell getMaster] getName] {*}[lmap value [$cell getLocation] {microns $value}]]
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
