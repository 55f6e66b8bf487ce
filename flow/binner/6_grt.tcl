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
# Hold is repaired 10 ps inside the limit. The top lost 13.5 ps of hold at FF
# from the repaired global routes to its routed, extracted database in
# top-route-4 (+6.7 to -6.8 ps, as sign-off read it in top-so-1), but a wider
# margin stalls the repair: 25 ps put 8,727 endpoints under repair and 15 ps
# 2,783, and neither repair had ended after 15 minutes (top-route-6), where
# 10 ps took 315 endpoints and the whole stage 20 minutes.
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
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Drivers left over the slew limit
# ---------------------------------------------------------------------------
# The last global route can take a net on a longer way than the one the
# second repair timed. A buffer or inverter left driving such a net over the
# slew limit is given a drive at least four times as strong, in place, and
# its nets are routed again (top-route-6 at global route: four INVx2 on the
# column 3 broadcast bits, 337.6 to 341.3 ps at SS against 320).
proc slew_violator_drivers {} {
  set drivers {}
  foreach corner {slow typical fast} {
    tee -quiet -variable text [list report_check_types -scenes $corner -max_slew -violators -digits 3]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
        continue
      }
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach driver $pin {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[lsearch -exact $drivers $cell] < 0} {
          lappend drivers $cell
        }
      }
    }
  }
  return $drivers
}

proc stronger_master {master} {
  if {![regexp {^(INV|BUF)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master match base drive strong suffix]} {
    return ""
  }
  set choices {}
  foreach lib_cell [get_lib_cells ${base}x*$suffix] {
    set name [get_name $lib_cell]
    if {[regexp "^${base}x(\\d+)f?${suffix}\$" $name match size] && $size >= 4 * $drive} {
      lappend choices [list $size $name]
    }
  }
  if {[llength $choices] == 0} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $choices] 0 1]
}

set drivers [slew_violator_drivers]
if {[llength $drivers] > 0} {
  global_route -start_incremental
  set resized 0
  foreach cell $drivers {
    set master [get_property [get_cells $cell] ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq "" || [string match clkbuf_trunk_* $cell]} {
      utl::warn FLW 894 "$cell ($master) drives a net over the slew limit and is left as it is"
      continue
    }
    replace_cell $cell $stronger
    utl::info FLW 895 "$cell $master -> $stronger"
    incr resized
  }
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 896 "Placement is not legal after resizing: $message"
  }
  global_route -end_incremental -congestion_report_file $reports/6_congestion_resized.rpt
  estimate_parasitics -global_routing
  utl::info FLW 897 "$resized drivers over the slew limit resized"
}

write_guides $build/6_route.guide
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
