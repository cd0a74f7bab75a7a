# ============================================================================
# place_hold.tcl : hold left out of the placement stages
# ============================================================================

# Hold is judged once the tree is built. Before it, the repair would pad
# paths whose clocks the tree has yet to balance, so the placement stages
# leave hold out.
set_false_path -hold -from [all_clocks] -to [all_clocks]
