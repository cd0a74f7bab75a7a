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
	@echo "make signoff    every level to GDS, the sign-off command and the own checks (outside CI)"
	@echo "make handoff    GDS, LEF, Liberty, netlists, SPEF, SDC and manifest into build/handoff"

# ----------------------------------------------------------------------------
# Tests run by CI
# ----------------------------------------------------------------------------

test: test-function test-flow test-early test-floorplan test-targets test-views test-ir

# Bench, mutants and the design description at both levels. The bank is
# tested where it stands in the slice.
test-function: test-function-slice test-function-bank

test-function-slice test-function-bank: test-function-%:
	signoff run signoff/strand_$*.toml --only lock,design,bench,coverage,mutants \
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

# Floorplan and scan targets, on the check's own good and bad cases and on
# the placed bank. Each bad case must fail on every fault that was put into
# it, and an input that cannot be read must stop the check.
floorplan_faults_top  = "bank u_bank_3" "sram" "keep-out" "halo" "pin sides" "pin layers" \
  "bank routing layer" "signal layers" "chain 5"
floorplan_faults_bank = "outline" "sram" "closed area" "start utilization" "halo" "pin sides" \
  "pin layers" "chain 0" "chain ends"

floorplan_defaults = --defaults $(FLOW_HOME)/platforms/asap7/config.mk
floorplan_case     = python3 scripts/check_floorplan.py --level $(2) --def tests/cases/floorplan_$(1)/$(3) \
  --targets tests/cases/floorplan_$(1)/targets.toml \
  --config tests/cases/floorplan_$(1)/config.mk \
  --bank-config tests/cases/floorplan_$(1)/bank_config.mk $(floorplan_defaults) \
  --lef tests/cases/floorplan_$(1)/mini.lef \
  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
floorplan_rejects  = output=$$($(call floorplan_case,bad,$(1),$(2))); status=$$?; echo "$$output"; \
  missed=""; \
  for fault in $(floorplan_faults_$(1)); do \
    echo "$$output" | grep -qF "$$(printf 'FAIL  %-22s ' "$$fault")" || missed="$$missed \"$$fault\""; \
  done; \
  if [ $$status -ne 1 ] || [ -n "$$missed" ]; then \
    echo "test-floorplan: floorplan_bad/$(2) exited $$status, not rejected on:$$missed"; exit 1; \
  fi
floorplan_unreadable = output=$$($(call floorplan_case,good,bank,bank.def) $(1) 2>&1); status=$$?; echo "$$output"; \
  [ $$status -eq 1 ] && echo "$$output" | grep -q "^check_floorplan: cannot run: .*$(2)" \
  || { echo "test-floorplan: '$(1)' was not refused with '$(2)'"; exit 1; }

test-floorplan: test-flow
	$(call floorplan_case,good,top,placed.def)
	$(call floorplan_case,good,bank,bank.def)
	@$(call floorplan_rejects,top,placed.def)
	@$(call floorplan_rejects,bank,bank.def)
	@$(call floorplan_unreadable,--def tests/cases/floorplan_bad/missing.def,No such file)
	@$(call floorplan_unreadable,--config tests/cases/floorplan_bad/unparsed.mk,unparsed line)
	@$(call floorplan_unreadable,--def tests/cases/floorplan_bad/unparsed.def,unparsed statement)
	@$(call floorplan_unreadable,--def tests/cases/floorplan_bad/no_nets.def,no NETS section)
	@$(call floorplan_unreadable,--targets tests/cases/floorplan_bad/no_scan.toml,no \[bank.scan\] table)
	$(MAKE) --no-print-directory floorplan-bank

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
-include tools/eco.mk tools/flat.mk tools/targets.mk tools/scan_top.mk

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

.PHONY: test-targets targets-bank targets-slice test-views

# Good cases pass. Each bad case fails on its own figure alone, and a case
# that cannot be read fails outright.
targets_case = python3 scripts/check_targets.py --def tests/cases/$(1).def \
  --lef tests/cases/targets_good/tiny.lef --bank-master bank_tiny
targets_unreadable = output=$$($(call targets_case,$(1)) $(3) 2>&1); status=$$?; echo "$$output"; \
  [ $$status -eq 1 ] && echo "$$output" | grep -q "^check_targets: cannot run on .*$(2)"

