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
