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
# This route is only the extraction that 8_eco.tcl repairs on: that stage
# takes every signal wire off again and routes the repaired top whole. The
# router's first iteration lays every net's wires; the later ones, most of
# the time, only clear markers, which the repair's route clears in its turn.
# So this route stops after its first iteration (ROUTE_END_ITER, 0 for the
# router's full run).
set end_iter 1
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter $::env(ROUTE_END_ITER)
}
set route_args {}
if {$end_iter > 0} {
  set route_args [list -droute_end_iter $end_iter]
}
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -save_guide_updates \
  -verbose 1 \
  {*}$route_args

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
utl::info FLW 886 "$drc_count routing violations after detailed routing (end iteration $end_iter)"
