# -----------------------------------------------------------------------------
# 7_eco.tcl  Repair on the routed slice: clock slew, data slew, setup, hold
# -----------------------------------------------------------------------------
# Reads the routed database of 7_droute.tcl with its extracted parasitics,
# repairs what the extraction shows, routes the touched nets again and writes
# the slice's final database, DEF and parasitics.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_slice_corners
read_db $build/droute.odb
set ::clock_tree_built 1
read_slice_constraints
set_slice_estimates
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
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
# Detailed routing and fill
# -----------------------------------------------------------------------------
eco_detailed_route $block $reports/7_eco_drc.rpt
eco_clear_markers $block $reports/7_eco_drc.rpt

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 799 "Placement is not legal after fill: $message"
}
global_connect
check_slice_supplies

# The extractor drops the router's patches, so both are written first
write_db  $build/final.odb
write_def $build/final.def

# -----------------------------------------------------------------------------
# Extraction and reports
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

report_slice_arrivals $reports/7_eco_arrivals.txt
report_slice_clock
report_slice_corners 7_eco
report_design_area

utl::info FLW 800 "[eco_drc_count $reports/7_eco_drc.rpt] routing violations after the repair"
