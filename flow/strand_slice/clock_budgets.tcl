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

# Hold on port-to-port paths is left to sign-off, whose constraints keep
# the check in both modes and at every corner. Setup stays timed here. The
# link's feed-throughs (in_link to in_crd_req and in_crd_fill, out_crd_link
# to out_valid) have both port delays counted from one register's clock
# pin. The flow derates that pin's latency early at one end and late at the
# other, with no common-path credit between ports, so each check loses
# about 81 ps at SS (612.2 against 531.2 ps in the flat timing of run
# top-s4b). Hold repair padded these paths with buffers that sign-off, which
# gives the credit, did not need, and their setup failed by 28.4 ps (run
# top-so4).
set_false_path -hold -from [all_inputs] -to [all_outputs]
