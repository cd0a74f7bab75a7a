# ============================================================================
# model.mk : protocol and pipeline model checks
# ============================================================================

MODEL_OUT     := build/model
MODEL_THREADS ?= 4

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# ----------------------------------------------------------------------------
# Checkers
# ----------------------------------------------------------------------------

# The state is kept unpacked, which runs about 1.7 times faster, because both
# models fit in memory
# The model checker is the Debian package rumur
$(MODEL_OUT)/strand_%.c: model/strand_%.m
	@mkdir -p $(MODEL_OUT)
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

.SECONDARY: $(MODEL_OUT)/strand_messages.c $(MODEL_OUT)/strand_pipeline.c

# Never -march=native, which gcc 12.2 miscompiles on some hosts
$(MODEL_OUT)/strand_%: $(MODEL_OUT)/strand_%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The checker exits 1 on a failed check, a deadlock or a cover never hit
model-messages model-pipeline: model-%: $(MODEL_OUT)/strand_%
	$< > $<.log 2>&1 || { sed -n '/error trace for/,+2p;/^Status/,$$p' $<.log; exit 1; }
	grep -E 'states, .* rules fired' $<.log
