# ============================================================================
# bank_eco.mk : delay cells and Vt recovery on the routed bank
# ============================================================================
# Included after tools.mk, whose partition variables it uses.

.PHONY: eco

# The bank's last stages run with this file too, so that finishing starts
# from the database that the ECO wrote.
bank-eco bank-final bank-views:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk -f $(TOOLS_DIR)/bank_eco.mk $(patsubst bank-%,%,$@) DESIGN=strand_bank

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The script reads the router's database with its fillers and writes the
# one that the flow's finishing step reads, so that a new run of the script
# always starts from the router's result. It times both corners with the
# same libraries as the views and sign-off.
ECO_FILES := $(wildcard flow/$(DESIGN)/finish_eco*)
ECO_WORK  := $(BUILD)/eco

eco: $(BUILD)/5_eco.def

$(BUILD)/5_eco.def: $(BUILD)/5_route.def $(ECO_FILES) $(SDC)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	ECO_IN=$(ORFS_RESULTS)/5_3_fillcell.odb ECO_OUT=$(ORFS_RESULTS)/5_route.odb ECO_DEF=$@ \
	ECO_WORK=$(ECO_WORK) REPORTS_DIR=$(ORFS_REPORTS) PLATFORM_DIR=$(PLATFORM) \
	ECO_SLOW_LIBS="$(call corner_libs,slow)" ECO_FAST_LIBS="$(call corner_libs,fast)" \
	BANK_FLOW=flow/$(DESIGN) BANK_SDC=$(SDC) \
	timeout 1800 laypnr -exit -no_init -threads $(THREADS) flow/$(DESIGN)/finish_eco.tcl \
	  > $(ECO_WORK)/eco.log 2>&1 || { tail -20 $(ECO_WORK)/eco.log; exit 1; }
	cp $(ORFS_REPORTS)/5_4_eco_* $(BUILD)/
	grep -h "^Routed\|^Hold\|^Vt recovery" $(ECO_WORK)/eco.log
	cat $(BUILD)/5_4_eco_summary.txt

$(BUILD)/final.def: $(BUILD)/5_eco.def
