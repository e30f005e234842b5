# EXTRACTION AS SIGN-OFF READS IT
# Parasitics of a routed layout from its DEF, in a session of the open layout
# tool, with the platform's extraction rules and the via resistances of the
# platform's RC script. The router's own extraction splits a long wire into
# pieces of at most 50 ohm; this one keeps each straight piece of metal whole,
# as sign-off's extraction does, and the clock and link budgets rest on it
# (plan, section Parasitics). Inputs from the environment: EXTRACT_DEF,
# EXTRACT_LEFS (space-separated, technology first), EXTRACT_SPEF.
source flow/kit.tcl
foreach name {EXTRACT_DEF EXTRACT_LEFS EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract: $name is not set"
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance: the platform's RC script gives each cut layer's resistance in
# kohm a cut; the technology LEF gives none.
set channel [open $kit_rc_script]
set cuts 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts < 8} {
  error "extract: $kit_rc_script gave $cuts via resistances, 8 expected"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
