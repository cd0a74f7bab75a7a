# ============================================================================
# route_prepare.tcl : budgets and delay cells before global routing
# ============================================================================

source $::env(DESIGN_DIR)/clock_budgets.tcl
source $::env(DESIGN_DIR)/clock_hold_cells.tcl

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# The platform takes a quarter of every layer's capacity, but over the
# banks only M6 and M7 are free and the buses to the east column need them.
# With a quarter off, the first global route overflowed by 86,000 gcell
# edges over the east banks beside the channel (run top-g2), and with 5%
# off M6 and M7 by 18,800 (run top-g3), most in the channel's east half.
# M6 and M7 carry only the grid's straps, and the channel's lower layers
# keep a smaller margin too.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.02

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------

# Clock nets are kept on M5 to M7, and the router reaches the pins below
# from there. The trees below the taps are built on M5's resistance, but
# the router took their nets down to M2 and M3, and the routed registers
# came about 100 ps later than the tree's estimate (run top-f1).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# H-tree routes
# ----------------------------------------------------------------------------

# The H-tree's layers and lengths are passed to the router by
# HTREE_ROUTE_HOOK where one is set. Without them the bank taps came 25.4 ps
# apart on the routed layout against 3.1 ps on the tree's estimate (run
# top-f3).
if {[info exists ::env(HTREE_ROUTE_HOOK)] && $::env(HTREE_ROUTE_HOOK) ne ""} {
  source $::env(HTREE_ROUTE_HOOK)
}
