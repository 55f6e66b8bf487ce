# ---------------------------------------------------------------------------
# platform.mk  Approved platform copy and cell-list checks
# ---------------------------------------------------------------------------
PYTHON3           ?= python3
APPROVED_PLATFORM ?= build/platform/asap7
APPROVED_CELLS    := $(dir $(APPROVED_PLATFORM))approved_cells.txt
CHECK_CELLS       ?= $(PYTHON3) flow/platform/check_cells.py --list $(APPROVED_CELLS)

.PHONY: platform cells-selftest

# ---------------------------------------------------------------------------
# Platform copy
# ---------------------------------------------------------------------------
platform: $(APPROVED_CELLS)

$(APPROVED_CELLS): flow/platform/make_platform.py
	$(PYTHON3) flow/platform/make_platform.py $(APPROVED_PLATFORM)

# ---------------------------------------------------------------------------
# Cell check on a known bad netlist
# ---------------------------------------------------------------------------
# The target passes only when the check rejects the fractional-drive cell by
# name, so a crash or an unread file cannot pass for a rejection.
cells-selftest: $(APPROVED_CELLS)
	@set +e; \
	output=$$($(CHECK_CELLS) tests/cases/bad_cells.v); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q "NAND2xp5_ASAP7_75t_R .*NOT APPROVED"; then \
	  echo "PASS  bad_cells.v rejected as expected"; \
	else \
	  echo "FAIL  bad_cells.v was not rejected (exit $$status)"; exit 1; \
	fi
