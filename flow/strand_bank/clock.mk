# ============================================================================
# clock.mk : clock tree settings of the data bank partition
# ============================================================================

export PRE_CTS_TCL            = $(BANK_FLOW)/clock_prepare.tcl
export POST_CTS_TCL           = $(BANK_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The SDC is read again after the tree, when SDC_FILE is no longer set.
export BANK_SDC = $(SDC_FILE)

# Clock tree
export CTS_ARGS = -buf_list "BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" -max_skew 30

# Repair margins
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
