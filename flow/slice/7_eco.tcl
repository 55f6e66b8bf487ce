# -----------------------------------------------------------------------------
# 7_eco.tcl  Repair on the routed slice: clock slew, data slew, setup, hold
# -----------------------------------------------------------------------------
# Reads the routed database of 7_droute.tcl with its extracted parasitics,
# repairs what the extraction shows, routes the touched nets again and writes
# the slice's final database, DEF and parasitics.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_routed_slice droute
foreach corner {slow fast} {
  read_spef -corner $corner $build/droute.spef
}

set platform_dir $::env(PLATFORM_DIR)
set reports      $build/reports
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
file mkdir $reports

report_slice_corners 7_eco_before
report_tns -max -digits 1

set before [eco_masters $block]

remove_fillers
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
# Sign-off limits clock slew to 60 ps at the typical corner. The slow corner,
# which this session times, is about 1.3 times slower, so a register clock
# pin over 70 ps here is taken as over the limit. Where a leaf net has such
# pins, those pins get a buffer of their own beside them: the misses sit at
# the far ends of long leaf wires (run slice-so-1: 95 ps at u_coverage, 31 ps
# of wire delay behind a driver at 22 ps).
set clock_slew_limit 70.0
set split_nets 0
set split_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set slow_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_flop [$iterm getInst]]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
      lappend slow_pins $pin
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $slow_pins] == 0} {
    continue
  }
  set count [llength $slow_pins]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins $slow_pins \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
    -buffer_name clkbuf_eco_$split_nets -net_name clknet_eco_$split_nets
  incr split_nets
  incr split_pins $count
}
utl::info FLW 796 "$split_pins register clock pins over $clock_slew_limit ps on $split_nets leaf nets moved to buffers of their own"

# -----------------------------------------------------------------------------
# Data slew, setup and hold
# -----------------------------------------------------------------------------
repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 2

# -----------------------------------------------------------------------------
# Placement of new and resized cells
# -----------------------------------------------------------------------------
set message [eco_legalize $block $before]
if {$message ne ""} {
  utl::error FLW 797 "Placement is not legal after the repair: $message"
}
lassign [eco_clear_touched $block $before] changed touched
utl::info FLW 798 "$changed new or resized cells, $touched nets routed again"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# The router's markers are cleared by 7_eco_clean.tcl in a session of its own.
# Routed again in this session, the nets of the 130 markers of slice-route-3
# came back with the same 130 in each of three rounds (run slice-route-4); in
# a new session from the written database they routed clean at once.
eco_detailed_route $block $reports/7_eco_drc.rpt
write_db $build/eco.odb
utl::info FLW 800 "[eco_drc_count $reports/7_eco_drc.rpt] routing violations after the repair's detailed route"
