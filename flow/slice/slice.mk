# -----------------------------------------------------------------------------
# slice.mk  Slice flow targets from synthesis to views
# -----------------------------------------------------------------------------

SLICE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW     := $(SLICE_ROOT)/flow/slice
SLICE_BUILD    := $(SLICE_ROOT)/build/binner_slice
SLICE_PLATFORM  = $(abspath $(APPROVED_PLATFORM))
SLICE_SDC      := $(SLICE_ROOT)/flow/binner_slice.sdc
FLOW_HOME      ?= /opt/orfs/flow
OPENROAD       ?= openroad

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-ci \
        slice-cts slice-route slice-gds slice-views slice-early-views

# Each stage depends on a checksum file that changes only when the content of
# one of its inputs changes, so a touched but unchanged file redoes nothing.
define slice_checksum
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: slice-always
slice-always:

SLICE_ENV = PLATFORM_DIR=$(SLICE_PLATFORM) SLICE_BUILD=$(SLICE_BUILD) \
            SLICE_SDC=$(SLICE_SDC) SLICE_ROOT=$(SLICE_ROOT)
SLICE_OPENROAD = env $(SLICE_ENV) $(OPENROAD) -no_init -exit -threads 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 goes because it has no scan twin, which leaves DFFHQN.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS     = $(MAKE) -C $(FLOW_HOME) -j8 \
                 DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
                 PLATFORM_DIR=$(SLICE_PLATFORM) \
                 WORK_HOME=$(SLICE_BUILD)/orfs \
                 NUM_CORES=8 \
                 DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_RESULTS  = $(SLICE_BUILD)/orfs/results/asap7/binner_slice/base
