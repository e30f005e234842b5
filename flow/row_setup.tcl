source flow/load.tcl

# TILE VIEWS
set tile_views build/noc_tile
read_lef $tile_views/noc_tile.lef
if {[file exists $tile_views/noc_tile_$corner.lib]} {
  read_liberty $tile_views/noc_tile_$corner.lib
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
