# ============================================================================
# route_report.tcl : figures after global routing
# ============================================================================

estimate_parasitics -global_routing

# Clock balance trial
# Runs on the global routes only when CLOCK_BALANCE_WINDOW_PS is set, and
# reroutes the new buffers and the cells that legalization moves. The flow
# leaves it unset because a window of 80 ps cost 86 ps of setup (run
# top-s3b).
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

# Worst paths on the global routes
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_hold.rpt
