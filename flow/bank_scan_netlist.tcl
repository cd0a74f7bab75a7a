# ============================================================================
# bank_scan_netlist.tcl : placed bank netlist with its scan chains
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
