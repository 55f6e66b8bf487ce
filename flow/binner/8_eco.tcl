# ---------------------------------------------------------------------------
# 8_eco.tcl  Slew and hold repair on the routed top
# ---------------------------------------------------------------------------
# Reads the routed database of 7_route.tcl with its extracted parasitics,
# repairs slew and hold where the extraction shows misses, routes the touched nets
# again and writes eco.odb. 8_eco_clean.tcl then clears what the router left,
# fills and extracts, in a session of its own.
#
# The routed top loses hold against its global routes: in top-route-6, +5.1
# ps at FF on the global routes became -29.2 ps (105 endpoints, most of them
# u_prim_in entries) once routed, since leaf buffers of the register trees
# drove their routed wires up to 30 ps slower than estimated. A wider hold
# margin at global route stalled the repair there (6_grt.tcl).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_routed_binner droute
foreach corner {slow fast} {
  read_spef -corner $corner $build/droute.spef
}

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports
report_binner_corners 8_eco_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only new and resized cells may move: every placed cell is locked while the
# repaired cells are legalized, and released again afterwards.
remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_touch [get_nets clkbuf_trunk_*]
set_dont_touch [get_cells clkbuf_trunk_*]
global_route -start_incremental

# Slew first: on the routed wires, sign-off of the unrepaired database
# (top-route-6) found 24 pins over 0.32 ns at SS and 54 at FF, nearly all
# inputs of south output port buffers at the foot of their channels
# (output523/A 386 ps at SS), where the global-route estimate had shown none.
set before [eco_masters $block]
repair_design -slew_margin 15
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set message [eco_legalize $block $before]
if {$message ne ""} {
  utl::error FLW 887 "Placement is not legal after the repair: $message"
}
lassign [eco_clear_touched $block $before] changed touched
utl::info FLW 888 "$changed new or resized cells, $touched nets routed again"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
eco_detailed_route $block $reports/8_eco_drc.rpt
write_db $build/eco.odb
utl::info FLW 890 "[eco_drc_count $reports/8_eco_drc.rpt] routing violations after the repair's detailed route"
