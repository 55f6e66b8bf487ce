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

# ---------------------------------------------------------------------------
# Physical design
# ---------------------------------------------------------------------------
# The slice views are interim ones, written from the newest slice database,
# until the slice's own views exist. Switching is this one line.
SLICE_VIEWS    ?= build/binner_top/interim
INTERIM_VIEWS  := build/binner_top/interim
SLICE_LATEST   ?= $(lastword $(wildcard build/binner_slice/placed.odb build/binner_slice/5_cts.odb))

BINNER_ROOT    := $(abspath .)
BINNER_FLOW    := $(BINNER_ROOT)/flow/binner
BINNER_ENV      = PLATFORM_DIR=$(abspath $(APPROVED_PLATFORM)) BINNER_BUILD=$(abspath $(BINNER_BUILD)) \
                  BINNER_SDC=$(BINNER_ROOT)/flow/binner.sdc BINNER_ROOT=$(BINNER_ROOT) \
                  SLICE_VIEWS=$(abspath $(SLICE_VIEWS))
BINNER_OPENROAD = env $(BINNER_ENV) openroad -no_init -exit -threads 4
# Detailed routing is most of the top's run and runs alone, so it takes twelve
BINNER_ROUTE_OPENROAD = env $(BINNER_ENV) openroad -no_init -exit -threads 12

# The top is planned, from its floorplan to its first detailed route, on
# SLICE_PLAN_VIEWS, and repaired, touched up and streamed on SLICE_VIEWS. Both
# are the slice's own views unless make signoff plans the top on the early
# views of the globally routed slice (slice-early-views) while the slice
# routes. The abstract is in the top's database from its floorplan on, so the
# repair starts only when the two abstracts are the same file byte for byte;
# the timing models may differ, since every stage from the repair on reads
# SLICE_VIEWS.
SLICE_PLAN_VIEWS     ?= $(SLICE_VIEWS)
BINNER_PLAN_ENV       = $(BINNER_ENV) SLICE_VIEWS=$(abspath $(SLICE_PLAN_VIEWS))
BINNER_PLAN_OPENROAD  = env $(BINNER_PLAN_ENV) openroad -no_init -exit -threads 4
BINNER_PLAN_ROUTE_OPENROAD = env $(BINNER_PLAN_ENV) openroad -no_init -exit -threads 12

.PHONY: binner-trunk-trial binner-trunk-report binner-views binner-bumps binner-floorplan binner-place binner-cts binner-grt binner-plan binner-route binner-gds binner-check \
        binner-picture binner-always
binner-always:

# Each stage depends on a checksum file that changes only when the content of
# one of its inputs changes, so a touched but unchanged file redoes nothing.
define binner_checksum
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Interim slice views, one openroad session a corner
$(INTERIM_VIEWS)/views.stamp: $(SLICE_LATEST) flow/binner_slice.sdc $(BINNER_FLOW)/slice_views.tcl
	@mkdir -p $(INTERIM_VIEWS)
	for corner in slow typical fast; do \
	  PLATFORM_DIR=$(abspath $(APPROVED_PLATFORM)) SLICE_CORNER=$$corner BLOCK_VIEWS=1 \
	  INTERIM_VIEWS=$(abspath $(INTERIM_VIEWS)) SLICE_DB=$(abspath $(SLICE_LATEST)) \
	  SLICE_SDC=$(BINNER_ROOT)/flow/binner_slice.sdc \
	    openroad -no_init -exit -threads 4 -log $(INTERIM_VIEWS)/views_$$corner.log \
	    $(BINNER_FLOW)/slice_views.tcl || exit 1; \
	done
	touch $@

binner-views: $(INTERIM_VIEWS)/views.stamp

BINNER_VIEW_FILES = $(SLICE_VIEWS)/binner_slice.lef $(foreach tag,SS TT FF,$(SLICE_VIEWS)/binner_slice_$(tag).lib)
BINNER_PLAN_VIEW_FILES = $(SLICE_PLAN_VIEWS)/binner_slice.lef \
                         $(foreach tag,SS TT FF,$(SLICE_PLAN_VIEWS)/binner_slice_$(tag).lib)

