# -----------------------------------------------------------------------------
# slice.mk  Slice synthesis, floorplan and placement targets
# -----------------------------------------------------------------------------

SLICE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW     := $(SLICE_ROOT)/flow/slice
SLICE_BUILD    := $(SLICE_ROOT)/build/binner_slice
SLICE_PLATFORM  = $(abspath $(APPROVED_PLATFORM))
SLICE_SDC      := $(SLICE_ROOT)/flow/binner_slice.sdc
FLOW_HOME      ?= /opt/orfs/flow
OPENROAD       ?= openroad

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-ci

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
SLICE_OPENROAD = env $(SLICE_ENV) $(OPENROAD) -no_init -exit -threads 6

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so it is given on make's command
# line. DFFHQx4 goes because it has no scan twin, which leaves DFFHQN.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS     = $(MAKE) -C $(FLOW_HOME) -j4 \
                 DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
                 PLATFORM_DIR=$(SLICE_PLATFORM) \
                 WORK_HOME=$(SLICE_BUILD)/orfs \
                 NUM_CORES=4 \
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
	  $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/3_scan.tcl)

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
