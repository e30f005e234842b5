source flow/kit.tcl

# PLACED DESIGN
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
set_thread_count $threads
foreach lib $kit_libs(SS) {
  read_liberty $lib
}
if {![file exists $::env(SPEF_DESIGN)]} {
  error "placed_spef: no design $::env(SPEF_DESIGN)"
}
read_db $::env(SPEF_DESIGN)
source $kit_rc_script

# ESTIMATE
# The wires are estimated from the cell positions with the kit's average
# layer, so the file stands in for extraction only until the level is routed.
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  error "placed_spef: nothing written to $::env(SPEF_OUT)"
}

# A database after the clock tree has no netlist of its own beside it.
if {[info exists ::env(SPEF_NETLIST)]} {
  write_verilog $::env(SPEF_NETLIST)
}