# Floorplan and power grid
$(BINNER_BUILD)/floorplan.md5: binner-always $(BINNER_BUILD)/synth.v
	$(call binner_checksum,$(BINNER_BUILD)/synth.v flow/binner.sdc $(BINNER_PLAN_VIEW_FILES) \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/1_floorplan.tcl)

$(BINNER_BUILD)/1_floorplan.odb: $(BINNER_BUILD)/floorplan.md5
	@mkdir -p $(BINNER_BUILD)/logs
	$(BINNER_PLAN_OPENROAD) -log $(BINNER_BUILD)/logs/1_floorplan.log $(BINNER_FLOW)/1_floorplan.tcl

$(BINNER_BUILD)/pdn.md5: binner-always $(BINNER_BUILD)/1_floorplan.odb
	$(call binner_checksum,$(BINNER_BUILD)/1_floorplan.odb $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/2_pdn.tcl)

$(BINNER_BUILD)/2_pdn.odb: $(BINNER_BUILD)/pdn.md5
	$(BINNER_PLAN_OPENROAD) -log $(BINNER_BUILD)/logs/2_pdn.log $(BINNER_FLOW)/2_pdn.tcl

binner-floorplan: $(BINNER_BUILD)/2_pdn.odb

# Bump feed points for the [power] table of signoff/binner.toml
binner-bumps: $(BINNER_BUILD)/2_pdn.odb
	@$(BINNER_OPENROAD) $(BINNER_FLOW)/bump_sources.tcl | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'

# Scan and placement
$(BINNER_BUILD)/scan.md5: binner-always $(BINNER_BUILD)/2_pdn.odb
	$(call binner_checksum,$(BINNER_BUILD)/2_pdn.odb rtl/synchronizer.sv \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/3_scan.tcl $(BINNER_ROOT)/flow/scan_swap.tcl)

$(BINNER_BUILD)/3_scan.odb: $(BINNER_BUILD)/scan.md5
	$(BINNER_PLAN_OPENROAD) -log $(BINNER_BUILD)/logs/3_scan.log $(BINNER_FLOW)/3_scan.tcl

$(BINNER_BUILD)/place.md5: binner-always $(BINNER_BUILD)/3_scan.odb
	$(call binner_checksum,$(BINNER_BUILD)/3_scan.odb flow/binner.sdc \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/4_place.tcl)

$(BINNER_BUILD)/placed.odb: $(BINNER_BUILD)/place.md5
	$(BINNER_PLAN_OPENROAD) -log $(BINNER_BUILD)/logs/4_place.log $(BINNER_FLOW)/4_place.tcl

binner-place: $(BINNER_BUILD)/placed.odb

# Clock tree
$(BINNER_BUILD)/cts.md5: binner-always $(BINNER_BUILD)/placed.odb
	$(call binner_checksum,$(BINNER_BUILD)/placed.odb flow/binner.sdc \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/5_cts.tcl)

$(BINNER_BUILD)/5_cts.odb: $(BINNER_BUILD)/cts.md5
	$(BINNER_PLAN_OPENROAD) -log $(BINNER_BUILD)/logs/5_cts.log $(BINNER_FLOW)/5_cts.tcl

binner-cts: $(BINNER_BUILD)/5_cts.odb

# Routing
$(BINNER_BUILD)/grt.md5: binner-always $(BINNER_BUILD)/5_cts.odb
	$(call binner_checksum,$(BINNER_BUILD)/5_cts.odb flow/binner.sdc \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/6_grt.tcl)

$(BINNER_BUILD)/6_grt.odb: $(BINNER_BUILD)/grt.md5
	$(BINNER_PLAN_OPENROAD) -log $(BINNER_BUILD)/logs/6_grt.log $(BINNER_FLOW)/6_grt.tcl

$(BINNER_BUILD)/route.md5: binner-always $(BINNER_BUILD)/6_grt.odb
	$(call binner_checksum,$(BINNER_BUILD)/6_grt.odb flow/binner.sdc \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/7_route.tcl $(BINNER_ROOT)/flow/eco.tcl)

