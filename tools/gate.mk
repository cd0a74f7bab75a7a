# ============================================================================
# gate.mk : placed design held to constraints, macros and supplies
# ============================================================================
# Included after tools.mk, whose partition variables it uses.

GATE_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*)) $(MACRO_LIBS)

.PHONY: gate

gate: $(BUILD)/place_gate.log

# The layout tool only warns on a constraint that matches nothing and on an
# unconstrained endpoint, so its messages are searched for them.
$(BUILD)/place_gate.log: $(BUILD)/3_place.def flow/place_gate.tcl $(SDC)
	GATE_DB=$(ORFS_RESULTS)/3_place.odb GATE_SDC=$(SDC) GATE_LIBS="$(GATE_LIBS)" \
	timeout 300 laypnr -exit -no_init flow/place_gate.tcl > $@.run 2>&1 \
	  || { grep -v "^read" $@.run | tail -20; exit 1; }
	! grep -E "STA-0366|STA-0471|not found|does nothing|unconstrained endpoints|no clock|combinational loop" $@.run
	grep -E "^macros:|PSM-0040" $@.run
	mv $@.run $@

bank-gate:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk -f $(TOOLS_DIR)/gate.mk gate DESIGN=strand_bank
