set level $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
if {$level eq "row"} {
  source flow/row_setup.tcl
} else {
  source flow/load.tcl
}
set design $build/final.odb
set parasitics $build/final.spef
set inputs [list $design $parasitics]
if {$level eq "row"} {
  lappend inputs $tile_views/noc_tile_$corner.lib
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "port slack: missing or empty input $path"
  }
}

# One corner a session, and the wires ahead of the constraints, so that the
# port budgets count from the register that sign-off picks.
read_db $design
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/noc_$level.func.sdc
set_propagated_clock [all_clocks]

# SLACK AT THE Y AND LOCAL PORTS
# Setup at SS and hold at FF, the worst path from each input and to each output.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set input_names {yp_in_* ym_in_* lcl_in_valid* lcl_in_head* lcl_in_tail* lcl_in_user* lcl_in_data* lcl_out_ready*}
set output_names {yp_out_* ym_out_* lcl_in_ready* lcl_out_valid* lcl_out_head* lcl_out_tail* lcl_out_mark* lcl_out_user* lcl_out_data*}
set lines {}
foreach direction {input output} names [list $input_names $output_names] {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach port [get_ports $names] {
    set path [find_timing_paths $option $port -path_delay $side]
    if {$path eq ""} {
      error "port slack: no $side path at [get_full_name $port]"
    }
    lappend lines [format "%s\t%s\t%.2f" $direction [get_full_name $port] [get_property $path slack]]
  }
}

# SLACK AT THE CONFIGURATION AND RESET INPUTS
# At the row these come from its own registers (the configuration pipeline and
# the slot resets), so they are read at each tile's pin, named as a row port
# would be: the tile's index after the name, before the bit.
set config_names {cfg_* noc_rst_n}
if {$level eq "tile"} {
  foreach port [get_ports $config_names] {
    set path [find_timing_paths -from $port -path_delay $side]
    if {$path eq ""} {
      error "port slack: no $side path at [get_full_name $port]"
    }
    lappend lines [format "input\t%s\t%.2f" [get_full_name $port] [get_property $path slack]]
  }
} else {
  foreach tile [tiles] {
    set index [string index [$tile getName] end]
    foreach name $config_names {
      foreach pin [get_pins [$tile getName]/$name] {
        set path [find_timing_paths -to $pin -path_delay $side]
        if {$path eq ""} {
          error "port slack: no $side path at [get_full_name $pin]"
        }
        set port [file tail [get_full_name $pin]]
        regexp {^([^\[]+)(\[\d+\])?$} $port -> base bit
        lappend lines [format "input\t%s_%s%s\t%.2f" $base $index $bit [get_property $path slack]]
      }
    }
  }
}
if {[llength $lines] < 800} {
  error "port slack: only [llength $lines] ports timed"
}
set channel [open $::env(PORT_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "port slack: [llength $lines] ports of noc_$level at $corner"
