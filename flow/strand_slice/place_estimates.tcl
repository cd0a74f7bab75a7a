# ============================================================================
# place_estimates.tcl : wire estimates and hold before the tree
# ============================================================================

# The long nets of the top run along the spine on its horizontal layers,
# M4 and M6, and reach the banks' pins on M5 and M7, so signal wires are
# estimated on those four. The platform's
# average of the lower layers is three times as resistive, and with it the
# repairs spaced repeaters so closely that global routing overflowed by
# 22,000 gcell edges (run top-g5).
set_wire_rc -signal -layers {M4 M5 M6 M7}

# Hold is judged once the tree is built. Before it, the repair would pad
# paths whose clocks the tree has yet to balance, so the placement stages
# leave hold out.
set_false_path -hold -from [all_clocks] -to [all_clocks]
