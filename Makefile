# -----------------------------------------------------------------------------
# Makefile  Boxtel-BIN build, test and sign-off targets
# -----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 4
SIGNOFF    ?= signoff
PYTHON     ?= python3

.PHONY: all test ci ci-function ci-early ci-flow model-test model signoff clean

all: test

# Function checks
model-test:
	$(PYTHON) -m pytest -q model

ci-function:
	$(SIGNOFF) run signoff/binner.toml --only lock,design,bench --out $(BUILD)/ci/function

test: model-test cells-selftest ci-function

# Continuous integration
ci: test slice-ci ci-early slice-check

ci-early: $(BUILD)/binner/synth.v $(BUILD)/binner_slice/placed.odb
	$(SIGNOFF) run signoff/binner_slice.toml --early $(BUILD)/binner_slice/placed.odb --out $(BUILD)/ci/early_slice
	$(SIGNOFF) run signoff/binner.toml --early $(BUILD)/binner/synth.v --out $(BUILD)/ci/early_binner

clean:
	rm -rf $(BUILD)/*

# Stage fragments
include flow/platform/platform.mk
include flow/slice/slice.mk
include flow/binner/binner.mk
include model/model.mk
