source flow/load.tcl

read_db $build/floorplan.odb
read_sdc constraints/noc_tile.func.sdc

source flow/tile_pin_order.tcl

# PLACEMENT ALONG EACH EDGE
# Pins are spread evenly over the edge, inside the core margin, and each is
# snapped to a track of its layer. noc_clk goes to the middle of the south edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc place_edge {edge bits layer start end fixed} {
  set count [llength $bits]
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach bit $bits {
    set along [expr {$start + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set edge_margin [expr {2 * $core_margin_x}]
set south_bits [port_bits $south_order]
set clock_index [lsearch -exact $south_bits noc_clk]
set south_low [lrange $south_bits 0 [expr {$clock_index - 1}]]
set south_high [lrange $south_bits [expr {$clock_index + 1}] end]
set middle [expr {$die_width / 2}]
set clock_gap 2.0

place_edge north [port_bits $north_order] $pin_layer_top $edge_margin [expr {$die_width - $edge_margin}] $die_height
place_edge south $south_low $pin_layer_top $edge_margin [expr {$middle - $clock_gap}] 0
place_pin -pin_name noc_clk -layer $pin_layer_top -location [list $middle 0] -force_to_die_boundary
place_edge south $south_high $pin_layer_top [expr {$middle + $clock_gap}] [expr {$die_width - $edge_margin}] 0
place_edge west [port_bits $west_order] $pin_layer_side $edge_margin [expr {$die_height - $edge_margin}] 0
place_edge east [port_bits $east_order] $pin_layer_side $edge_margin [expr {$die_height - $edge_margin}] $die_width

# EVERY PORT PLACED
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a place in the pin order: [lrange $missing 0 19]"
}
puts "PINS [llength [$block getBTerms]] placed"

stage_checks pins
write_db $build/pins.odb
