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

# The top's ECO runs ahead of its final stage too. On run top-f2, without
# the banks' views and with the HB cells free, it strung HB cells along the
# banks' read buses and setup at SS fell from -146.1 to -462.8 ps (run
# top-e1). With the views and the HB cells barred (run top-e2) it met hold
# at FF (-76.4 to +1.0 ps) and kept setup (-143.4 ps); it undid its third
# round, whose slew repair lost 230 ps of setup.
slice-eco slice-final:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk -f $(TOOLS_DIR)/eco.mk $(patsubst slice-%,%,$@) DESIGN=strand_slice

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

# Each ECO keeps the thread count of the run that was judged (the top's,
# run top-e2, had three), since its results repeat only at a fixed count.
ECO_THREADS_strand_bank  := $(THREADS)
ECO_THREADS_strand_slice := 3

# The top times its banks by their views. Without them (run top-e1) the
# repair saw no bank path, and its slew repair strung HB delay cells along
# the banks' read buses.
ECO_VIEWS_strand_slice_slow := build/strand_bank/views/strand_bank_slow.lib
ECO_VIEWS_strand_slice_fast := build/strand_bank/views/strand_bank_fast.lib

# Rounds of the top's repair, and the router's iterations in each
ECO_ROUNDS           ?= 3
ECO_ROUTE_ITERATIONS ?= 20

# Hold slack that the top's repair aims for at FF, in ps. Sign-off read
# -0.014 ps (run top-so4) and -0.24 ps (run top-so5) on ends that the
# repair's own extraction read at +0.3 ps and +4.0 ps, so the repair keeps
# 8 ps in hand.
ECO_HOLD_MARGIN ?= 8

eco: $(BUILD)/5_eco.def

$(BUILD)/5_eco.def: $(BUILD)/5_route.def $(ECO_FILES) $(SDC)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	ECO_IN=$(ORFS_RESULTS)/5_3_fillcell.odb ECO_OUT=$(ORFS_RESULTS)/5_route.odb ECO_DEF=$@ \
	ECO_WORK=$(ECO_WORK) REPORTS_DIR=$(ORFS_REPORTS) PLATFORM_DIR=$(PLATFORM) \
	ECO_SLOW_LIBS="$(call corner_libs,slow) $(ECO_VIEWS_$(DESIGN)_slow)" \
	ECO_FAST_LIBS="$(call corner_libs,fast) $(ECO_VIEWS_$(DESIGN)_fast)" \
	BANK_FLOW=flow/$(DESIGN) BANK_SDC=$(SDC) DESIGN_FLOW=flow/$(DESIGN) TOP_SDC=$(SDC) \
	DONT_USE_CELLS="$(ECO_DONT_USE)" ECO_ROUNDS=$(ECO_ROUNDS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	timeout 5400 laypnr -exit -no_init -threads $(ECO_THREADS_$(DESIGN)) $(ECO_SCRIPT_$(DESIGN)) \
	  > $(ECO_WORK)/eco.log 2>&1 || { tail -20 $(ECO_WORK)/eco.log; exit 1; }
	cp $(ORFS_REPORTS)/5_4_eco_* $(BUILD)/
	grep -h "^Routed\|^Repaired\|^Hold\|^Vt recovery" $(ECO_WORK)/eco.log
	cat $(BUILD)/5_4_eco_summary.txt

$(BUILD)/final.def: $(BUILD)/5_eco.def
