source flow/load.tcl

read_db $build/pdn.odb
read_sdc constraints/noc_tile.func.sdc

# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. D, CLK and QN
# keep their nets, SE joins scan_en and SI waits for the stitch. The kit has no
# scan twin for the other flops, which synthesis does not use.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($name)"
    }
    # swapMaster refuses a master with more pins, so the flop is made anew
    # under its own name and joined to the same nets.
    set inst_name [$inst getName]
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
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![string match SDFH* $name] && ![string match ICG* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
global_connect
puts "SCAN swapped $swapped flops to SDFH"

stage_checks scan 1
write_db $build/scan.odb
