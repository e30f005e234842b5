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
