# -----------------------------------------------------------------------------
# Makefile  Boxtel-BIN build, test and sign-off targets
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
SIGNOFF    ?= signoff
PYTHON     ?= python3

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Each step is a target of its own, so that a failing step leaves the others
# running and the summary counts every step. The function step, whose mutants
# take about 25 minutes, runs beside the flow steps with its log kept apart.
CI_STEPS := model-test cells-selftest slice-ci slice-cells binner-synth binner-cells \
            early-slice early-binner

.PHONY: all ci test function $(CI_STEPS) signoff clean

all: ci

ci:
	@mkdir -p $(BUILD)/ci
	@($(MAKE) --no-print-directory function > $(BUILD)/ci/function.log 2>&1; \
	  echo $$? > $(BUILD)/ci/function.status) & \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	wait; \
	echo "=== function"; \
	cat $(BUILD)/ci/function.log; \
	if [ "$$(cat $(BUILD)/ci/function.status 2>/dev/null)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "=== function passed"; \
	else \
	  failed=$$((failed + 1)); echo "=== function FAILED"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: model-test cells-selftest function

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model

function:
	$(SIGNOFF) run signoff/binner.toml --only lock,design,bench,mutants --out $(BUILD)/ci/function

# -----------------------------------------------------------------------------
# Cell list and early sign-off
# -----------------------------------------------------------------------------
slice-cells: $(BUILD)/binner_slice/placed.odb
	$(PYTHON) flow/platform/check_cells.py --list $(APPROVED_CELLS) $(BUILD)/binner_slice/synth.v $<

early-slice: $(BUILD)/binner_slice/placed.odb
	$(SIGNOFF) run signoff/binner_slice.toml --early $< --out $(BUILD)/ci/early_slice

early-binner: $(BUILD)/binner/synth.v
	$(SIGNOFF) run signoff/binner.toml --early $< --out $(BUILD)/ci/early_binner

clean:
	rm -rf $(BUILD)/*

# -----------------------------------------------------------------------------
# Stage fragments
# -----------------------------------------------------------------------------
include flow/platform/platform.mk
include flow/slice/slice.mk
include flow/binner/binner.mk
include model/model.mk
