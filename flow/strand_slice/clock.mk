# ============================================================================
# clock.mk : clock tree settings of the slice top level
# ============================================================================

export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The SDC is read again after the tree, when SDC_FILE is no longer set.
export TOP_SDC = $(SDC_FILE)

# Tree buffers below the taps
export TOP_TREE_BUFFERS = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Repair margins
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
