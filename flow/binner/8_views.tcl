# ---------------------------------------------------------------------------
# 8_views.tcl  Abstract and timing model of the routed top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set out $build
if {[info exists ::env(BINNER_VIEW_DIR)]} {
  set out $::env(BINNER_VIEW_DIR)
}
file mkdir $out

# One corner a session. With several loaded, every model would carry the slow
# corner's clock-to-output and hide hold misses at the chip level.
set corner $::env(BINNER_CORNER)
set tag    [dict get {slow SS typical TT fast FF} $corner]

source $platform/liberty_suppressions.tcl
foreach lib [binner_cell_libraries $tag] {
  read_liberty $lib
}
read_liberty $views/binner_slice_$tag.lib

read_db $build/final.odb
read_spef $build/final.spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC leaves out the driving cell under BLOCK_VIEWS, which would otherwise
# be counted into every arc of the clock ports.
if {!([info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS))} {
  utl::error FLW 908 "Views must be written with BLOCK_VIEWS=1"
}
set ::clock_tree_built 1
read_binner_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
write_timing_model -library_name binner_$tag -cell_name binner $out/binner_$tag.lib

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/binner.lef
}
