# ============================================================================
# scan_swap.tcl : scan flops in place of the top's own flops
# ============================================================================

# No scan insertion command is available at this step, so each DFFHQN is
# rebuilt as the SDFH of the same drive and flavour under the same name. SI
# stays open until the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    lappend unswapped "[$inst getName] ($master_name)"
  }
}

if {[llength $unswapped]} {
  error "scan_swap: no scan twin for [llength $unswapped] registers, first [lrange $unswapped 0 4]"
}
puts "scan_swap: $swapped flops now scan flops"
