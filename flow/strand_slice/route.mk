# ============================================================================
# route.mk : routing and finishing settings of the slice top level
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_report.tcl

# The flow's own drop analysis stops on M8 and M9, which have no
# resistance in the platform. Sign-off runs the drop analysis.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Final figures at both corners
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/finish_report.tcl
