# ============================================================================
# route_report.tcl : figures after global routing
# ============================================================================

estimate_parasitics -global_routing
set stage 5_1_grt
source $::env(DESIGN_DIR)/summary.tcl
