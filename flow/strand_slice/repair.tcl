# ============================================================================
# repair.tcl : setup repair after global placement
# ============================================================================

# The clock is still ideal here, and hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
