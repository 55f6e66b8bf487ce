# -----------------------------------------------------------------------------
# config.mk  Slice synthesis settings for the ORFS Makefile
# -----------------------------------------------------------------------------

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design and platform
# -----------------------------------------------------------------------------
export DESIGN_NAME     = binner_slice
export DESIGN_NICKNAME = binner_slice
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(SLICE_ROOT)/build/platform/asap7

# Synthesis maps for the slow corner, because the flow's default is the fast one
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
# The macro models stay out of synthesis, where each macro is its Liberty cell
SLICE_FILE_LIST     = $(SLICE_ROOT)/rtl/binner_slice.f
SLICE_RTL           = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(SLICE_FILE_LIST) | grep -v '^[+-]')
export VERILOG_FILES = $(filter-out %/macros/%,$(addprefix $(SLICE_ROOT)/,$(SLICE_RTL)))
export SDC_FILE      = $(SLICE_ROOT)/flow/binner_slice.sdc

export SYNTH_HDL_FRONTEND = slang

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
SLICE_MACROS          = fakeram_256x64 fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Stock adders (FAx1, HAxp5) and the synth-internal ABC pass lose about 160 ps
# at 800 MHz on ASAP7, so the adders are left to ABC's delay script.
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# Units above about 1,000 NAND2 keep their module, so placed paths name their unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# Constants at a kept module's ports are folded into it. The link queues'
# unused ports and high data bits are tied where the allocator instantiates them.
export SYNTH_OPT_HIER          = 1

# Clock gates are the wrapper's own ICG instances, not inferred by Yosys
export SYNTH_CANONICALIZE_TCL  = $(SLICE_ROOT)/flow/slice/synth_clock_gates.tcl
