# ============================================================================
# clock_repair.tcl : budgets after the tree, timing repair
# ============================================================================

source $::env(DESIGN_DIR)/clock_budgets.tcl
source $::env(DESIGN_DIR)/clock_hold_cells.tcl

# Tap alignment trial
# Runs only when CLOCK_ALIGN_WINDOW_PS is set, and the flow leaves it unset.
if {[info exists ::env(CLOCK_ALIGN_WINDOW_PS)] && $::env(CLOCK_ALIGN_WINDOW_PS) ne ""} {
  estimate_parasitics -placement
  source $::env(DESIGN_DIR)/clock_align.tcl
}

# Repair
# The repair may move or replace the gate of out_valid, which goes beside
# its output buffer again before legalization.
source $::env(DESIGN_DIR)/egress_fence.tcl
estimate_parasitics -placement
repair_timing_helper
place_feedthrough_gates
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
source $::env(DESIGN_DIR)/summary.tcl