$(BINNER_BUILD)/droute.odb: $(BINNER_BUILD)/route.md5
	$(BINNER_PLAN_ROUTE_OPENROAD) -log $(BINNER_BUILD)/logs/7_route.log $(BINNER_FLOW)/7_route.tcl

$(BINNER_BUILD)/droute.spef: $(BINNER_BUILD)/droute.odb

# Slew and hold repair on the routed top, then the router's markers, fill and
# extraction in a session of their own (repaired.*); a touch-up on that
# extraction, and its markers, fill and extraction again (touched.*); two more
# rounds, each on the extraction of the one before, that repair setup as well
# (touched2.*, final.*)
$(BINNER_BUILD)/eco.md5: binner-always $(BINNER_BUILD)/droute.odb
	$(call binner_checksum,$(BINNER_BUILD)/droute.odb $(BINNER_BUILD)/droute.spef flow/binner.sdc \
	  $(BINNER_VIEW_FILES) $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/8_eco.tcl $(BINNER_ROOT)/flow/eco.tcl)

$(BINNER_BUILD)/eco.odb: $(BINNER_BUILD)/eco.md5
	$(BINNER_FLOW)/same_abstract.sh $(SLICE_PLAN_VIEWS)/binner_slice.lef $(SLICE_VIEWS)/binner_slice.lef
	$(BINNER_ROUTE_OPENROAD) -log $(BINNER_BUILD)/logs/8_eco.log $(BINNER_FLOW)/8_eco.tcl

$(BINNER_BUILD)/clean.md5: binner-always $(BINNER_BUILD)/eco.odb
	$(call binner_checksum,$(BINNER_BUILD)/eco.odb $(BINNER_BUILD)/reports/8_eco_drc.rpt flow/binner.sdc \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/8_eco_clean.tcl $(BINNER_ROOT)/flow/eco.tcl)

$(BINNER_BUILD)/repaired.odb: $(BINNER_BUILD)/clean.md5
	CLEAN_FROM=eco CLEAN_TO=repaired \
	  $(BINNER_ROUTE_OPENROAD) -log $(BINNER_BUILD)/logs/8_eco_clean.log $(BINNER_FLOW)/8_eco_clean.tcl

$(BINNER_BUILD)/repaired.spef: $(BINNER_BUILD)/repaired.odb

$(BINNER_BUILD)/touchup.md5: binner-always $(BINNER_BUILD)/repaired.odb
	$(call binner_checksum,$(BINNER_BUILD)/repaired.odb $(BINNER_BUILD)/repaired.spef flow/binner.sdc \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/9_touchup.tcl $(BINNER_ROOT)/flow/eco.tcl)

$(BINNER_BUILD)/touchup.odb: $(BINNER_BUILD)/touchup.md5
	$(BINNER_ROUTE_OPENROAD) -log $(BINNER_BUILD)/logs/9_touchup.log $(BINNER_FLOW)/9_touchup.tcl

$(BINNER_BUILD)/touchup_clean.md5: binner-always $(BINNER_BUILD)/touchup.odb
	$(call binner_checksum,$(BINNER_BUILD)/touchup.odb $(BINNER_BUILD)/reports/9_touchup_drc.rpt flow/binner.sdc \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/8_eco_clean.tcl $(BINNER_ROOT)/flow/eco.tcl)

$(BINNER_BUILD)/touched.odb: $(BINNER_BUILD)/touchup_clean.md5
	CLEAN_FROM=touchup CLEAN_TO=touched \
	  $(BINNER_ROUTE_OPENROAD) -log $(BINNER_BUILD)/logs/9_touchup_clean.log $(BINNER_FLOW)/8_eco_clean.tcl

$(BINNER_BUILD)/touched.spef: $(BINNER_BUILD)/touched.odb

# The second and third rounds of the touch-up, each on the extraction of the
# round before (9_touchup.tcl, TOUCHUP_ROUND)
define binner_touchup_round
$(BINNER_BUILD)/touchup$(1).md5: binner-always $(BINNER_BUILD)/$(2).odb
	$$(call binner_checksum,$(BINNER_BUILD)/$(2).odb $(BINNER_BUILD)/$(2).spef flow/binner.sdc \
	  $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/9_touchup.tcl $(BINNER_ROOT)/flow/eco.tcl)

