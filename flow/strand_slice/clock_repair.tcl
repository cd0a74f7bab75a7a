# ============================================================================
# clock_repair.tcl : budgets after the tree, timing repair
# ============================================================================

source $::env(DESIGN_DIR)/clock_budgets.tcl

estimate_parasitics -placement
source $::env(DESIGN_DIR)/clock_align.tcl
source $::env(DESIGN_DIR)/clock_hold_cells.tcl

# Setup only. Hold on the tree's estimate put delay cells into paths that
# the global routes then found critical, 200 ps of them on one path of the
# I/O way controller (run top-sp6); hold is repaired on the routed layout,
# with the banks' views.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
source $::env(DESIGN_DIR)/summary.tcl
