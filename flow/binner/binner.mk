# ---------------------------------------------------------------------------
# binner.mk  Top synthesis, cell check and early sign-off
# ---------------------------------------------------------------------------
BINNER_BUILD   := build/binner
BINNER_ORFS    := $(abspath $(BINNER_BUILD)/orfs)
BINNER_RESULTS := $(BINNER_ORFS)/results/asap7/binner/base
BINNER_LIST    := $(filter %.sv %.v,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' rtl/binner.f 2>/dev/null))
BINNER_RTL     := $(foreach file,$(BINNER_LIST),$(firstword $(wildcard $(file) rtl/$(file)) $(file)))
FLOW_HOME      ?= /opt/orfs/flow
PYTHON3        ?= python3

# Cells kept out of synthesis
# Scan flops are swapped in after synthesis, and clock gates come only from
# the clock_gate wrapper. DFFHQx4 has no scan twin, and DFFASRHQNx1 has an
# asynchronous set and reset, which no scan flop has.
BINNER_DONT_USE := SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

.PHONY: binner-synth binner-cells binner-early

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
binner-synth: $(BINNER_BUILD)/synth.v

$(BINNER_BUILD)/synth.v: $(BINNER_RTL) rtl/binner.f flow/binner/config.mk flow/binner/canonicalize.tcl flow/binner.sdc \
                         build/platform/approved_cells.txt
	rm -rf $(BINNER_ORFS)
	mkdir -p $(BINNER_ORFS)
	$(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/binner/config.mk) \
	  WORK_HOME=$(BINNER_ORFS) \
	  NUM_CORES=4 \
	  DONT_USE_CELLS="$(BINNER_DONT_USE)" \
	  $(BINNER_RESULTS)/1_2_yosys.v
	cp $(BINNER_RESULTS)/1_2_yosys.v $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
binner-cells: $(BINNER_BUILD)/synth.v
	$(PYTHON3) flow/platform/check_cells.py --block binner_slice $<

binner-early: $(BINNER_BUILD)/synth.v
	signoff run signoff/binner.toml --early $< --out build/signoff_early_binner
