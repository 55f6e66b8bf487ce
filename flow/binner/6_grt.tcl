# ---------------------------------------------------------------------------
# 6_grt.tcl  Global routing and repair on routed wires
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_binner_corners {slow typical fast}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_binner_constraints
set_binner_estimates

set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# M8 and M9 carry only the power mesh. Clock nets that drive no register
# (the trunk and the trees' inner nets) stay on M5 to M7, so the trunk's long
# runs take M6 at the trunk rule's double width. On M2-M7 the router had run
# the trunk on M2 and M3 (run top-route-3), at about three times the
# resistance the tree was built for, and the slice clock pins came at 471 to
# 569 ps in place of the 317 ps estimated.
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_touch [get_nets clkbuf_trunk_*]
set_dont_touch [get_cells clkbuf_trunk_*]
set_global_routing_layer_adjustment M2-M7 0.25

# An overflow stops the stage here, with the congestion written for the GUI
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/6_congestion.rpt \
  -verbose

# Port budgets count from the registers' mean clock arrival, which moves by
# about 150 ps once routed parasitics exist, so the constraints are read
# again before the routes are judged.
estimate_parasitics -global_routing
read_binner_constraints
estimate_parasitics -global_routing
report_binner_corners 6_grt

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------
# Routed wires add misses that placement estimates did not show. They are
# repaired on the global routes and the design is then routed again from
# scratch. The incremental router stopped on the trunk's double-width nets
# (GRT-0228) in the middle of the setup repair.
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 883 "Placement is not legal after repair: $message"
}

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/6_congestion_repaired.rpt \
  -verbose
estimate_parasitics -global_routing

# The new routes detour round the inserted cells, and about 130 long spine
# nets (broadcast data into the outer columns) came out over the slew limit
# again. A second design repair on those routes left 4 at SS (run top-route-5).
repair_design -slew_margin 10
detailed_placement
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 893 "Placement is not legal after the second repair: $message"
}
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/6_congestion_repaired.rpt \
  -verbose
write_guides $build/6_route.guide
estimate_parasitics -global_routing
report_binner_corners 6_grt_repaired

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------
foreach buffer [lsort -dictionary [lmap cell [get_cells clkbuf_trunk_*] {get_full_name $cell}]] {
  puts [format "%-30s A %6.1f ps  Y %6.1f ps" $buffer \
    [get_property [get_pins $buffer/A] arrival_max_rise] [get_property [get_pins $buffer/Y] arrival_max_rise]]
}
set slice_arrivals {}
foreach pin [get_pins -hierarchical */core_clk] {
  if {[string match *u_slice* [get_full_name $pin]]} {
    set arrival [get_property $pin arrival_max_rise]
    lappend slice_arrivals $arrival
    puts [format "%-28s %6.1f ps" [get_full_name $pin] $arrival]
  }
}
set register_arrivals {}
set register_total    0.0
set registers [concat [get_cells -filter "ref_name =~ SDFH*" *] [get_cells -filter "ref_name =~ DFF*" *]]
foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
  if {[get_name [lindex [get_property $pin clocks] 0]] eq "core_clk"} {
    set arrival [get_property $pin arrival_max_rise]
    lappend register_arrivals $arrival
    set register_total [expr {$register_total + $arrival}]
  }
}
set first [tcl::mathfunc::min {*}$slice_arrivals]
set last  [tcl::mathfunc::max {*}$slice_arrivals]
utl::info FLW 884 [format "Slice clock pins at %.1f to %.1f ps (spread %.1f ps), %d top registers at %.1f ps mean" \
  $first $last [expr {$last - $first}] [llength $register_arrivals] \
  [expr {$register_total / [llength $register_arrivals]}]]

# ---------------------------------------------------------------------------
# Electrical limits
# ---------------------------------------------------------------------------
foreach corner {slow typical fast} {
  set file $reports/6_grt_${corner}_limits.txt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -digits 3 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  utl::info FLW 885 "$corner: [regexp -all {VIOLATED} $text] slew, capacitance and fanout violations"
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -max_count 5 -digits 3 >> $file
}

write_db $build/6_grt.odb
