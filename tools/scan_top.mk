# ============================================================================
# scan_top.mk : scan shift and chain checks of the placed slice
# ============================================================================

.PHONY: slice-scan-shift slice-scan-shift-selftest

SLICE_SCAN_OUT      := build/scan_top
SLICE_SCAN_DB       ?= build/strand_slice/orfs/results/asap7/strand_slice/base/3_place.odb
SLICE_SCAN_LOG      ?= build/strand_slice/orfs/logs/asap7/strand_slice/base/3_3_place_gp.log
SLICE_SCAN_BANK_DB  ?= build/strand_bank/orfs/results/asap7/strand_bank/base/3_place.odb
SLICE_SCAN_BANK_LOG ?= build/strand_bank/orfs/logs/asap7/strand_bank/base/3_3_place_gp.log
SLICE_SCAN_TB       := tests/scan/strand_slice_scan_tb.sv
SLICE_SCAN_TOP      := strand_slice_scan_tb
SLICE_SCAN_CELLS    := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                       $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SLICE_SCAN_MACROS   := sim/fakeram_256x128.sv sim/fakeram_256x64.sv \
                       sim/fakeram7_256x256.sv sim/fakeregfile_128x64.sv
SLICE_SCAN_SIM       = timeout 300 poppy sim -f $(1)/files.f -f $(SLICE_SCAN_OUT)/chains.f \
                       --top $(SLICE_SCAN_TOP) -nospecify --threads 4 --build-threads 4
SLICE_SCAN_CHAINS    = timeout 120 python3 tests/scan/scan_chains.py --top $(1) \
                       --block $(SLICE_SCAN_OUT)/bank.v --lengths $(SLICE_SCAN_OUT)/chains.f \
                       $(addprefix --model ,$(SLICE_SCAN_CELLS) $(SLICE_SCAN_MACROS))

# ----------------------------------------------------------------------------
# Netlists and chain lengths
# ----------------------------------------------------------------------------

# The kit's models cover RVT only, so the LVT and SLVT cells are renamed to
# their RVT twins of the same function.
$(SLICE_SCAN_OUT)/slice.v: $(SLICE_SCAN_DB)
$(SLICE_SCAN_OUT)/bank.v: $(SLICE_SCAN_BANK_DB)
$(SLICE_SCAN_OUT)/slice.v $(SLICE_SCAN_OUT)/bank.v: flow/bank_scan_netlist.tcl
	mkdir -p $(@D)
	SCAN_DB=$(filter %.odb,$^) SCAN_NETLIST=$(@:.v=_placed.v) \
	  timeout 120 laypnr -exit flow/bank_scan_netlist.tcl > $(@:.v=_netlist.log) 2>&1 \
	  || { tail -20 $(@:.v=_netlist.log); exit 1; }
	sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $(@:.v=_placed.v) > $@

# Bank chain k is chain k, 4 + k, 8 + k and 12 + k of the top.
$(SLICE_SCAN_OUT)/chains.f: $(SLICE_SCAN_LOG) $(SLICE_SCAN_BANK_LOG)
	mkdir -p $(@D)
	{ sed -n -E 's/^Scan chain ([0-9]+): ([0-9]+) flops.*/\1 \2/p' $(SLICE_SCAN_BANK_LOG) \
	    | awk '{ for (bank = 0; bank < 4; bank++) print 4 * bank + $$1, $$2 }'; \
	  sed -n -E 's/^scan_stitch: chain +([0-9]+) +([0-9]+) flops.*/\1 \2/p' $(SLICE_SCAN_LOG); } \
	  | sort -n | awk '{ print "+chain" $$1 "=" $$2 }' > $@
	test $$(wc -l < $@) -eq 21 || { echo "expected 21 chains in $(SLICE_SCAN_BANK_LOG) and $(SLICE_SCAN_LOG)"; exit 1; }

# ----------------------------------------------------------------------------
# Chain check and flush
# ----------------------------------------------------------------------------

