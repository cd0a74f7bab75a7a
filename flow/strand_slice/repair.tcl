# ============================================================================
# repair.tcl : setup repair after global placement
# ============================================================================

# This step of the flow does not bar the platform's weak cells by itself,
# and the repair would use them on long wires.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] egress_fence.tcl]
source [file join [file dirname [info script]] place_estimates.tcl]

# The soft blockages kept global placement out of the channels. The
# detailed placer treats them as hard and moved the repair's buffers out of
# the channels by up to 200 um, so they go before the repair.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# The clock is still ideal here, and hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# The repair's buffers inside the east column stay there.
fence_inside_cells

# The repair remapped the gate of out_valid and placed the new one beside
# the valid's register, 97 um north of the pins (run top-s5), so the gate
# goes beside its output buffer again.
place_feedthrough_gates
