source flow/row_setup.tcl

read_db $build/scan.odb
read_sdc constraints/noc_row.func.sdc
source $kit_rc_script
stage_hook row_stitch

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1

# ROW FLOPS BY CLOCK
# Chains 10 to 14 take the noc_clk flops and chain 15 the hclk flops. Chains 0 to 9
# pass through the tiles and are already joined in the netlist.
set block [ord::get_db_block]
set noc_chains {10 11 12 13 14}
set hclk_chain 15

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains {noc_clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [lindex [lmap bterm [$clock_net getBTerms] {$bterm getName}] 0]}]
  if {![dict exists $domains $clock]} {
    error "[$inst getName] is clocked by neither noc_clk nor hclk"
  }
  dict lappend domains $clock $inst
}

# SYNCHRONIZERS
# Each synchronizer's second stage follows its first in the chain, so that the first
# stage drives nothing but the second stage, and no chain ends on a first stage.
set follower {}
set followers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_sync\w*)\.stage1(.*)$} [$inst getName] -> prefix suffix]} {
    set second [$block findInst $prefix.stage2$suffix]
    if {$second eq "NULL"} {
      error "no second stage beside [$inst getName]"
    }
    dict set follower [$inst getName] $second
    dict set followers [$second getName] 1
  }
}
puts "SCAN synchronizers kept in pairs: [dict size $follower]"

# CHAIN ORDER
# The flops of a clock are cut into one horizontal band per chain, by y. Each chain
# runs east along the lower half of its band and back west along the upper half, so
# that it starts and ends near its ports on the west edge. A synchronizer pair counts
# twice when the bands are cut, to keep the chains within a flop of each other.
proc order_chains {flops count} {
  set placed {}
  set weight 0
  foreach inst $flops {
    if {[dict exists $::followers [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set size [expr {[dict exists $::follower [$inst getName]] ? 2 : 1}]
    lappend placed [list $x $y $inst $size]
    incr weight $size
  }
  set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]

  set bands {}
  set band {}
  set filled 0
  foreach flop $placed {
    lappend band $flop
    incr filled [lindex $flop 3]
    if {$filled * $count >= ([llength $bands] + 1) * $weight && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  set chains {}
  foreach band $bands {
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set chain {}
    foreach flop [concat $east $west] {
      set inst [lindex $flop 2]
      lappend chain $inst
      if {[dict exists $::follower [$inst getName]]} {
        lappend chain [dict get $::follower [$inst getName]]
      }
    }
    lappend chains $chain
  }
  return $chains
}

set chains {}
foreach chain $noc_chains order [order_chains [dict get $domains noc_clk] [llength $noc_chains]] {
  dict set chains $chain $order
}
dict set chains $hclk_chain [lindex [order_chains [dict get $domains hclk] 1] 0]

# STITCH
# scan_in[c] -> SI, QN -> next SI, last QN -> scan_out[c]. The RTL ties these
# scan_out ports low, and the tie cell goes once the port has a chain to drive it.
proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc drop_dead_drivers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set upstream NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position flop (QN inverts at every position)"
dict for {chain flops} $chains {
  set net [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    puts $chain_file "$chain $position [$inst getName]"
    set net [output_net $block $inst QN]
    incr position
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    drop_dead_drivers $old
  }
  puts "SCAN chain $chain: $position flops, [expr {$position % 2 ? {inverting} : {non-inverting}}]"
}
close $chain_file

# SCAN ENABLE TREE
# scan_en is held by case analysis in the functional constraints, so the repair
# steps leave it alone. Leaves of 24 loads follow the chain order. Branches take 24
# leaves or tile scan_en pins each, by x, and a trunk of one buffer per branch runs
# east from the port, so that no stage drives a wire across more than one tile.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $scan_buffer]

proc make_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc drive {buffer loads} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc group_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set enable_loads {}
dict for {chain flops} $chains {
  foreach inst $flops {
    lappend enable_loads [$inst findITerm SE]
  }
}
set leaf_inputs {}
set count 0
for {set first 0} {$first < [llength $enable_loads]} {incr first $scan_fanout} {
  set group [lrange $enable_loads $first [expr {$first + $scan_fanout - 1}]]
  set buffer [make_buffer $block $buffer_master scan_en_leaf_$count {*}[group_centre $group]]
  drive $buffer $group
  lappend leaf_inputs [$buffer findITerm A]
  incr count
}

foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster noc_tile]} {
    lappend leaf_inputs $iterm
  }
}
set branch_loads [lsort -integer -index 0 [lmap iterm $leaf_inputs {list [lindex [group_centre [list $iterm]] 0] $iterm}]]
set branches {}
set count 0
for {set first 0} {$first < [llength $branch_loads]} {incr first $scan_fanout} {
  set group [lmap load [lrange $branch_loads $first [expr {$first + $scan_fanout - 1}]] {lindex $load 1}]
  set buffer [make_buffer $block $buffer_master scan_en_branch_$count {*}[group_centre $group]]
  drive $buffer $group
  lappend branches $buffer
  incr count
}

set source $scan_enable
set count 0
foreach branch $branches {
  set input [$branch findITerm A]
  set trunk [make_buffer $block $buffer_master scan_en_trunk_$count {*}[group_centre [list $input]]]
  [$trunk findITerm A] connect $source
  $input connect [[$trunk findITerm Y] getNet]
  set source [[$trunk findITerm Y] getNet]
  incr count
}
global_connect
puts "SCAN enable tree: [llength $enable_loads] flops, [llength $leaf_inputs] leaf buffers and tiles, [llength $branches] branch and trunk buffers"

row_checks row_stitch
write_db $build/stitched.odb