slice-scan-shift: $(SLICE_SCAN_OUT)/slice.v $(SLICE_SCAN_OUT)/bank.v $(SLICE_SCAN_OUT)/chains.f
	$(call SLICE_SCAN_CHAINS,$(SLICE_SCAN_OUT)/slice.v) --report $(SLICE_SCAN_OUT)/chains.txt \
	  > $(SLICE_SCAN_OUT)/chains.log 2>&1 || { tail -25 $(SLICE_SCAN_OUT)/chains.log; exit 1; }
	cat $(SLICE_SCAN_OUT)/chains.log
	printf '%s\n' $(SLICE_SCAN_CELLS) $(SLICE_SCAN_MACROS) $(SLICE_SCAN_OUT)/bank.v \
	  $(SLICE_SCAN_OUT)/slice.v $(SLICE_SCAN_TB) > $(SLICE_SCAN_OUT)/files.f
	start=$$(date +%s); \
	$(call SLICE_SCAN_SIM,$(SLICE_SCAN_OUT)) > $(SLICE_SCAN_OUT)/run.log 2>&1 \
	  || { grep -m 20 'ERROR\|FAIL' $(SLICE_SCAN_OUT)/run.log; exit 1; }; \
	echo "simulation: $$(( $$(date +%s) - start )) s"
	grep PASS $(SLICE_SCAN_OUT)/run.log

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

# Each bad copy must fail the chain check for its own fault, and the copy
# with one scan input tied low must also fail the flush at scan_out.
SLICE_SCAN_BAD := $(SLICE_SCAN_OUT)/bad

slice-scan-shift-selftest: $(SLICE_SCAN_OUT)/slice.v $(SLICE_SCAN_OUT)/bank.v $(SLICE_SCAN_OUT)/chains.f
	rm -rf $(SLICE_SCAN_BAD)
	mkdir -p $(SLICE_SCAN_BAD)
	python3 tests/scan/scan_bad_netlist.py scan-input-low --count 10000 \
	  $(SLICE_SCAN_OUT)/slice.v $(SLICE_SCAN_BAD)/scan_input_low.v
	python3 tests/scan/scan_bad_netlist.py ring-clock --count 1000 \
	  $(SLICE_SCAN_OUT)/slice.v $(SLICE_SCAN_BAD)/ring_clock.v
	python3 tests/scan/scan_bad_netlist.py meta-end --flop '*u_ring_reset_sync.reset_meta*' --chain 20 \
	  $(SLICE_SCAN_OUT)/slice.v $(SLICE_SCAN_BAD)/meta_end.v

	! $(call SLICE_SCAN_CHAINS,$(SLICE_SCAN_BAD)/scan_input_low.v) > $(SLICE_SCAN_BAD)/scan_input_low.log 2>&1
	grep "scan input tied to 1'b0" $(SLICE_SCAN_BAD)/scan_input_low.log
	! $(call SLICE_SCAN_CHAINS,$(SLICE_SCAN_BAD)/ring_clock.v) > $(SLICE_SCAN_BAD)/ring_clock.log 2>&1
	grep -E "flops of \{'clk': [0-9]+, 'ring_clk': 1\}" $(SLICE_SCAN_BAD)/ring_clock.log
	! $(call SLICE_SCAN_CHAINS,$(SLICE_SCAN_BAD)/meta_end.v) > $(SLICE_SCAN_BAD)/meta_end.log 2>&1
	grep 'chain 20: ends on the synchronizer first stage' $(SLICE_SCAN_BAD)/meta_end.log

	printf '%s\n' $(SLICE_SCAN_CELLS) $(SLICE_SCAN_MACROS) $(SLICE_SCAN_OUT)/bank.v \
	  $(SLICE_SCAN_BAD)/scan_input_low.v $(SLICE_SCAN_TB) > $(SLICE_SCAN_BAD)/files.f
	! $(call SLICE_SCAN_SIM,$(SLICE_SCAN_BAD)) > $(SLICE_SCAN_BAD)/run.log 2>&1
	grep -m 5 'scan_out\[' $(SLICE_SCAN_BAD)/run.log
	grep 'FAIL:' $(SLICE_SCAN_BAD)/run.log
