# ============================================================================
# route_report.tcl : repair on the global routes, then figures
# ============================================================================

estimate_parasitics -global_routing

# Setup repair on the global routes. In the old floorplan it added 15,000
# buffers in the channel and the overflow grew from 177 gcell edges to
# 360,000 (run top-g6), so the flow skipped it. The spine has sites and
# tracks for the buses' repeaters, and the placement's repair, judged on
# estimates, left the write bus driven through 40 to 70 fF by x1 to x3
# cells, 1151 ps from clock to pin (run top-sp5). Hold waits for the routed
# ECO, which times the bank views.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# A trial balances the clock here, on the global routes, when
# CLOCK_BALANCE_WINDOW_PS is given (clock_balance.tcl). The new buffers
# and the cells that legalization moves are routed again. The flow leaves
# it out: with a window of 80 ps it cost 86 ps of setup (run top-s3b).
if {[info exists ::env(CLOCK_BALANCE_WINDOW_PS)] && $::env(CLOCK_BALANCE_WINDOW_PS) ne ""} {
  global_route -start_incremental
  set balance_estimate -global_routing
  source $::env(DESIGN_DIR)/clock_balance.tcl
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
  estimate_parasitics -global_routing
}

set stage 5_1_grt
source $::env(DESIGN_DIR)/summary.tcl
