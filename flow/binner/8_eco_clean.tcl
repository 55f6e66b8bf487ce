# ---------------------------------------------------------------------------
# 8_eco_clean.tcl  Routing markers, fill and extraction of the repaired top
# ---------------------------------------------------------------------------
# Reads the database that 8_eco.tcl wrote after its detailed route, with the
# router's report, in a new session: routed again in the session that made
# them, a repair's markers came back unchanged on the slice (slice-route-4).
# Nets of markers lose their wires and are routed again, then the top gets
# its fill, and the final database, DEF, netlist and parasitics are written.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_routed_binner eco

set block   [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M2-M7

# The repair's own report stays as 8_eco.tcl wrote it, so that this stage can
# run again from the same inputs; the router writes to a copy.
file copy -force $reports/8_eco_drc.rpt $reports/8_eco_clean_drc.rpt
eco_clear_markers $block $reports/8_eco_clean_drc.rpt

finish_binner_route final

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_clock_skew -setup
report_clock_skew -hold
report_binner_corners 8_eco
report_design_area
utl::info FLW 898 "[eco_drc_count $reports/8_eco_clean_drc.rpt] routing violations after the repair"
