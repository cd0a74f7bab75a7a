# ============================================================================
# route.mk : routing and finishing settings of the data bank partition
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(BANK_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW)/route_gate.tcl

# Detailed routing starts only from a global route within this of setup.
export BANK_ROUTE_START_WNS = -20

# Final figures at both corners
export POST_FINAL_REPORT_TCL = $(BANK_FLOW)/finish_report.tcl
