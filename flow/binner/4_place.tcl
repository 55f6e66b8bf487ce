# ---------------------------------------------------------------------------
# 4_place.tcl  Timing-driven placement of the spine
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_binner_libraries
read_db $build/3_scan.odb
read_binner_constraints
set_binner_estimates

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# Synthesis buffers go, and every port gets its own buffer at the edge
remove_buffers
buffer_ports

# South port buffers are held in the channel rows beside their pins while
# the spine is placed. Left to the placer they went to the spine, and the
# port nets ran 150 um over the lower slices unbuffered (0.70 ns of slew).
set die_bottom  [[$block getDieArea] yMin]
set core_bottom [[$block getCoreArea] yMin]
set held {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set iterms [[$bterm getNet] getITerms]
  if {[$box yMin] != $die_bottom || [llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}]
  $buffer setLocation $x $core_bottom
  $buffer setPlacementStatus FIRM
  lappend held $buffer
}
utl::info FLW 863 "[llength $held] south port buffers held beside their pins"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density 0.60
foreach buffer $held {
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# The broadcast and flush buses run up to 600 um along the spine, so long
# wires get repeaters here, ahead of the clock tree.
repair_design
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 861 "Placement is not legal: $message"
}
check_binner_macros
global_connect
check_binner_supplies
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constraint coverage
# ---------------------------------------------------------------------------
# The port resets reach only the synchronizers' first stages, which a
# set_max_delay bounds without a clocked check, so those two are expected.
tee -quiet -variable messages [list check_setup -verbose -unconstrained_endpoints]
puts -nonewline $messages
set unexpected 0
foreach line [split $messages "\n"] {
  set line [string trim $line]
  if {[regexp {^(\S+)/D$} $line match endpoint] && [in_synchronizer $endpoint]} {
    continue
  }
  if {$line ne "" && ![regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
    incr unexpected
  }
}
if {$unexpected > 0} {
  utl::error FLW 862 "Unconstrained endpoints or setup warnings after placement"
}

write_db $build/placed.odb

# ---------------------------------------------------------------------------
# Slow-corner timing
# ---------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/4_place_setup_paths.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/4_place_setup_endpoints.txt
report_design_area
tee -quiet -file $reports/4_place_cells.txt {report_cell_usage -verbose}
