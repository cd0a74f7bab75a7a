# ============================================================================
# eq_netlist.tcl : placed netlist for the equivalence proof
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# The reference has no scan outputs, so the copy loses them too. Their nets
# stay as inner nets.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
