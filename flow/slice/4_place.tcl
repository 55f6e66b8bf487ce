# -----------------------------------------------------------------------------
# 4_place.tcl  Timing-driven placement and slow-corner timing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_slice_libraries
read_db $build/3_scan.odb
read_slice_constraints
set_slice_estimates

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Synthesis buffers go, and every port gets its own buffer at the edge
remove_buffers
buffer_ports

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density 0.60
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 751 "Placement is not legal: $message"
}
check_slice_macros
global_connect
check_slice_supplies
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraint coverage
# -----------------------------------------------------------------------------
tee -quiet -variable messages [list check_setup -verbose -unconstrained_endpoints]
puts -nonewline $messages
if {[regexp -nocase {unconstrained|warning} $messages]} {
  utl::error FLW 752 "Unconstrained endpoints after placement"
}

write_db $build/placed.odb

# -----------------------------------------------------------------------------
# Slow-corner timing
# -----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/4_place_setup_paths.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/4_place_setup_endpoints.txt
report_design_area
tee -quiet -file $reports/4_place_cells.txt {report_cell_usage -verbose}
