# ---------------------------------------------------------------------------
# config.mk  Top synthesis settings for ORFS
# ---------------------------------------------------------------------------
BINNER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_LIST    := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(BINNER_ROOT)/rtl/binner.f)

# ---------------------------------------------------------------------------
# Design and platform
# ---------------------------------------------------------------------------
export DESIGN_NAME            = binner
export DESIGN_NICKNAME        = binner
export PLATFORM               = asap7
export PLATFORM_DIR           = $(BINNER_ROOT)/build/platform/asap7
export VERILOG_FILES          = $(foreach file,$(filter %.sv %.v,$(RTL_LIST)),$(firstword $(wildcard $(BINNER_ROOT)/$(file) $(BINNER_ROOT)/rtl/$(file)) $(file)))
export SDC_FILE               = $(BINNER_ROOT)/flow/binner.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0

# The slice is hardened on its own and enters the top as a block. The hook
# drops the parameters that slang leaves on the black-box instances.
export SYNTH_BLACKBOXES       = binner_slice
export SYNTH_CANONICALIZE_TCL = $(BINNER_ROOT)/flow/binner/canonicalize.tcl

# Synthesis maps at the slow corner, with LVT first so that flops and clock
# buffers are LVT. SLVT stays available to the logic, within its cell share.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT

# The SDC sets its period through a variable, which the flow's own scan of
# the file cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Adders are left to ABC, because the stock adder map needs HAxp5.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
