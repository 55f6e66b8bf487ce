# ---------------------------------------------------------------------------
# check.mk  Project checks beyond the sign-off command
# ---------------------------------------------------------------------------
CHECK_BUILD    := build/check
CHECK_SLICE    ?= build/signoff_slice
CHECK_TOP      ?= build/signoff_top
CHECK_THREADS  ?= 2
CHECK_SESSION  := flow/check/session.sh
CHECK_STA      := sta -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_RTL      := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' rtl/binner.f 2>/dev/null | grep -E '\.s?v$$')

CHECK_TARGETS := check-flat check-clock check-cells-all check-area check-scan check-reset

.PHONY: checks check-selftest check-clock-trace $(CHECK_TARGETS)

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------
# Every check runs even when an earlier one fails, and the summary lists the
# result line of each.
checks:
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "=== check results"; \
	cat $(CHECK_BUILD)/*.txt; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# Both levels' final netlists and parasitics from their sign-off runs, one
# sta session for each mode and corner, the four side by side.
CHECK_FLAT_ENV = CHECK_PLATFORM=$(APPROVED_PLATFORM) CHECK_TOP_DIR=$(CHECK_TOP) \
                 CHECK_SLICE_DIR=$(CHECK_SLICE) CHECK_SDC=flow/binner.sdc

check-flat: $(APPROVED_CELLS)
	@pids=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(CHECK_FLAT_ENV) SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_REPORTS=$(CHECK_BUILD)/flat \
	      CHECK_RESULT=$(CHECK_BUILD)/flat_timing_$${mode}_$$corner.txt \
	      $(CHECK_SESSION) "flat_timing $$mode $$corner" $(CHECK_BUILD)/flat_timing_$${mode}_$$corner.txt \
	      $(CHECK_BUILD)/flat/$${mode}_$$corner.log 3600 \
	      $(CHECK_STA) flow/check/flat_timing.tcl & pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Clock insertion and skew
# ---------------------------------------------------------------------------
check-clock: $(APPROVED_CELLS)
	@$(CHECK_FLAT_ENV) SIGNOFF_MODE=func CHECK_CORNER=SS \
	  CHECK_INSERTION_PS=595 CHECK_SLICE_INSERTION_PS=350 CHECK_SKEW_PS=100 CHECK_SLICE_SKEW_PS=80 \
	  CHECK_RESULT=$(CHECK_BUILD)/clock_insertion.txt \
	  $(CHECK_SESSION) clock_insertion $(CHECK_BUILD)/clock_insertion.txt \
	  $(CHECK_BUILD)/clock/clock.log 3600 \
	  $(CHECK_STA) flow/check/clock_tree.tcl

# A diagnostic beside it, not one of the checks: every sink's arrival and the
# chain of clock cells above the earliest and latest ones
check-clock-trace: $(APPROVED_CELLS)
	@mkdir -p $(CHECK_BUILD)/clock
	@$(CHECK_FLAT_ENV) SIGNOFF_MODE=func CHECK_CORNER=SS \
	  CHECK_TRACE_OUT=$(CHECK_BUILD)/clock/trace.txt \
	  $(CHECK_STA) flow/check/clock_trace.tcl > $(CHECK_BUILD)/clock/trace.log 2>&1 || \
	  { tail -n 5 $(CHECK_BUILD)/clock/trace.log; exit 1; }
	@$(PYTHON) flow/check/clock_trace.py $(CHECK_BUILD)/clock/trace.txt | tee $(CHECK_BUILD)/clock/trace_report.txt

# ---------------------------------------------------------------------------
# Cell list on every netlist and database
# ---------------------------------------------------------------------------
CHECK_CELL_FILES = build/binner_slice/synth.v build/binner_slice/final.odb $(CHECK_SLICE)/layout/final.v \
                   build/binner/synth.v build/binner/final.odb $(CHECK_TOP)/layout/final.v

check-cells-all: $(APPROVED_CELLS)
	@flow/check/cell_list.sh $(CHECK_BUILD)/cell_list.txt $(APPROVED_CELLS) $(CHECK_CELL_FILES)

# ---------------------------------------------------------------------------
# SLVT share, slice utilization and channels
# ---------------------------------------------------------------------------
check-area:
	@CHECK_SLICE_ODB=build/binner_slice/final.odb CHECK_SLICE_SCAN_ODB=build/binner_slice/3_scan.odb \
	  CHECK_TOP_ODB=build/binner/final.odb \
	  CHECK_SLVT_PCT=35 CHECK_UTILIZATION_PCT=53 CHECK_CHANNEL_UM=12 \
	  CHECK_RESULT=$(CHECK_BUILD)/area.txt \
	  $(CHECK_SESSION) area $(CHECK_BUILD)/area.txt $(CHECK_BUILD)/area/area.log 1800 \
	  $(CHECK_OPENROAD) flow/check/area.tcl

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# The slice first, then the top with the slice netlist linked in
SCAN_SLICE_NETLIST ?= $(CHECK_SLICE)/layout/final.v
SCAN_SLICE_CHAINS  ?= build/binner_slice/scan_chains.txt
SCAN_TOP_NETLIST   ?= $(CHECK_TOP)/layout/final.v
SCAN_TOP_CHAINS    ?= build/binner/scan_chains.txt
CHECK_SCAN          = $(PYTHON3) flow/check/scan_shift.py --platform $(APPROVED_PLATFORM) --threads $(CHECK_THREADS)
# The proof behind the func mode's untimed scan-port setup (flow/binner.sdc)
CHECK_SCAN_PORTS    = $(PYTHON3) flow/check/scan_ports.py

check-scan: $(APPROVED_CELLS)
	@failed=0; \
	$(CHECK_SCAN) --top binner_slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --work $(CHECK_BUILD)/scan_slice --result $(CHECK_BUILD)/scan_shift_binner_slice.txt || failed=1; \
	$(CHECK_SCAN) --top binner --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --block binner_slice --block-chains $(SCAN_SLICE_CHAINS) \
	  --work $(CHECK_BUILD)/scan_top \
	  --result $(CHECK_BUILD)/scan_shift_binner.txt || failed=1; \
	$(CHECK_SCAN_PORTS) --top binner_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --result $(CHECK_BUILD)/scan_ports_binner_slice.txt || failed=1; \
	$(CHECK_SCAN_PORTS) --top binner --netlist $(SCAN_TOP_NETLIST) --block binner_slice \
	  --result $(CHECK_BUILD)/scan_ports_binner.txt || failed=1; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------
check-reset:
	@flow/check/reset_check.sh $(CHECK_BUILD)/reset_four_state.txt $(CHECK_BUILD)/reset $(CHECK_RTL)

# ---------------------------------------------------------------------------
# Selftest
# ---------------------------------------------------------------------------
# Each check is fed a bad input and must reject it with its own verdict.
# The selftest results stay under their own folder, apart from the real ones.
SELFTEST       := $(CHECK_BUILD)/selftest
SELFTEST_EXPECT = flow/check/expect_fail.sh
SELFTEST_FLAT   = CHECK_PLATFORM=$(APPROVED_PLATFORM) CHECK_TOP_DIR=tests/cases/flat/top \
                  CHECK_SLICE_DIR=tests/cases/flat/slice CHECK_SDC=tests/cases/flat/binner.sdc \
                  SIGNOFF_MODE=func CHECK_CORNER=SS

check-selftest: $(APPROVED_CELLS)
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(SELFTEST_EXPECT) check-flat "flat_timing func SS FAIL setup_wns_ps -" -- \
	  env $(SELFTEST_FLAT) CHECK_REPORTS=$(SELFTEST)/flat CHECK_RESULT=$(SELFTEST)/flat_timing.txt \
	  $(CHECK_STA) flow/check/flat_timing.tcl || failed=1; \
	$(SELFTEST_EXPECT) check-clock "over the limit: insertion" "clock_insertion FAIL" -- \
	  env $(SELFTEST_FLAT) CHECK_RESULT=$(SELFTEST)/clock_insertion.txt \
	  CHECK_INSERTION_PS=1 CHECK_SLICE_INSERTION_PS=350 CHECK_SKEW_PS=1000 CHECK_SLICE_SKEW_PS=80 \
	  $(CHECK_STA) flow/check/clock_tree.tcl || failed=1; \
	$(SELFTEST_EXPECT) check-cells-all "NAND2xp5_ASAP7_75t_R .*NOT APPROVED" "cell_list FAIL 0 of 1" -- \
	  flow/check/cell_list.sh $(SELFTEST)/cell_list.txt $(APPROVED_CELLS) tests/cases/bad_cells.v || failed=1; \
	for case in slice_dense top_wide; do \
	  CHECK_PLATFORM=$(APPROVED_PLATFORM) CHECK_LEFS=tests/cases/area/binner_slice.lef \
	    CHECK_DEF=tests/cases/area/$$case.def CHECK_ODB=$(SELFTEST)/$$case.odb \
	    $(CHECK_OPENROAD) flow/check/def_to_odb.tcl > $(SELFTEST)/$$case.log 2>&1 || failed=1; \
	done; \
	$(SELFTEST_EXPECT) check-area "failed: slvt_share_binner_slice" "failed: slvt_share_binner$$" \
	  "failed: utilization" "failed: channels" "area FAIL" -- \
	  env CHECK_SLICE_ODB=$(SELFTEST)/slice_dense.odb CHECK_SLICE_SCAN_ODB=$(SELFTEST)/slice_dense.odb \
	  CHECK_TOP_ODB=$(SELFTEST)/top_wide.odb \
	  CHECK_SLVT_PCT=35 CHECK_UTILIZATION_PCT=53 CHECK_CHANNEL_UM=12 CHECK_RESULT=$(SELFTEST)/area.txt \
	  $(CHECK_OPENROAD) flow/check/area.tcl || failed=1; \
	$(SELFTEST_EXPECT) slice-check "FAIL  utilization at most 53%" "floorplan checks failed" -- \
	  env PLATFORM_DIR=$(APPROVED_PLATFORM) SLICE_BUILD=$(SELFTEST) SLICE_ROOT=$(CURDIR) \
	  SLICE_CHECK_DB=$(SELFTEST)/slice_dense.odb SLICE_CHECK_SCAN_DB=$(SELFTEST)/slice_dense.odb \
	  $(CHECK_OPENROAD) flow/slice/check_floorplan.tcl || failed=1; \
	$(SELFTEST_EXPECT) check-scan "scan_case FAIL 1 of 2 chains" -- \
	  $(CHECK_SCAN) --top scan_case --netlist tests/cases/scan/scan_case.v \
	  --chains tests/cases/scan/scan_case_chains.txt --work $(SELFTEST)/scan \
	  --result $(SELFTEST)/scan_shift.txt || failed=1; \
	$(SELFTEST_EXPECT) check-scan-ports "reaches leak/A" "second/SE is not driven from scan_en" \
	  "scan_ports scan_ports_bad FAIL" -- \
	  $(CHECK_SCAN_PORTS) --top scan_ports_bad --netlist tests/cases/scan/scan_ports_bad.v \
	  --result $(SELFTEST)/scan_ports.txt || failed=1; \
	$(SELFTEST_EXPECT) same-abstract "same_abstract FAIL: the top was planned on" -- \
	  flow/binner/same_abstract.sh tests/cases/area/binner_slice.lef tests/cases/abstract/binner_slice_taller.lef \
	  || failed=1; \
	$(SELFTEST_EXPECT) check-reset "flush_valid is 0*x$$" "reset_four_state FAIL checked" -- \
	  flow/check/reset_check.sh $(SELFTEST)/reset_four_state.txt $(SELFTEST)/reset \
	  tests/cases/reset_x_bad.sv || failed=1; \
	test $$failed -eq 0
