# ============================================================================
# clock_repair.tcl : budgets after the tree, timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Budgets after the tree
# ----------------------------------------------------------------------------

source $::env(BANK_FLOW)/clock_budgets.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(BANK_FLOW)/clock_hold_cells.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
source $::env(BANK_FLOW)/summary.tcl
