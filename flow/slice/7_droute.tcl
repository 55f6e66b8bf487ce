# -----------------------------------------------------------------------------
# 7_droute.tcl  Detailed routing, fill and extraction
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_slice_corners
read_db $build/6_grt.odb
set ::clock_tree_built 1
read_slice_constraints
set_slice_estimates
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set platform_dir $::env(PLATFORM_DIR)
set reports      $build/reports

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# The guides are made again from the repaired placement of 6_route.tcl, with
# the same layers and adjustment, so that this stage can restart on its own.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion.rpt

detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# -----------------------------------------------------------------------------
# Fill and extraction
# -----------------------------------------------------------------------------
write_db $build/7_routed.odb
finish_slice_route droute

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_slice_arrivals $reports/6_route_arrivals.txt
report_slice_clock
report_slice_corners 6_route
report_design_area

set drc_count 0
if {[file exists $reports/6_route_drc.rpt]} {
  set handle [open $reports/6_route_drc.rpt]
  set drc_count [regexp -all {violation type} [read $handle]]
  close $handle
}
utl::info FLW 782 "$drc_count routing violations after detailed routing"
