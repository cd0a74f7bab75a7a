# ============================================================================
# place_estimates.tcl : wire estimates and hold before the tree
# ============================================================================

# The long nets of the top run over the banks, where only M6 and M7 are
# free, so signal wires are estimated on those two layers. With the
# platform's average of the lower layers the repairs spaced repeaters for
# wires three times as resistive, and the first global route overflowed by
# 22,000 gcell edges in the channel (run top-g5). On M6 and M7 it closed
# with 177 edges one track over, all of them with free tracks beside them.
set_wire_rc -signal -layers {M6 M7}

# Hold is judged once the tree is built. Before it, the repair would pad
# paths whose clocks the tree has yet to balance, so the placement stages
# leave hold out.
set_false_path -hold -from [all_clocks] -to [all_clocks]
