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
# and coverage take about 26 minutes, runs beside the flow steps with its log
# kept apart.
CI_STEPS := model-test cells-selftest check-selftest slice-ci slice-cells binner-synth binner-cells \
            early-slice early-binner

.PHONY: all ci test function $(CI_STEPS) signoff views clean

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

# The mutant step's equivalence proofs take up to 3.7 GB each; at the default
# job count, beside CI's flow steps, the kernel killed them for memory on the
# machine's 47 GB, so the function step runs at 8 jobs.
FUNCTION_JOBS ?= 8

function:
	$(SIGNOFF) run signoff/binner.toml -j $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/ci/function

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
# Sign-off
# -----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, the sign-off command on each, the
# slice first, and then the project's own checks. Every step runs even when
# an earlier one fails, with its output in a log of its own, and the summary
# gives each step's result and time.
#
# The slice is routed globally first and its early views written from there
# (slice-early-views). The top is then planned on those views, from its
# floorplan to its first detailed route (binner-plan), while the slice routes
# in detail and writes its own views. The top's repair, touch-up and GDS
# (binner-gds) read the slice's own views, and start only once the two
# abstracts are the same file. The slice's sign-off needs only the slice, so
# it runs beside the top's repair; the top's sign-off waits for both, and has
# the machine to itself. The project checks then run side by side.
SIGNOFF_STEPS  = slice-early-views slice-gds slice-views binner-plan signoff-slice binner-gds \
                 signoff-top $(CHECK_TARGETS)
SIGNOFF_LOGS  := $(BUILD)/signoff_logs
# Cores for the slice's sign-off, which shares the machine with the top's
# repair (12 threads), and for the top's, which runs alone. At 10 jobs, alone
# on the machine's 47 GB, the kernel killed the top's sign-off for memory
# (make-signoff-7); at 6 it left at least 12 GB free and took 61 minutes.
SIGNOFF_JOBS      ?= 6
SIGNOFF_TOP_JOBS  ?= 6
# --record here rewrites runs/signoff.csv with the run's figures (a release
# run: make signoff SIGNOFF_RECORD=--record); empty, the run compares them
SIGNOFF_RECORD    ?=

.PHONY: signoff-slice signoff-top

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/summary.txt $(SIGNOFF_LOGS)/*.result
	@step() { \
	  echo "=== $$1  (log $(SIGNOFF_LOGS)/$$1.log)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 SLICE_VIEWS=$(BUILD)/binner_slice \
	       SLICE_PLAN_VIEWS=$(BUILD)/binner_slice_early \
	       > $(SIGNOFF_LOGS)/$$1.log 2>&1; then \
	    status=passed; \
	  else \
	    status=FAILED; \
	    tail -n 15 $(SIGNOFF_LOGS)/$$1.log; \
	  fi; \
	  minutes=$$(( ($$(date +%s) - start + 59) / 60 )); \
	  printf "%-18s %-7s %5d min  %s\n" $$1 $$status $$minutes \
	    "$$(grep -h -E '^SIGNOFF |^[a-z_]+ .*(PASS|FAIL)' $(SIGNOFF_LOGS)/$$1.log | tail -n 1)" \
	    > $(SIGNOFF_LOGS)/$$1.result; \
	  echo "=== $$1 ended: $$status after $$minutes min"; \
	  test $$status = passed; \
	}; \
	step slice-early-views; \
	{ step slice-gds; step slice-views; } & slice=$$!; \
	step binner-plan; \
	wait $$slice; \
	step signoff-slice & \
	step binner-gds; \
	wait; \
	step signoff-top; \
	for name in $(CHECK_TARGETS); do \
	  step $$name & \
	done; \
	wait; \
	failed=0; \
	for name in $(SIGNOFF_STEPS); do \
	  cat $(SIGNOFF_LOGS)/$$name.result >> $(SIGNOFF_LOGS)/summary.txt; \
	  grep -q ' passed ' $(SIGNOFF_LOGS)/$$name.result || failed=$$((failed + 1)); \
	done; \
	echo "=== summary"; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	echo "$$(( $(words $(SIGNOFF_STEPS)) - failed )) of $(words $(SIGNOFF_STEPS)) steps passed"; \
	test $$failed -eq 0

signoff-slice:
	$(SIGNOFF) run signoff/binner_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  --out $(BUILD)/signoff_slice

signoff-top:
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) \
	  --out $(BUILD)/signoff_top

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each level's GDS, netlist, parasitics and constraints are those of its
# sign-off run, found through signoff/NAME.toml and the run's report.json,
# and every one must be unchanged since that run. The slice's abstract and
# timing views are those the top was signed off on, and the top's own are
# written by top-views. A missing or changed input stops the target.
HANDOFF ?= $(BUILD)/handoff

.PHONY: top-views

# The stamp is named in flow/binner/binner.mk, which is read further down
top-views:
	@$(MAKE) --no-print-directory $(BINNER_VIEWS_STAMP)

views: top-views
	$(PYTHON) flow/views.py --out $(HANDOFF) --cells $(APPROVED_CELLS) \
	  --run binner_slice=$(CHECK_SLICE) --run binner=$(CHECK_TOP) \
	  --views binner=$(BINNER_VIEW_DIR)

# -----------------------------------------------------------------------------
# Stage fragments
# -----------------------------------------------------------------------------
include flow/platform/platform.mk
include flow/slice/slice.mk
include flow/binner/binner.mk
include flow/check/check.mk
include model/model.mk