test-targets:
	$(call targets_case,targets_good/bank)
	$(call targets_case,targets_good/slice) --region top
	@for figure in utilization hold slvt; do \
	  output=$$($(call targets_case,targets_bad/$$figure)); status=$$?; echo "$$output"; \
	  failed=$$(echo "$$output" | grep -c ' FAIL '); \
	  if [ $$status -ne 1 ] || [ $$failed -ne 1 ] || ! echo "$$output" | grep -q "^[a-z_]*$$figure[a-z_]* .* FAIL "; then \
	    echo "test-targets: targets_bad/$$figure.def not rejected on $$figure alone"; exit 1; \
	  fi; \
	done
	@$(call targets_unreadable,targets_bad/unknown_master,masters in no LEF)
	@$(call targets_unreadable,targets_bad/slice_banks,3 instances of bank_tiny,--region top)
	@$(call targets_unreadable,targets_bad/missing,No such file)

targets_lef_dir   = $(FLOW_HOME)/platforms/asap7/lef
targets_cell_lefs = $(foreach vt,R L SL,--lef $(targets_lef_dir)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
targets_bank      = $(targets_cell_lefs) --region core \
  --lef $(targets_lef_dir)/fakeram_256x128.lef --lef $(targets_lef_dir)/fakeram_256x64.lef
targets_slice     = $(targets_cell_lefs) --region top \
  --lef $(targets_lef_dir)/fakeram7_256x256.lef --lef $(targets_lef_dir)/fakeregfile_128x64.lef \
  --lef build/strand_bank/views/strand_bank.lef

# Floorplan and scan targets of the placed bank and top, against the flow
# settings of both levels
floorplan_level_bank  = bank
floorplan_level_slice = top
floorplan_lefs_bank   = $(targets_cell_lefs) \
  --lef $(targets_lef_dir)/fakeram_256x128.lef --lef $(targets_lef_dir)/fakeram_256x64.lef
floorplan_lefs_slice  = $(targets_cell_lefs) \
  --lef $(targets_lef_dir)/fakeram7_256x256.lef --lef $(targets_lef_dir)/fakeregfile_128x64.lef \
  --lef build/strand_bank/views/strand_bank.lef

.PHONY: floorplan-bank floorplan-slice

floorplan-bank floorplan-slice: floorplan-%:
	python3 scripts/check_floorplan.py --level $(floorplan_level_$*) --def build/strand_$*/3_place.def \
	  --targets flow/strand_slice/floorplan.toml --config flow/strand_slice/config.mk \
	  --bank-config flow/strand_bank/config.mk $(floorplan_defaults) $(floorplan_lefs_$*)

# The corner order of timing views, on good views and on a fast view with
# the slow clock-to-output and a view without clock arcs
views_case = python3 scripts/check_views.py --slow tests/cases/views_good/slow.lib \
  --typical tests/cases/views_$(1).lib --fast tests/cases/views_$(2).lib

test-views:
	$(call views_case,good/typical,good/fast)
	@output=$$($(call views_case,good/typical,bad/fast)); status=$$?; echo "$$output"; \
	[ $$status -eq 1 ] && echo "$$output" | grep -q "FAIL pin q clock-to-output fast 300" \
	  || { echo "test-views: a fast view with the slow clock-to-output was not rejected"; exit 1; }
	@output=$$($(call views_case,bad/no_arcs,good/fast)); status=$$?; echo "$$output"; \
	[ $$status -eq 1 ] && echo "$$output" | grep -q "^check_views: cannot run on .*no output pin" \
	  || { echo "test-views: a view without clock arcs was not rejected"; exit 1; }

# Utilization is taken at the floorplan, hold buffers and SLVT once routed.
# Both runs report before the rule fails.
targets-bank targets-slice: targets-%:
	@mkdir -p build/targets
	@python3 scripts/check_targets.py --def build/strand_$*/2_floorplan.def $(targets_$*) \
	  --checks utilization > build/targets/strand_$*.start.txt; start=$$?; \
	cat build/targets/strand_$*.start.txt; \
	python3 scripts/check_targets.py --def build/strand_$*/final.def $(targets_$*) \
	  --checks hold,slvt > build/targets/strand_$*.final.txt; final=$$?; \
	cat build/targets/strand_$*.final.txt; \
	[ $$start -eq 0 ] && [ $$final -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off and hand-off, outside CI
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-layout handoff

SIGNOFF_OUT   := build/signoff_full
BANK_RESULTS  := build/strand_bank/orfs/results/asap7/strand_bank/base
SLICE_RESULTS := build/strand_slice/orfs/results/asap7/strand_slice/base
SIGNOFF_CHECKS := targets-bank targets-slice floorplan-bank floorplan-slice flat-timing-bank \
                  flat-timing xcheck bank-scan-shift slice-scan-shift

# Every level from its RTL to GDS, the bank first, since the top reads its
# views and GDS
signoff-layout:
	$(MAKE) bank-final
	$(MAKE) slice-final

# The sign-off command at each level, and the project's own checks. The
# bank's run starts as soon as its layout is done, beside the top's layout;
# the top's run waits for it, since its levels check reads the bank's
# result, and the own checks run beside the top's. Every step runs whatever
# the others give, and the target fails at the end if any of them failed.
signoff_level = ( signoff run signoff/strand_$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/strand_$(1) \
                    > $(SIGNOFF_OUT)/strand_$(1).log 2>&1; echo $$? > $(SIGNOFF_OUT)/strand_$(1).status )

signoff:
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT)
	$(MAKE) bank-final
	@$(call signoff_level,bank) & \
	bank=$$!; \
	$(MAKE) slice-final; slice_layout=$$?; \
	wait $$bank; \
	if [ $$slice_layout -eq 0 ]; then $(call signoff_level,slice) & fi; \
	failed=""; \
	[ $$slice_layout -eq 0 ] || failed="$$failed slice-final"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -1 $(SIGNOFF_OUT)/$$check.log)"; \
	done; \
	wait; \
	$(MAKE) --no-print-directory ir-spread > $(SIGNOFF_OUT)/ir-spread.log 2>&1 || failed="$$failed ir-spread"; \
	echo "ir-spread: $$(tail -1 $(SIGNOFF_OUT)/ir-spread.log)"; \
	for level in bank slice; do \
	  [ -s $(SIGNOFF_OUT)/strand_$$level.log ] && tail -1 $(SIGNOFF_OUT)/strand_$$level.log; \
	  [ "$$(cat $(SIGNOFF_OUT)/strand_$$level.status 2>/dev/null)" = 0 ] || failed="$$failed signoff:$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# The static drop of the top with each bank's current spread along its
