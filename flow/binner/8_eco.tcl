# ---------------------------------------------------------------------------
# 8_eco.tcl  Timing repair on the routed top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_binner_corners
read_db $build/final.odb
set ::clock_tree_built 1
read_binner_constraints
set_binner_estimates

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_binner_corners 8_eco_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only new and resized cells may move: every placed cell is locked while
# the repaired cells are legalized, and released again afterwards.
remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

repair_timing -hold -hold_margin 10 -max_buffer_percent 5

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 887 "Placement is not legal after the repair: $message"
}

# The router keeps a net's old wires unless they are taken off, so every
# net on a new or resized cell is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 888 "[dict size $touched] nets routed again after the repair"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed routing and fill
# ---------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/8_eco_drc.rpt \
  -verbose 1

write_db $build/8_routed.odb
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 889 "Placement is not legal after fill: $message"
}
global_connect
check_binner_supplies

write_db  $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v

# ---------------------------------------------------------------------------
# Extraction and reports
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_binner_corners 8_eco
report_design_area

set drc_count 0
if {[file exists $reports/8_eco_drc.rpt]} {
  set handle [open $reports/8_eco_drc.rpt]
  set drc_count [regexp -all {violation type} [read $handle]]
  close $handle
}
utl::info FLW 890 "$drc_count routing violations after the repair"
