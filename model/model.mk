# ---------------------------------------------------------------------------
# model.mk  Murphi protocol model runs
# ---------------------------------------------------------------------------

MODEL_BUILD   := build/model
MODEL_NAMES   := messages lane_pipeline
MODEL_RUMUR   := rumur --threads 2 --deadlock-detection stuck --pack-state off
MODEL_CC      := cc -O2 -mcx16 -pthread
MODEL_SECONDS := 300

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# The models run one after the other so that they never share the cores. A
# run that finds an error, crashes or reaches the time limit fails.
.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; then \
	    grep -v "states explored in" $$log | tail -60; \
	    echo "model $$name FAILED, see $$log"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "No error found" $$log; then \
	    echo "model $$name gave no verdict, see $$log"; \
	    exit 1; \
	  fi; \
	  grep -A 2 "State Space Explored" $$log | tail -1; \
	done