# supply straps, where the sign-off command feeds it into the middle of each
# strap (doc/spec.rst, power). It takes the powers of the top's sign-off run
# and the bank's, so make signoff runs it after both. The drop is read at the
# typical corner's supply, as sign-off reads it.
IR_OUT     := build/ir_spread
IR_VOLTS   := 0.7
IR_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
IR_LEFS    := $(IR_LEF_DIR)/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(IR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(IR_LEF_DIR)/fakeram7_256x256.lef $(IR_LEF_DIR)/fakeregfile_128x64.lef

.PHONY: ir-spread test-ir

ir-spread:
	@rm -rf $(IR_OUT); mkdir -p $(IR_OUT)
	python3 scripts/ir_spread.py inputs --lef build/strand_bank/views/strand_bank.lef \
	  --powers $(SIGNOFF_OUT)/strand_slice/power/instances.tsv \
	  --bank-report $(SIGNOFF_OUT)/strand_bank/report.json \
	  --config signoff/strand_slice.toml --floorplan flow/strand_slice/floorplan.toml \
	  --volts $(IR_VOLTS) --out $(IR_OUT)
	@for net in VDD VSS; do \
	  IR_DIR=$(IR_OUT) IR_LEFS="$(IR_LEFS)" IR_DEF=build/strand_slice/final.def \
	  IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_NET=$$net IR_VOLTS=$(IR_VOLTS) \
	  timeout 1800 openroad -no_splash -no_init -threads 2 -exit scripts/ir_spread.tcl \
	    > $(IR_OUT)/$$net.log 2>&1 & \
	done; wait
	python3 scripts/ir_spread.py check --dir $(IR_OUT) --limits signoff/strand_slice.limits.toml \
	  --floorplan flow/strand_slice/floorplan.toml --volts $(IR_VOLTS)

# The verdict on a good case, on a top cell over the limit, on an analysis
# that did not finish and on a rail without an SRAM node; and the pieces
# that the inputs step cuts a strap into
ir_case = python3 scripts/ir_spread.py check --dir tests/cases/$(1) \
  --limits tests/cases/ir_good/limits.toml --floorplan tests/cases/ir_good/floorplan.toml --volts 0.7
ir_rejects = output=$$($(call ir_case,$(1))); status=$$?; echo "$$output"; \
  [ $$status -eq 1 ] && echo "$$output" | grep -q "$(2)" \
  || { echo "test-ir: $(1) was not rejected with '$(2)'"; exit 1; }

test-ir:
	$(call ir_case,ir_good)
	@$(call ir_rejects,ir_bad/top_cell,^FAIL VSS top cells    2.14%)
	@$(call ir_rejects,ir_bad/unfinished,^ir_spread: cannot run: .*the analysis of VSS did not finish)
	@$(call ir_rejects,ir_bad/no_sram,^ir_spread: cannot run: VDD: no node of the SRAMs)
	@rm -rf $(CI_OUT)/ir_inputs; \
	output=$$(python3 scripts/ir_spread.py inputs --lef tests/cases/ir_inputs/bank_tiny.lef \
	  --powers tests/cases/ir_inputs/instances.tsv --bank-report tests/cases/ir_inputs/report.json \
	  --config tests/cases/ir_inputs/config.toml --floorplan tests/cases/ir_good/floorplan.toml \
	  --volts 0.7 --out $(CI_OUT)/ir_inputs); echo "$$output"; \
	echo "$$output" | grep -q "2 supply rectangles of bank_tiny cut into 8 pieces; 4 instances, 23.00 mW" \
	  && [ $$(grep -c "RECT  2.000 .* 2.120 " $(CI_OUT)/ir_inputs/bank_tiny.lef) -eq 4 ] \
	  && grep -q "RECT  10.000 0.000 10.024 10.800 ;" $(CI_OUT)/ir_inputs/bank_tiny.lef \
	  || { echo "test-ir: the inputs step did not cut each strap into four pieces"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views for chip integration, copied from the final databases of both
# levels. The runs that made them are looked up in runs/runs.csv unless
# BANK_RUN or TOP_RUN names them.
HANDOFF         := build/handoff
HANDOFF_VIEWS   := build/strand_bank/views
HANDOFF_REPORTS := build/strand_slice/orfs/reports/asap7/strand_slice/base
HANDOFF_TAPS    := build/flat/strand_slice.func.SS/bank_taps.rpt

# The H-tree script is taken as the clock tree stage saved it, since the
# copy in flow/ may have changed after the run. A database made before the
# stage kept that copy needs HANDOFF_HTREE set to the script that ran.
HANDOFF_HTREE   ?= build/strand_slice/cts_scripts/clock_htree.tcl

HANDOFF_INPUTS  := build/strand_bank/final.gds $(HANDOFF_VIEWS)/strand_bank.lef \
                   $(foreach corner,slow typical fast,$(HANDOFF_VIEWS)/strand_bank_$(corner).lib) \
                   $(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.spef \
                   build/strand_slice/final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef \
                   $(foreach level,bank slice,$(foreach mode,func shift,constraints/strand_$(level).$(mode).sdc)) \
                   $(HANDOFF_HTREE) $(HANDOFF_REPORTS)/4_htree_taps.rpt $(HANDOFF_TAPS)

handoff:
	@missing=""; \
	for input in $(HANDOFF_INPUTS); do [ -s $$input ] || missing="$$missing $$input"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing or empty:$$missing"; exit 1; fi
	@for view in $(HANDOFF_VIEWS)/strand_bank.lef $(HANDOFF_VIEWS)/strand_bank_*.lib; do \
	  [ $$view -nt $(BANK_RESULTS)/6_final.odb ] || { echo "handoff: $$view is older than the bank's database"; exit 1; }; \
	done
	@[ build/strand_slice/final.gds -nt build/strand_bank/final.gds ] \
	  || { echo "handoff: the slice GDS is older than the bank GDS that it should hold"; exit 1; }
	@for spef in $(BANK_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.spef; do \
	  [ $(HANDOFF_TAPS) -nt $$spef ] || { echo "handoff: $(HANDOFF_TAPS) is older than $$spef, run make flat-timing"; exit 1; }; \
	done

	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)

	cp build/strand_bank/final.gds $(HANDOFF)/strand_bank.gds
	cp $(HANDOFF_VIEWS)/strand_bank.lef $(HANDOFF_VIEWS)/strand_bank_slow.lib \
	   $(HANDOFF_VIEWS)/strand_bank_typical.lib $(HANDOFF_VIEWS)/strand_bank_fast.lib $(HANDOFF)/
	cp $(BANK_RESULTS)/6_final.v $(HANDOFF)/strand_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(HANDOFF)/strand_bank.spef
	cp constraints/strand_bank.func.sdc constraints/strand_bank.shift.sdc $(HANDOFF)/

	cp build/strand_slice/final.gds $(HANDOFF)/strand_slice.gds
	cat $(SLICE_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.v > $(HANDOFF)/strand_slice_flat.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/strand_slice.spef
	cp constraints/strand_slice.func.sdc constraints/strand_slice.shift.sdc $(HANDOFF)/
	cp $(HANDOFF_HTREE) $(HANDOFF)/clock_htree.tcl
	cp $(HANDOFF_REPORTS)/4_htree_taps.rpt $(HANDOFF)/strand_slice_taps_cts.rpt
	cp $(HANDOFF_TAPS) $(HANDOFF)/strand_slice_taps_routed.rpt

	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --runs runs/runs.csv \
	  $(if $(BANK_RUN),--bank-run $(BANK_RUN)) $(if $(TOP_RUN),--top-run $(TOP_RUN))
