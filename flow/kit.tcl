# ASAP7 VIEWS
set kit_platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_platform/lib/NLDM
set kit_flavours {LVT RVT SLVT}

# Liberty by corner, every flavour, as the platform names them
set kit_lib_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach lib_corner {SS TT FF} {
  set kit_libs($lib_corner) {}
  foreach flavour $kit_flavours {
    foreach group $kit_lib_groups {
      lappend kit_libs($lib_corner) $kit_lib_dir/asap7sc7p5t_[format $group $flavour $lib_corner]
    }
  }
}

set kit_tech_lef $kit_platform/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set kit_rc_script $kit_platform/setRC.tcl
set kit_site asap7sc7p5t

# Synthesis maps to DFFHQN flops only, which the scan swap turns into SDFH.
# Flops without a scan twin, latches and the fractional-drive cells that the
# platform keeps out for pin access are never used. Synthesis also leaves
# scan flops and clock gates to the later steps and the RTL.
set kit_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
}
set kit_synthesis_dont_use [concat $kit_dont_use {SDF* ICG*}]
