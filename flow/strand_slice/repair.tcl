# ============================================================================
# repair.tcl : setup repair after global placement
# ============================================================================

# This step of the flow does not bar the platform's weak cells by itself,
# and the repair would use them on long wires.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] place_estimates.tcl]

# The clock is still ideal here, and hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
