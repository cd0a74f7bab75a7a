# ============================================================================
# route_prepare.tcl : budgets and delay cells before global routing
# ============================================================================

source $::env(DESIGN_DIR)/clock_budgets.tcl
source $::env(DESIGN_DIR)/clock_hold_cells.tcl