SLICE_RTL      = $(addprefix $(SLICE_ROOT)/,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' \
                   $(SLICE_ROOT)/rtl/binner_slice.f 2>/dev/null | grep -v '^[+-]'))

$(SLICE_BUILD)/synth.md5: slice-always $(APPROVED_CELLS)
	$(call slice_checksum,$(SLICE_ROOT)/rtl/binner_slice.f $(SLICE_RTL) $(SLICE_SDC) \
	  $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/synth_clock_gates.tcl $(APPROVED_CELLS))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.md5
	$(SLICE_ORFS) clean_synth
	time $(SLICE_ORFS) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

slice-synth: $(SLICE_BUILD)/synth.v

# -----------------------------------------------------------------------------
# Floorplan and power grid
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/floorplan.md5: slice-always $(SLICE_BUILD)/synth.v
	$(call slice_checksum,$(SLICE_BUILD)/synth.v $(SLICE_SDC) \
	  $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/1_floorplan.tcl)

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/floorplan.md5
	@mkdir -p $(SLICE_BUILD)/logs
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/1_floorplan.log $(SLICE_FLOW)/1_floorplan.tcl

$(SLICE_BUILD)/pdn.md5: slice-always $(SLICE_BUILD)/1_floorplan.odb
	$(call slice_checksum,$(SLICE_BUILD)/1_floorplan.odb $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/2_pdn.tcl)

$(SLICE_BUILD)/2_pdn.odb: $(SLICE_BUILD)/pdn.md5
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/2_pdn.log $(SLICE_FLOW)/2_pdn.tcl

slice-floorplan: $(SLICE_BUILD)/2_pdn.odb

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/scan.md5: slice-always $(SLICE_BUILD)/2_pdn.odb
	$(call slice_checksum,$(SLICE_BUILD)/2_pdn.odb $(SLICE_ROOT)/rtl/synchronizer.sv \
	  $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/3_scan.tcl $(SLICE_ROOT)/flow/scan_swap.tcl)

$(SLICE_BUILD)/3_scan.odb: $(SLICE_BUILD)/scan.md5
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/3_scan.log $(SLICE_FLOW)/3_scan.tcl

$(SLICE_BUILD)/place.md5: slice-always $(SLICE_BUILD)/3_scan.odb
	$(call slice_checksum,$(SLICE_BUILD)/3_scan.odb $(SLICE_SDC) \
	  $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/4_place.tcl)

$(SLICE_BUILD)/placed.odb: $(SLICE_BUILD)/place.md5
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/4_place.log $(SLICE_FLOW)/4_place.tcl

# The picture is drawn by the GUI's renderer, which needs no display offscreen
$(SLICE_BUILD)/placed.png: $(SLICE_BUILD)/placed.odb $(SLICE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/picture.log $(SLICE_FLOW)/picture.tcl

slice-place: $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/placed.png

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
slice-check: $(SLICE_BUILD)/placed.odb
	$(SLICE_OPENROAD) $(SLICE_FLOW)/check_floorplan.tcl

# Every stage stops on its own failures: a constraint that matches nothing,
# an illegal macro, an unconnected supply or an unconstrained endpoint.
slice-ci: $(SLICE_BUILD)/placed.odb slice-check

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/cts.md5: slice-always $(SLICE_BUILD)/placed.odb
	$(call slice_checksum,$(SLICE_BUILD)/placed.odb $(SLICE_SDC) $(SLICE_FLOW)/load.tcl \
	  $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/5_cts.tcl)

$(SLICE_BUILD)/5_cts.odb: $(SLICE_BUILD)/cts.md5
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/5_cts.log $(SLICE_FLOW)/5_cts.tcl

slice-cts: $(SLICE_BUILD)/5_cts.odb

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
$(SLICE_BUILD)/route.md5: slice-always $(SLICE_BUILD)/5_cts.odb
	$(call slice_checksum,$(SLICE_BUILD)/5_cts.odb $(SLICE_SDC) $(SLICE_FLOW)/load.tcl \
	  $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/6_route.tcl)

$(SLICE_BUILD)/6_grt.odb: $(SLICE_BUILD)/route.md5
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/6_route.log $(SLICE_FLOW)/6_route.tcl

$(SLICE_BUILD)/droute.md5: slice-always $(SLICE_BUILD)/6_grt.odb
	$(call slice_checksum,$(SLICE_BUILD)/6_grt.odb $(SLICE_SDC) $(SLICE_FLOW)/load.tcl \
	  $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/7_droute.tcl $(SLICE_ROOT)/flow/eco.tcl)

$(SLICE_BUILD)/droute.odb: $(SLICE_BUILD)/droute.md5
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/7_droute.log $(SLICE_FLOW)/7_droute.tcl

$(SLICE_BUILD)/droute.def $(SLICE_BUILD)/droute.spef: $(SLICE_BUILD)/droute.odb

# Repair on the routed slice and its extraction: setup, hold and slew, with
# the touched nets routed again
$(SLICE_BUILD)/eco.md5: slice-always $(SLICE_BUILD)/droute.odb
	$(call slice_checksum,$(SLICE_BUILD)/droute.odb $(SLICE_BUILD)/droute.spef $(SLICE_SDC) \
	  $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/7_eco.tcl $(SLICE_ROOT)/flow/eco.tcl)

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.md5
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/7_eco.log $(SLICE_FLOW)/7_eco.tcl

# Routing markers that the repair's router left, fill and extraction, in a
# session of its own (see 7_eco_clean.tcl)
$(SLICE_BUILD)/clean.md5: slice-always $(SLICE_BUILD)/eco.odb
	$(call slice_checksum,$(SLICE_BUILD)/eco.odb $(SLICE_BUILD)/reports/7_eco_drc.rpt $(SLICE_SDC) \
	  $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/7_eco_clean.tcl $(SLICE_ROOT)/flow/eco.tcl)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/clean.md5
	time $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/7_eco_clean.log $(SLICE_FLOW)/7_eco_clean.tcl

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.spef: $(SLICE_BUILD)/final.odb

$(SLICE_BUILD)/routed.png: $(SLICE_BUILD)/final.odb $(SLICE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen SLICE_PICTURE=routed \
	  $(SLICE_OPENROAD) -log $(SLICE_BUILD)/logs/picture_routed.log $(SLICE_FLOW)/picture.tcl

slice-route: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/routed.png

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The technology file lists its LEFs relative to the DEF's folder, so KLayout
# streams from there. Without that the GDS loses its vias with only a warning.
# The memories are abstracts with no layout, which GDS_ALLOW_EMPTY lets pass.
SLICE_LEFS = $(SLICE_BUILD)/klayout_tech.lef \
             $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x32,$(SLICE_PLATFORM)/lef/$(macro).lef)
SLICE_GDS  = $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/klayout.lyt: $(SLICE_BUILD)/final.odb
	cp $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ \
	  --lef-files $(SLICE_LEFS) \
	  --reference-dir $(SLICE_BUILD)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/klayout.lyt
	cd $(SLICE_BUILD) && GDS_ALLOW_EMPTY='fake.*' time klayout -zz \
	  -rd design_name=binner_slice \
	  -rd in_def=final.def \
	  -rd in_files="$(SLICE_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/7_gds.log 2>&1 || { tail -20 logs/7_gds.log; exit 1; }

slice-gds: $(SLICE_BUILD)/final.gds

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------
# One openroad session a corner, each from the SDC without the driving cell
SLICE_VIEW_CORNERS = slow typical fast
SLICE_VIEW_TAG_slow    = SS
SLICE_VIEW_TAG_typical = TT
SLICE_VIEW_TAG_fast    = FF

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef \
                            $(SLICE_SDC) $(SLICE_FLOW)/8_views.tcl
	for corner in $(SLICE_VIEW_CORNERS); do \
	  SLICE_CORNER=$$corner BLOCK_VIEWS=1 $(SLICE_OPENROAD) \
	    -log $(SLICE_BUILD)/logs/8_views_$$corner.log $(SLICE_FLOW)/8_views.tcl || exit 1; \
	done
	touch $@

slice-views: $(SLICE_BUILD)/views.stamp

# Early views of the globally routed slice, timed on global-route estimates,
# on which the top is planned up to its first detailed route while the slice
# routes (SLICE_PLAN_VIEWS in binner.mk). The three corners run side by side,
# each in a session of its own.
SLICE_EARLY_VIEWS := $(SLICE_ROOT)/build/binner_slice_early

$(SLICE_EARLY_VIEWS)/views.stamp: $(SLICE_BUILD)/6_grt.odb $(SLICE_SDC) $(SLICE_FLOW)/8_views.tcl
	@mkdir -p $(SLICE_EARLY_VIEWS)/logs
	@rm -f $@
	pids=""; \
	for corner in $(SLICE_VIEW_CORNERS); do \
	  SLICE_CORNER=$$corner SLICE_VIEW_SOURCE=6_grt SLICE_VIEW_DIR=$(SLICE_EARLY_VIEWS) BLOCK_VIEWS=1 \
	    $(SLICE_OPENROAD) -log $(SLICE_EARLY_VIEWS)/logs/8_views_$$corner.log $(SLICE_FLOW)/8_views.tcl \
	    > /dev/null & pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0
	touch $@

slice-early-views: $(SLICE_EARLY_VIEWS)/views.stamp
