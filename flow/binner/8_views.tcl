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
# binner.sdc drives every input with a BUFx2, which the timing model would
# count into every arc of the clock ports. set_driving_cell is stubbed out
# while the SDC is read. A stub that is never called stops the stage,
# because the SDC then drives its inputs in some other way.
set ::driving_cells_skipped 0
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  incr ::driving_cells_skipped
}
set ::clock_tree_built 1
read_binner_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {$::driving_cells_skipped == 0} {
  utl::error FLW 891 "binner.sdc set no driving cell, so the stub in 8_views.tcl is stale"
}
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
