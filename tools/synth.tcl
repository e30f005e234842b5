# ARGUMENTS
# TOP OUT SDC, then any of param:NAME=VALUE, blackbox:MODULE and lib:FILE
lassign $argv top out sdc
set params {}
set boxes {}
set extra_libs {}
foreach word [lrange $argv 3 end] {
  lassign [split $word :] kind value
  switch $kind {
    param    { lappend params -parameter $value }
    blackbox { lappend boxes -blackbox $value }
    lib      { lappend extra_libs $value }
    default  { error "unknown word $word" }
  }
}
file mkdir $out
source flow/kit.tcl

# LIBRARIES
set_thread_count 4
read_liberty {*}$kit_libs(SS) {*}$extra_libs
read_lef $kit_tech_lef {*}$kit_cell_lefs
set_dont_use $kit_synthesis_dont_use

# REGISTER RULES
# Registers keep their names and polarity, so that the equivalence check and
# the scan swap find every RTL flop as it is written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
read_rtl -top $top {*}$params {*}$boxes [lsort [glob rtl/*.v]]
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_self_check > $out/synth_check.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
