# ============================================================================
# dont_use.tcl : the platform's barred cells for early repairs
# ============================================================================

# The floorplan step of the flow repairs timing without barring the
# platform's weak cells, and it would size cells down to them.
set_dont_use $::env(DONT_USE_CELLS)
