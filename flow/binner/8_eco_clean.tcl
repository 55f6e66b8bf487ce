# ---------------------------------------------------------------------------
# 8_eco_clean.tcl  Routing markers, fill and extraction of a repaired top
# ---------------------------------------------------------------------------
# Reads the database that a repair stage wrote after its detailed route
# (CLEAN_FROM: eco from 8_eco.tcl, touchup to touchup3 from the three rounds
# of 9_touchup.tcl), with the
# router's report, in a new session: routed again in the session that made
# them, a repair's markers came back unchanged on the slice (slice-route-4).
# Nets of markers lose their wires and are routed again, then the top gets
# its fill, and the database, DEF, netlist and parasitics are written as
# CLEAN_TO (repaired after the repair, touched and touched2 after the first
# two touch-up rounds, final after the third).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

set stages {eco 8_eco touchup 9_touchup touchup2 9_touchup2 touchup3 9_touchup3}
set from   $::env(CLEAN_FROM)
set to     $::env(CLEAN_TO)
if {![dict exists $stages $from]} {
  utl::error FLW 927 "CLEAN_FROM is $from, not one of [dict keys $stages]"
}
set stage [dict get $stages $from]

read_routed_binner $from

set block   [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M2-M7

# The repair's own report stays as its stage wrote it, so that this stage can
# run again from the same inputs; the router writes to a copy.
file copy -force $reports/${stage}_drc.rpt $reports/${stage}_clean_drc.rpt
eco_clear_markers $block $reports/${stage}_clean_drc.rpt

finish_binner_route $to

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_clock_skew -setup
report_clock_skew -hold
report_binner_corners ${stage}_clean
report_design_area
utl::info FLW 898 "[eco_drc_count $reports/${stage}_clean_drc.rpt] routing violations after the repair"
