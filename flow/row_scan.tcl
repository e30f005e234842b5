source flow/row_setup.tcl

read_db $build/pdn.odb
read_sdc constraints/noc_row.func.sdc
stage_hook row_scan

# SCAN SWAP
# The row's own DFFHQN flops become the SDFH of the same drive and threshold, as in
# the tile. D, CLK and QN keep their nets, SE joins scan_en and SI waits for the
# stitch. The swap makes each flop anew, which drops its fence, so the new flop is
# put back into the region of the old one.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set refenced 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    set inst_name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
      $region addInst $inst
      incr refenced
    }
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
global_connect
puts "SCAN swapped $swapped flops to SDFH, $refenced of them back into their fences"

# FENCES KEPT
set fenced 0
foreach region [$block getRegions] {
  incr fenced [llength [$region getRegionInsts]]
}
puts "SCAN cells in fences after the swap: $fenced"

write_db $build/scan.odb
