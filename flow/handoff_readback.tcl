# Reads one level's hand-off views back as chip integration would, in a session
# of one corner and one mode: the kit's and the tile's LEF and Liberty, the
# level's netlist linked on them, its SPEF of the corner and its SDC of the
# mode. The session fails when the netlist does not link, when a net of the
# netlist has no parasitics in the SPEF, or when the SDC names an object that
# does not exist (checked on the log by the make rule). For the row, the row's
# own LEF abstract and Liberty view of the corner are read after the link, and
# the view must hold the cell noc_row with timing arcs. The worst slacks are
# written for the record; they are not judged here.
set corner $::env(FLOW_CORNER)
set level $::env(FLOW_LEVEL)
set mode $::env(FLOW_MODE)
set views $::env(FLOW_HANDOFF)
set out $::env(FLOW_OUT)
source flow/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $views/noc_tile.lef
foreach lib $kit_libs($corner) {
  read_liberty $lib
}
if {$level eq "row"} {
  read_liberty $views/noc_tile_$corner.lib
}

read_verilog $views/noc_$level.v
link_design noc_$level
read_spef $views/noc_${level}_$corner.spef
read_sdc $views/noc_$level.$mode.sdc

set lines {}
lappend lines "level $level, corner $corner, mode $mode"
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated]} {
  error "readback: report_parasitic_annotation not understood:\n$annotation"
}
# An output left open (an adder's unused carry or sum) or an input port that
# drives nothing (an AHB bit that the registers ignore) has no net, or a net
# without loads, and so no parasitics; every driver of a net with a load must
# have them.
set open_outputs 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    set pins [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pins] != 1} {
    error "readback: unannotated driver $name not found"
  }
  set nets [get_nets -quiet -of_objects $pins]
  if {[llength $nets] == 0 || $nets eq "NULL"
      || [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
         + [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]] == 0} {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
if {$open_outputs + [llength $missing] != $unannotated} {
  error "readback: $unannotated unannotated drivers reported, [expr {$open_outputs + [llength $missing]}] read"
}
set unannotated [llength $missing]
lappend lines "drivers without parasitics: $unannotated on nets, $open_outputs open outputs"
lappend lines [format "worst setup slack %.1f ps, worst hold slack %.1f ps (not judged here)" \
  [worst_slack -max] [worst_slack -min]]

if {$level eq "row"} {
  read_lef $views/noc_row.lef
  read_liberty $views/noc_row_$corner.lib
  set cells [get_lib_cells noc_row_$corner/noc_row]
  if {[llength $cells] != 1} {
    error "readback: noc_row_$corner.lib holds no cell noc_row"
  }
  set arcs [llength [get_timing_edges -of_objects $cells]]
  lappend lines "row timing view: cell noc_row with $arcs timing arc sets"
  if {$arcs == 0} {
    error "readback: the row's timing view has no timing arcs"
  }
}

set report [open $out w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$unannotated > 0} {
  puts $annotation
  error "readback: $unannotated drivers of noc_$level have no parasitics in noc_${level}_$corner.spef"
}