$(BINNER_BUILD)/touchup$(1).odb: $(BINNER_BUILD)/touchup$(1).md5
	TOUCHUP_ROUND=$(1) \
	  $$(BINNER_ROUTE_OPENROAD) -log $(BINNER_BUILD)/logs/9_touchup$(1).log $(BINNER_FLOW)/9_touchup.tcl

$(BINNER_BUILD)/touchup$(1)_clean.md5: binner-always $(BINNER_BUILD)/touchup$(1).odb
	$$(call binner_checksum,$(BINNER_BUILD)/touchup$(1).odb $(BINNER_BUILD)/reports/9_touchup$(1)_drc.rpt \
	  flow/binner.sdc $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/8_eco_clean.tcl $(BINNER_ROOT)/flow/eco.tcl)

$(BINNER_BUILD)/$(3).odb: $(BINNER_BUILD)/touchup$(1)_clean.md5
	CLEAN_FROM=touchup$(1) CLEAN_TO=$(3) \
	  $$(BINNER_ROUTE_OPENROAD) -log $(BINNER_BUILD)/logs/9_touchup$(1)_clean.log $(BINNER_FLOW)/8_eco_clean.tcl

$(BINNER_BUILD)/$(3).spef: $(BINNER_BUILD)/$(3).odb
endef
$(eval $(call binner_touchup_round,2,touched,touched2))
$(eval $(call binner_touchup_round,3,touched2,final))

$(BINNER_BUILD)/final.def $(BINNER_BUILD)/final.spef $(BINNER_BUILD)/final.v: $(BINNER_BUILD)/final.odb

binner-grt: $(BINNER_BUILD)/6_grt.odb

# The top planned and routed once, on SLICE_PLAN_VIEWS
binner-plan: $(BINNER_BUILD)/droute.odb

binner-route: $(BINNER_BUILD)/final.odb

