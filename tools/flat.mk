# ============================================================================
# flat.mk : flat timing of the bank and the slice in laypnr
# ============================================================================

.PHONY: flat-timing flat-timing-bank flat-timing-selftest

FLAT_OUT       := build/flat
FLAT_BANK_BASE := build/strand_bank/orfs/results/asap7/strand_bank/base
FLAT_TOP_BASE  := build/strand_slice/orfs/results/asap7/strand_slice/base
FLAT_BANK_SPEF := $(FLAT_BANK_BASE)/6_final.spef
FLAT_TOP_SPEF  := $(FLAT_TOP_BASE)/6_final.spef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no Liberty view, so they are left out.
flat_netlist = mkdir -p $(FLAT_OUT) && \
  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(1) $(2) \
    > $(FLAT_OUT)/$(3)_netlist.tcl && \
  timeout 300 laypnr -exit $(FLAT_OUT)/$(3)_netlist.tcl > $(FLAT_OUT)/$(3)_netlist.log 2>&1 \
  || { tail -5 $(FLAT_OUT)/$(3)_netlist.log; exit 1; }

$(FLAT_OUT)/strand_bank.v: $(FLAT_BANK_BASE)/6_final.odb
	$(call flat_netlist,$<,$@,strand_bank)

$(FLAT_OUT)/strand_slice.v: $(FLAT_TOP_BASE)/6_final.odb
	$(call flat_netlist,$<,$@,strand_slice)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One corner per session: $(1) run folder, $(2) corner, $(3) SDC, then the
# design's own variables. The summary is printed whether the run passes or
# not, and the exit of laypnr is the result.
flat_session = rm -rf $(1) && mkdir -p $(1) && \
  FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(1) $(4) \
  timeout 1800 laypnr -exit flow/flat_timing.tcl > $(1)/run.log 2>&1; \
  status=$$?; \
  if [ -s $(1)/summary.txt ]; then cat $(1)/summary.txt; else tail -5 $(1)/run.log; fi; \
  [ $$status -eq 0 ]

flat_bank = FLAT_DESIGN=strand_bank FLAT_NETLIST=$(FLAT_OUT)/strand_bank.v FLAT_SPEF=$(FLAT_BANK_SPEF)
flat_top  = FLAT_DESIGN=strand_slice FLAT_NETLIST=$(FLAT_OUT)/strand_slice.v FLAT_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BANK_NETLIST=$(FLAT_OUT)/strand_bank.v FLAT_BANK_SPEF=$(FLAT_BANK_SPEF)

# ----------------------------------------------------------------------------
# Bank alone and slice
# ----------------------------------------------------------------------------

flat-timing-bank: $(FLAT_OUT)/strand_bank.v
	@failed=0; \
	for corner in SS FF; do \
	  ( $(call flat_session,$(FLAT_OUT)/strand_bank.func.$$corner,$$corner,constraints/strand_bank.func.sdc,$(flat_bank)) ) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "flat-timing-bank: $$failed of 2 sessions fail"; [ $$failed -eq 0 ]

flat-timing: $(FLAT_OUT)/strand_slice.v $(FLAT_OUT)/strand_bank.v
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	  ( $(call flat_session,$(FLAT_OUT)/strand_slice.$$mode.$$corner,$$corner,constraints/strand_slice.$$mode.sdc,$(flat_top)) ) \
	    || failed=$$((failed + 1)); \
	done; done; \
	echo "flat-timing: $$failed of 4 sessions fail"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The bank at SS passes with its own SDC. A 600 ps clock must fail setup.
# A constraint on a missing port, a missing SPEF and a SPEF short of one
# net must each stop the run. The slice at SS must fail its bank tap
# figure under a limit of 0 ps, and a limit above 15 ps must stop the run.
FLAT_SELF := $(FLAT_OUT)/selftest

flat-timing-selftest: $(FLAT_OUT)/strand_bank.v $(FLAT_OUT)/strand_slice.v
	mkdir -p $(FLAT_SELF)
	sed 's/-period 889/-period 600/' constraints/strand_bank.func.sdc > $(FLAT_SELF)/tight.sdc
	grep -q -- '-period 600' $(FLAT_SELF)/tight.sdc
	! ( $(call flat_session,$(FLAT_SELF)/tight,SS,$(FLAT_SELF)/tight.sdc,$(flat_bank)) )
	grep -q '^setup_wns_ps .* FAIL' $(FLAT_SELF)/tight/summary.txt
	{ cat constraints/strand_bank.func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > $(FLAT_SELF)/unmatched.sdc
	! ( $(call flat_session,$(FLAT_SELF)/unmatched,SS,$(FLAT_SELF)/unmatched.sdc,$(flat_bank)) )
	grep -q 'does not read cleanly' $(FLAT_SELF)/unmatched/run.log
	! ( $(call flat_session,$(FLAT_SELF)/no_spef,SS,constraints/strand_bank.func.sdc,\
	  FLAT_DESIGN=strand_bank FLAT_NETLIST=$(FLAT_OUT)/strand_bank.v FLAT_SPEF=$(FLAT_SELF)/missing.spef) )
	grep -q 'missing.spef' $(FLAT_SELF)/no_spef/run.log
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(FLAT_BANK_SPEF) > $(FLAT_SELF)/short.spef
	! ( $(call flat_session,$(FLAT_SELF)/short_spef,SS,constraints/strand_bank.func.sdc,\
	  FLAT_DESIGN=strand_bank FLAT_NETLIST=$(FLAT_OUT)/strand_bank.v FLAT_SPEF=$(FLAT_SELF)/short.spef) )
	grep -q 'loaded nets without parasitics' $(FLAT_SELF)/short_spef/run.log
	! ( $(call flat_session,$(FLAT_SELF)/taps,SS,constraints/strand_slice.func.sdc,$(flat_top) FLAT_TAP_SPREAD_MAX_PS=0) )
	grep -q '^bank_tap_spread_ps .* at most 0 .* FAIL' $(FLAT_SELF)/taps/summary.txt
	grep '^spread' $(FLAT_SELF)/taps/bank_taps.rpt
	! ( $(call flat_session,$(FLAT_SELF)/wide_taps,SS,constraints/strand_slice.func.sdc,$(flat_top) FLAT_TAP_SPREAD_MAX_PS=20) )
	grep -q 'wider than 15.0 ps' $(FLAT_SELF)/wide_taps/run.log
	@echo "flat-timing-selftest: 6 bad inputs rejected"
