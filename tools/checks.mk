# ============================================================================
# checks.mk : reset X check and bank scan shift
# ============================================================================

.PHONY: xcheck xcheck-selftest bank-scan-shift bank-scan-shift-selftest

XCHECK_OUT   := build/xcheck
XCHECK_TB    := tests/xcheck/strand_slice_xcheck_tb.sv
XCHECK_TOP   := strand_slice_xcheck_tb
XCHECK_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_PATCH := tests/cases/xcheck_bad/ingress_request_busy.patch

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------

xcheck:
	mkdir -p $(XCHECK_OUT)
	printf '%s\n' $(wildcard sim/*.sv) $(XCHECK_RTL) $(XCHECK_TB) > $(XCHECK_OUT)/files.f
	timeout 120 poppy sim -f $(XCHECK_OUT)/files.f --top $(XCHECK_TOP) \
	  > $(XCHECK_OUT)/run.log 2>&1 || { grep -m 20 -i 'error\|fail' $(XCHECK_OUT)/run.log; exit 1; }
	grep PASS $(XCHECK_OUT)/run.log

# The bad case must fail on an unknown output, not on a build error.
xcheck-selftest:
	rm -rf $(XCHECK_OUT)/bad
	mkdir -p $(XCHECK_OUT)/bad
	cp -r rtl $(XCHECK_OUT)/bad/
	patch -s -d $(XCHECK_OUT)/bad -p1 < $(XCHECK_PATCH)
	printf '%s\n' $(wildcard sim/*.sv) $(addprefix $(XCHECK_OUT)/bad/,$(XCHECK_RTL)) $(XCHECK_TB) \
	  > $(XCHECK_OUT)/bad/files.f
	! timeout 120 poppy sim -f $(XCHECK_OUT)/bad/files.f --top $(XCHECK_TOP) \
	  > $(XCHECK_OUT)/bad/run.log 2>&1
	grep -m 5 unknown $(XCHECK_OUT)/bad/run.log
	grep 'FAIL:' $(XCHECK_OUT)/bad/run.log

# ----------------------------------------------------------------------------
# Bank scan shift
# ----------------------------------------------------------------------------

BANK_SCAN_OUT   := build/bank_scan
BANK_SCAN_DB    := build/strand_bank/orfs/results/asap7/strand_bank/base/3_place.odb
BANK_SCAN_LOG   := build/strand_bank/orfs/logs/asap7/strand_bank/base/3_3_place_gp.log
BANK_SCAN_TB    := tests/scan/strand_bank_scan_tb.sv
BANK_SCAN_TOP   := strand_bank_scan_tb
BANK_SCAN_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
BANK_SCAN_RAMS  := sim/fakeram_256x128.sv sim/fakeram_256x64.sv

# The kit's models cover RVT only. The LVT and SLVT cells share their
# function, so the netlist names their RVT twins instead.
$(BANK_SCAN_OUT)/bank.v: $(BANK_SCAN_DB) flow/bank_scan_netlist.tcl
	mkdir -p $(BANK_SCAN_OUT)
	SCAN_DB=$(BANK_SCAN_DB) SCAN_NETLIST=$(BANK_SCAN_OUT)/placed.v \
	  timeout 120 laypnr -exit flow/bank_scan_netlist.tcl > $(BANK_SCAN_OUT)/netlist.log 2>&1 \
	  || { tail -20 $(BANK_SCAN_OUT)/netlist.log; exit 1; }
	sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $(BANK_SCAN_OUT)/placed.v > $@

# Lengths as the stitch reported them for the same placement
$(BANK_SCAN_OUT)/chains.f: $(BANK_SCAN_LOG)
	mkdir -p $(BANK_SCAN_OUT)
	sed -n -E 's/^Scan chain ([0-9]+): ([0-9]+) flops.*/+chain\1=\2/p' $< > $@
	test $$(wc -l < $@) -eq 4 || { echo "expected 4 chains in $<"; exit 1; }

bank-scan-shift: $(BANK_SCAN_OUT)/bank.v $(BANK_SCAN_OUT)/chains.f
	printf '%s\n' $(BANK_SCAN_CELLS) $(BANK_SCAN_RAMS) $(BANK_SCAN_OUT)/bank.v $(BANK_SCAN_TB) \
	  > $(BANK_SCAN_OUT)/files.f
	timeout 120 poppy sim -f $(BANK_SCAN_OUT)/files.f -f $(BANK_SCAN_OUT)/chains.f \
	  --top $(BANK_SCAN_TOP) -nospecify > $(BANK_SCAN_OUT)/run.log 2>&1 \
	  || { grep -m 20 'ERROR\|FAIL' $(BANK_SCAN_OUT)/run.log; exit 1; }
	grep PASS $(BANK_SCAN_OUT)/run.log

# The bad netlist ties the scan input of the 1000th scan flop low.
bank-scan-shift-selftest: $(BANK_SCAN_OUT)/bank.v $(BANK_SCAN_OUT)/chains.f
	mkdir -p $(BANK_SCAN_OUT)/bad
	awk '/^ SDFH/ { flop++ } flop == 1000 && !done && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { done = 1 } { print }' \
	  $(BANK_SCAN_OUT)/bank.v > $(BANK_SCAN_OUT)/bad/bank.v
	test $$(grep -c "\.SI(1'b0)" $(BANK_SCAN_OUT)/bad/bank.v) -eq 1
	printf '%s\n' $(BANK_SCAN_CELLS) $(BANK_SCAN_RAMS) $(BANK_SCAN_OUT)/bad/bank.v $(BANK_SCAN_TB) \
	  > $(BANK_SCAN_OUT)/bad/files.f
	! timeout 120 poppy sim -f $(BANK_SCAN_OUT)/bad/files.f -f $(BANK_SCAN_OUT)/chains.f \
	  --top $(BANK_SCAN_TOP) -nospecify > $(BANK_SCAN_OUT)/bad/run.log 2>&1
	grep -m 5 'scan_out\[' $(BANK_SCAN_OUT)/bad/run.log
	grep 'FAIL:' $(BANK_SCAN_OUT)/bad/run.log

# ----------------------------------------------------------------------------
# Tools present
# ----------------------------------------------------------------------------

.PHONY: tools-present

tools-present:
	for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
