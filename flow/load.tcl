source flow/kit.tcl
source flow/tile_config.tcl

if {![info exists corner]} {
  set corner SS
}
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

# TECHNOLOGY AND CELLS
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
set_dont_use $kit_dont_use

# A stage may hand work that only the present tools can do to a hook file,
# found through the environment, so that the stage script names no tool.
proc stage_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
  }
}

# SIGN-OFF'S PARASITICS
# The router's own extraction splits a long wire into pieces of at most 50 ohm,
# while sign-off's keeps each straight piece of metal whole and reads a 200 um
# clock stage about 15 ps slower. Every figure and repair on routed wires reads
# the extraction of the layout's DEF by the open layout tool instead, as
# sign-off runs it. Extra LEFs (a block's abstract) follow the kit's.
proc extract_spef {def spef args} {
  set lefs [concat [list $::kit_tech_lef] $::kit_cell_lefs $args]
  set extractor [expr {[info exists ::env(FLOW_EXTRACTOR)] ? $::env(FLOW_EXTRACTOR) : "openroad -no_splash -no_init -exit"}]
  set log [file rootname $spef].extract.log
  file delete -force $spef
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$extractor -threads $::flow_threads flow/extract.tcl >& $log} message]} {
    error "extraction of $def failed ($message), see $log"
  }
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "extraction of $def wrote no parasitics, see $log"
  }
  read_spef $spef
}

# SLVT HOLD PADDING
# Hold padding at FF costs setup at SS by its SS-to-FF delay ratio, which is
# lowest in SLVT (1.60 to 1.67 for BUFx2 and BUFx4 against 1.86 to 1.90 in
# RVT). Setup repair pads hold as well, so both repairs run with the RVT and
# LVT buffers barred, and the bar is lifted after them.
proc with_slvt_buffers {script} {
  set barred [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
  set_dont_use $barred
  catch {uplevel 1 $script} message options
  unset_dont_use $barred
  return -options $options $message
}

# The repairs after the tree move cells, flops among them, and a leaf buffer
# then drives flops that have drifted apart. Every cell on a clock net, from
# the tree's buffers to the flops, is locked through such a repair.
proc hold_clock_cells {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  return $held
}

# The Y inputs are registered at the port, and that register must stand at its
# pin: placed freely it drifted towards the FIFOs, and the input buffer then drove
# up to 150 um of wire, which took about 80 ps of the Y inputs' window. Each port
# register is put into the rows next to its pin's edge, in the pins' order, a few
# flops deep, and locked for the global placement. Returns the locked cells.
proc place_port_registers {ports} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set placed {}
  foreach edge {north south} {
    set flops {}
    foreach bterm [$block getBTerms] {
      if {![string match $ports [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
      }
      set box [$bterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set at_north [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2}]
      if {$at_north != ($edge eq "north")} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
          lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
        }
      }
    }
    if {![llength $flops]} {
      continue
    }
    set flops [lsort -integer -index 0 $flops]
    set width [[[lindex $flops 0 1] getMaster] getWidth]
    set span [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]
    set depth [expr {max(1, int(ceil(double([llength $flops]) * $width / max($span, $width))))}]
    set index 0
    foreach flop $flops {
      lassign $flop pin_x inst
      set row [expr {$index % $depth}]
      set x [lindex $flops [expr {$index - $row}] 0]
      set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
      if {$edge eq "north"} {
        set y [expr {[$core yMax] - ($row + 1) * $row_height}]
      } else {
        set y [expr {[$core yMin] + $row * $row_height}]
      }
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus LOCKED
      lappend placed $inst
      incr index
    }
  }
  return $placed
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Every stage ends on this, and fails on a gap in the constraints or a cell
# without its supplies. Before the chains are stitched, open scan inputs (SI)
# are the only endpoints allowed to stay unconstrained.
proc stage_checks {stage {open_scan_inputs 0}} {
  set report $::build/$stage.check_setup.txt
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set problems {}
  foreach block [regexp -all -inline {Warning:[^\n]*\n(?:[ \t]+[^\n]*\n?)*} $text] {
    set lines [split [string trim $block] \n]
    set pins [lmap line [lrange $lines 1 end] { string trim $line }]
    if {$open_scan_inputs && [string match *unconstrained* [lindex $lines 0]]} {
      set pins [lsearch -all -inline -not -glob $pins */SI]
      if {![llength $pins]} {
        continue
      }
    }
    lappend problems [lindex $lines 0]
  }
  set unsupplied 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unsupplied
      }
    }
  }
  if {$unsupplied} {
    lappend problems "$unsupplied supply pins unconnected"
  }
  if {[llength $problems]} {
    puts $text
    error "$stage: [join $problems {; }]"
  }
}
