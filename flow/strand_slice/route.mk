# ============================================================================
# route.mk : routing and finishing settings of the slice top level
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_report.tcl

# The flow's drop analysis is switched off because it stops on M8 and M9,
# which have no resistance in the platform. Sign-off runs it instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Final figures at both corners
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/finish_report.tcl

# The bank GDS is merged in, and the SRAM model cells stay empty.
export ADDITIONAL_GDS  = $(dir $(DESIGN_CONFIG))../../build/strand_bank/final.gds
export GDS_ALLOW_EMPTY = fake.*

# Repair on the global routes is skipped. It added 15,000 buffers on long
# wires and 23,000 hold buffers and took the overflow from 177 gcell edges
# to 360,000 (run top-g6). Setup, hold and slew left on the routes are
# mended by an ECO on the routed layout, and the few gcell edges over
# capacity are left to the detailed router.
export SKIP_INCREMENTAL_REPAIR      = 1
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 20
