# ---------------------------------------------------------------------------
# slice_views.tcl  Interim slice abstract and timing model
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(SLICE_CORNER)
set tag      [dict get {slow SS typical TT fast FF} $corner]
set views    $::env(INTERIM_VIEWS)
set macros   {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}

# Libraries of one corner
# Each session loads a single corner, so every model keeps its own
# clock-to-output instead of the slow corner's.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    if {[string match *_250407.* $lib]} {
      continue
    }
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(SLICE_DB)

# Constraints without a driving cell
if {!([info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS))} {
  utl::error FLW 909 "Slice views must be written with BLOCK_VIEWS=1"
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Views
write_timing_model -library_name binner_slice_$tag -cell_name binner_slice $views/binner_slice_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/binner_slice.lef
}
