# ============================================================================
# clock_repair.tcl : budgets after the tree, timing repair
# ============================================================================

source $::env(DESIGN_DIR)/clock_budgets.tcl
source $::env(DESIGN_DIR)/clock_hold_cells.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
source $::env(DESIGN_DIR)/summary.tcl
