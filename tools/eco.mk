# ============================================================================
# eco.mk : scripted ECO stages on the routed databases
# ============================================================================
# Included after tools.mk, whose partition variables it uses.
#
# Bank: hold delay cells, threshold raises and Vt recovery
# (flow/strand_bank/finish_eco.tcl). Top: setup, hold, slew and capacitance
# repair with repair_routed_timing (top_eco.tcl).

.PHONY: eco

# The last stages run with this file too, so that finishing starts from the
# database that the ECO wrote.
bank-eco bank-final bank-views:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk -f $(TOOLS_DIR)/eco.mk $(patsubst bank-%,%,$@) DESIGN=strand_bank

# The top's ECO is a trial and stays out of its final stage: on run top-f2
# it mended hold (-76.5 to -12.9 ps at FF) and slew (650 to 116 pins), but
# its slew repair strung the HB delay cells, which the flow frees for hold,
# along the long buses, and setup at SS fell from -146.1 to -462.8 ps
# (run top-e1). make slice-eco writes its database as the top's 5_route.odb.
slice-eco:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk -f $(TOOLS_DIR)/eco.mk eco DESIGN=strand_slice

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The script reads the router's database with its fillers and writes the
# one that the flow's finishing step reads, so that a new run of the script
# always starts from the router's result. It times both corners with the
# same libraries as the views and sign-off.
ECO_SCRIPT_strand_bank  := flow/strand_bank/finish_eco.tcl
ECO_SCRIPT_strand_slice := $(TOOLS_DIR)/top_eco.tcl
ECO_FILES := $(ECO_SCRIPT_$(DESIGN)) $(wildcard flow/$(DESIGN)/finish_eco*)
ECO_WORK  := $(BUILD)/eco

# The platform's barred cells, as the flow bars them
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# The bank's ECO keeps the thread count of its signed-off run; the top's
# routes with as many as detailed routing.
ECO_THREADS_strand_bank  := $(THREADS)
ECO_THREADS_strand_slice := $(ROUTE_THREADS)

# Rounds of the top's repair, and the router's iterations in each
ECO_ROUNDS           ?= 3
ECO_ROUTE_ITERATIONS ?= 20

eco: $(BUILD)/5_eco.def

$(BUILD)/5_eco.def: $(BUILD)/5_route.def $(ECO_FILES) $(SDC)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	ECO_IN=$(ORFS_RESULTS)/5_3_fillcell.odb ECO_OUT=$(ORFS_RESULTS)/5_route.odb ECO_DEF=$@ \
	ECO_WORK=$(ECO_WORK) REPORTS_DIR=$(ORFS_REPORTS) PLATFORM_DIR=$(PLATFORM) \
	ECO_SLOW_LIBS="$(call corner_libs,slow)" ECO_FAST_LIBS="$(call corner_libs,fast)" \
	BANK_FLOW=flow/$(DESIGN) BANK_SDC=$(SDC) DESIGN_FLOW=flow/$(DESIGN) TOP_SDC=$(SDC) \
	DONT_USE_CELLS="$(ECO_DONT_USE)" ECO_ROUNDS=$(ECO_ROUNDS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	timeout 5400 laypnr -exit -no_init -threads $(ECO_THREADS_$(DESIGN)) $(ECO_SCRIPT_$(DESIGN)) \
	  > $(ECO_WORK)/eco.log 2>&1 || { tail -20 $(ECO_WORK)/eco.log; exit 1; }
	cp $(ORFS_REPORTS)/5_4_eco_* $(BUILD)/
	grep -h "^Routed\|^Repaired\|^Hold\|^Vt recovery" $(ECO_WORK)/eco.log
	cat $(BUILD)/5_4_eco_summary.txt

$(BUILD)/final.def: $(BUILD)/5_eco.def
