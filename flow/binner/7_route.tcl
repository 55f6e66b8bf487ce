# ---------------------------------------------------------------------------
# 7_route.tcl  Detailed routing on M2 to M7, fill and extraction (droute.*)
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_binner_corners
read_db $build/6_grt.odb
set ::clock_tree_built 1
read_binner_constraints
set_binner_estimates

set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M2-M7
read_guides $build/6_route.guide

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# ---------------------------------------------------------------------------
# Fill and extraction
# ---------------------------------------------------------------------------
# The routed database is droute.*; 8_eco.tcl repairs it into final.*.
write_db $build/7_routed.odb
finish_binner_route droute

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_clock_skew -setup
report_clock_skew -hold
report_binner_corners 7_route
report_design_area

set drc_count 0
if {[file exists $reports/7_route_drc.rpt]} {
  set handle [open $reports/7_route_drc.rpt]
  set drc_count [regexp -all {violation type} [read $handle]]
  close $handle
}
utl::info FLW 886 "$drc_count routing violations after detailed routing"
