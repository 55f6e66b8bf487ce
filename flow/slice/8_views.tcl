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

# The views go into the slice's build folder, or into SLICE_VIEW_DIR for the
# early views of the globally routed slice
set view_dir $build
if {[info exists ::env(SLICE_VIEW_DIR)]} {
  set view_dir $::env(SLICE_VIEW_DIR)
}
file mkdir $view_dir

# Views are normally written from the extracted final database. SLICE_VIEW_SOURCE
# = 6_grt writes early views from the globally routed database instead, timed
# on global-route estimates, so that the top can start before detailed routing.
set source final
if {[info exists ::env(SLICE_VIEW_SOURCE)]} {
  set source $::env(SLICE_VIEW_SOURCE)
}
read_db $build/$source.odb
set ::clock_tree_built 1
read_slice_constraints
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $build/final.spef
} else {
  set_slice_estimates
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M2-M6
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The SDC leaves out the driving cell under BLOCK_VIEWS, which would otherwise
# be counted into every arc of the clock port.
if {!$::env(BLOCK_VIEWS)} {
  utl::error FLW 791 "Views must be written with BLOCK_VIEWS=1"
}
write_timing_model -library_name binner_slice_$tag -cell_name binner_slice \
  $view_dir/binner_slice_$tag.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/binner_slice.lef
}