# Picture of the routed top, drawn offscreen by the GUI's renderer
binner-picture: $(BINNER_BUILD)/final.odb $(BINNER_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(BINNER_OPENROAD) -log $(BINNER_BUILD)/logs/picture.log $(BINNER_FLOW)/picture.tcl

# Floorplan and scan targets on the placed top
# Trunk arrivals on one database, for comparing estimated and routed wires
# (trunk_report.tcl)
TRUNK_DB ?= droute
binner-trunk-report:
	TRUNK_DB=$(TRUNK_DB) TRUNK_OUT=$(abspath $(BINNER_BUILD))/reports/trunk_$(TRUNK_DB).txt \
	  $(BINNER_OPENROAD) -log $(BINNER_BUILD)/logs/trunk_$(TRUNK_DB).log $(BINNER_FLOW)/trunk_report.tcl

# The trunk routed again under a changed rule (trunk_trial.tcl): spacing or
# width, at TRIAL_THREADS beside other runs
TRUNK_TRIAL   ?= width
TRIAL_THREADS ?= 4
binner-trunk-trial:
	env $(BINNER_ENV) TRUNK_TRIAL=$(TRUNK_TRIAL) openroad -no_init -exit -threads $(TRIAL_THREADS) \
	  -log $(BINNER_BUILD)/logs/trunk_$(TRUNK_TRIAL).log $(BINNER_FLOW)/trunk_trial.tcl

binner-check: $(BINNER_BUILD)/placed.odb
	$(BINNER_OPENROAD) $(BINNER_FLOW)/check_floorplan.tcl

# GDS
# The technology file lists its LEFs relative to the DEF's folder, so KLayout
# streams from there. The slice's layout is merged once it exists. Until then
# the slice, like its memories, stays an empty cell, which GDS_ALLOW_EMPTY
# lets pass.
BINNER_PLATFORM   = $(abspath $(APPROVED_PLATFORM))
SLICE_GDS_FILE   ?= build/binner_slice/final.gds
BINNER_LEFS       = $(abspath $(BINNER_BUILD))/klayout_tech.lef \
                    $(foreach vt,L R SL,$(BINNER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(abspath $(SLICE_VIEWS))/binner_slice.lef
BINNER_CELL_GDS   = $(foreach vt,L R SL,$(BINNER_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                    $(abspath $(wildcard $(SLICE_GDS_FILE)))
BINNER_EMPTY_GDS  = $(if $(wildcard $(SLICE_GDS_FILE)),fake.*,fake.*|binner_slice)

$(BINNER_BUILD)/klayout.lyt: $(BINNER_BUILD)/final.odb
	cp $(BINNER_PLATFORM)/lef/asap7_tech_1x_201209.lef $(BINNER_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BINNER_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ \
	  --lef-files $(BINNER_LEFS) \
	  --reference-dir $(abspath $(BINNER_BUILD))

$(BINNER_BUILD)/final.gds: $(BINNER_BUILD)/final.def $(BINNER_BUILD)/klayout.lyt
	cd $(BINNER_BUILD) && GDS_ALLOW_EMPTY='$(BINNER_EMPTY_GDS)' klayout -zz \
	  -rd design_name=binner \
	  -rd in_def=final.def \
	  -rd in_files="$(BINNER_CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/7_gds.log 2>&1 || { tail -20 logs/7_gds.log; exit 1; }

binner-gds: $(BINNER_BUILD)/final.gds

# ---------------------------------------------------------------------------
# Views for chip integration
# ---------------------------------------------------------------------------
# One openroad session a corner, timed on the slice's own views as sign-off
# reads them. The views describe the database that sign-off judged, so this
# target never rebuilds it: the stamp holds the checksums of every input,
# and the views are written again only when one of them has changed. make
# views then compares the database's checksum with the top's sign-off run.
BINNER_VIEW_DIR     ?= $(BINNER_BUILD)
BINNER_VIEWS_STAMP  := $(BINNER_VIEW_DIR)/views.stamp
BINNER_VIEW_INPUTS   = $(abspath $(BINNER_BUILD))/final.odb $(abspath $(BINNER_BUILD))/final.spef \
                       $(foreach tag,SS TT FF,$(SLICE_BUILD)/binner_slice_$(tag).lib) \
                       $(BINNER_ROOT)/flow/binner.sdc $(BINNER_FLOW)/load.tcl $(BINNER_FLOW)/8_views.tcl
BINNER_VIEW_OUTPUTS  = $(addprefix $(BINNER_VIEW_DIR)/,binner.lef binner_SS.lib binner_TT.lib binner_FF.lib)
BINNER_VIEW_ENV      = PLATFORM_DIR=$(abspath $(APPROVED_PLATFORM)) BINNER_BUILD=$(abspath $(BINNER_BUILD)) \
                       BINNER_SDC=$(BINNER_ROOT)/flow/binner.sdc BINNER_ROOT=$(BINNER_ROOT) \
                       SLICE_VIEWS=$(SLICE_BUILD) BINNER_VIEW_DIR=$(abspath $(BINNER_VIEW_DIR))

$(BINNER_VIEWS_STAMP): binner-always
	@for file in $(BINNER_VIEW_INPUTS); do \
	  test -s $$file || { echo "top-views: $$file is missing"; exit 1; }; \
	done
	@if sha256sum --status -c $@ 2>/dev/null && ls $(BINNER_VIEW_OUTPUTS) > /dev/null 2>&1; then \
	  echo "top-views: $(BINNER_VIEW_DIR) is up to date"; \
	else \
	  mkdir -p $(BINNER_VIEW_DIR)/logs && rm -f $@ && \
	  for corner in slow typical fast; do \
	    env $(BINNER_VIEW_ENV) BINNER_CORNER=$$corner BLOCK_VIEWS=1 openroad -no_init -exit -threads 4 \
	      -log $(BINNER_VIEW_DIR)/logs/8_views_$$corner.log $(BINNER_FLOW)/8_views.tcl || exit 1; \
	  done && \
	  sha256sum $(BINNER_VIEW_INPUTS) > $@; \
	fi
