# ---------------------------------------------------------------------------
# trunk_report.tcl  Clock arrivals along the trunk, on estimated or routed wires
# ---------------------------------------------------------------------------
# A diagnostic, not a stage: it writes nothing to the database. With
# TRUNK_DB=6_grt it reads the global-route database and estimates parasitics
# from the global routes, as 6_grt.tcl does; with TRUNK_DB=droute (or final)
# it reads the routed database and its extracted SPEF. Each trunk buffer's
# input and output arrival, its cell delay and its output net, and the
# slice clock pins are written to TRUNK_OUT, so that the two databases can
# be compared stage by stage.
#
#   make binner-trunk-report TRUNK_DB=droute

source [file join [file dirname [info script]] load.tcl]

set name $::env(TRUNK_DB)
set out  $::env(TRUNK_OUT)
set corners {slow typical fast}

read_binner_corners $corners
read_db $build/$name.odb
set ::clock_tree_built 1
read_binner_constraints
set_binner_estimates
if {[file exists $build/$name.spef] && $name ne "6_grt"} {
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
  set source "extracted $name.spef"
} else {
  estimate_parasitics -global_routing
  set source "global routes"
}
read_binner_constraints

set handle [open $out w]
puts $handle "# Trunk arrivals at the slow corner (max rise), $source"
set block [ord::get_db_block]
foreach buffer [lsort -dictionary [lmap cell [get_cells clkbuf_trunk_*] {get_full_name $cell}]] {
  set a [get_property [get_pins $buffer/A] arrival_max_rise]
  set y [get_property [get_pins $buffer/Y] arrival_max_rise]
  set net [[[$block findInst $buffer] findITerm Y] getNet]
  puts $handle [format "%-34s A %6.1f  Y %6.1f  cell %5.1f ps  net %s" \
    $buffer $a $y [expr {$y - $a}] [$net getName]]
}
foreach pin [lsort -dictionary [lmap pin [get_pins -hierarchical */core_clk] {get_full_name $pin}]] {
  if {[string match *u_slice* $pin]} {
    puts $handle [format "%-34s %6.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
}
close $handle
utl::info FLW 910 "Trunk arrivals written to $out ($source)"
