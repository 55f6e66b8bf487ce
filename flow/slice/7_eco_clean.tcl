# -----------------------------------------------------------------------------
# 7_eco_clean.tcl  Routing markers, fill and extraction of the repaired slice
# -----------------------------------------------------------------------------
# Reads the database that 7_eco.tcl wrote after its detailed route, with the
# router's report, in a new session. Nets of markers that the incremental
# router left lose their wires and are routed again, then the slice gets its
# fill, and the final database, DEF and parasitics are written.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_routed_slice eco

set reports      $build/reports
set block        [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M2-M6

# -----------------------------------------------------------------------------
# Markers, fill and extraction
# -----------------------------------------------------------------------------
# The repair's own report stays as 7_eco.tcl wrote it, so that this stage
# can run again from the same inputs; the router writes to a copy.
file copy -force $reports/7_eco_drc.rpt $reports/7_eco_clean_drc.rpt
eco_clear_markers $block $reports/7_eco_clean_drc.rpt

finish_slice_route final

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_slice_arrivals $reports/7_eco_arrivals.txt
report_slice_clock
report_slice_corners 7_eco
report_design_area

utl::info FLW 806 "[eco_drc_count $reports/7_eco_clean_drc.rpt] routing violations after the repair"
