# -----------------------------------------------------------------------------
# 8_views.tcl  Abstract and timing model of the routed slice
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner a session. With several loaded, every model would carry the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(SLICE_CORNER)
set tag    [dict get {slow SS typical TT fast FF} $corner]

read_slice_corners [list $corner]
read_db $build/final.odb
set ::clock_tree_built 1
read_slice_constraints
read_spef $build/final.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The SDC leaves out the driving cell under BLOCK_VIEWS, which would otherwise
# be counted into every arc of the clock port.
if {!$::env(BLOCK_VIEWS)} {
  utl::error FLW 791 "Views must be written with BLOCK_VIEWS=1"
}
write_timing_model -library_name binner_slice_$tag -cell_name binner_slice \
  $build/binner_slice_$tag.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/binner_slice.lef
}
