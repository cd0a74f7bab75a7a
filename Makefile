# ============================================================================
# Makefile : build, test and sign-off of the STRAND-LLC slice
# ============================================================================

.DEFAULT_GOAL := help

SIGNOFF_JOBS ?= 4
CI_OUT       := build/ci

.PHONY: help test test-function test-function-slice test-function-bank test-flow \
        test-early test-early-bank test-early-slice test-floorplan

help:
	@echo "make test       function checks, bank flow to global placement, equivalence, early sign-off"
	@echo "make model      protocol and pipeline models (outside CI)"
	@echo "make bank-synth bank-floorplan bank-place bank-eq bank-picture"
	@echo "make slice-synth slice-floorplan slice-place slice-picture"

# ----------------------------------------------------------------------------
# Tests run by CI
# ----------------------------------------------------------------------------

test: test-function test-flow test-early test-floorplan

# Bench, mutants and the design description at both levels. The bank is
# tested where it stands in the slice.
test-function: test-function-slice test-function-bank

test-function-slice test-function-bank: test-function-%:
	signoff run signoff/strand_$*.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_JOBS) --out $(CI_OUT)/strand_$*.function

# The bank through placement, held to its constraints, macros and supplies,
# and the placed netlist against the RTL
test-flow:
	$(MAKE) bank-place
	$(MAKE) bank-gate
	$(MAKE) bank-eq

# Constraints and taps of each level before routing
test-early: test-early-bank test-early-slice

test-early-bank: test-flow
	signoff run signoff/strand_bank.toml --early build/strand_bank/3_place.def \
	  -j $(SIGNOFF_JOBS) --out $(CI_OUT)/strand_bank.early

test-early-slice:
	$(MAKE) slice-synth
	signoff run signoff/strand_slice.toml --early build/strand_slice/synth.v \
	  -j $(SIGNOFF_JOBS) --out $(CI_OUT)/strand_slice.early

# Floorplan and scan targets, on the check's own good and bad cases
test-floorplan:
	python3 scripts/check_floorplan.py $(call floorplan_case,good)
	! python3 scripts/check_floorplan.py $(call floorplan_case,bad)

floorplan_case = --def tests/cases/floorplan_$(1)/placed.def \
  --targets tests/cases/floorplan_$(1)/targets.toml \
  --config tests/cases/floorplan_$(1)/config.mk \
  --bank-config tests/cases/floorplan_$(1)/bank_config.mk \
  --lef tests/cases/floorplan_$(1)/mini.lef \
  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

-include model/model.mk

# ----------------------------------------------------------------------------
# Synthesis, layout and equivalence rules
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/gate.mk
-include tools/checks.mk
-include tools/bank_eco.mk tools/flat.mk tools/targets.mk tools/scan_top.mk
