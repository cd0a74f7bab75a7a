# ============================================================================
# clock_budgets.tcl : port budgets on the built tree, scan_en free
# ============================================================================

# The port budgets count from the mean arrival at the registers, which
# moves with each stage. The SDC is read again so that its reference
# register is the one nearest the mean now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The flow times shift paths too, so that they get hold repair. Sign-off
# holds scan_en per mode, and its setup is judged on the 10 ns shift clock,
# so the flow leaves setup from it out.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
