# ---------------------------------------------------------------------------
# 8_eco.tcl  Slew and hold repair on the routed top
# ---------------------------------------------------------------------------
# Reads the routed database of 7_route.tcl with its extracted parasitics,
# repairs slew and hold where the extraction shows misses, routes the design
# again in detail and writes eco.odb. 8_eco_clean.tcl then clears what the
# router left, fills and extracts, in a session of its own.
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
#
# Scan enable nets of up to 70 flops run daisy-chained on M2 over 30 um, so
# their far pins take their slew from the wire's resistance, not from the
# driver: in top-route-7's repair net13649 (65 SE pins) left its BUFx16f at
# 12 ps and reached its far pins at 333 ps at FF, where the pins'
# capacitance is higher than at SS, and top-so-2 found such pins at FF over
# the limit before any repair. The repair's estimate of a new net lies far
# below its routed slew, and a fanout limit for the whole design made
# repair_design chain BUFx2 buffers into timing paths (setup -274.8 ps at SS
# in run top-eco-1, capped at 40), so only scan enable nets are split: their
# SE pins, in order along the spine, in groups of at most 24, each group
# behind a buffer at its centre, while the net's other loads (the next
# buffer of the enable tree) stay on it. scan_en is held constant in
# sign-off and is a setup false path in the flow, so the buffers cost no
# timed path.
proc split_scan_enable_nets {block group_size} {
  set dbu   [$block getDbUnitsPerMicron]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "SE" || [[$iterm getInst] isBlock]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $group_size} {
      continue
    }
    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sx 0
      set sy 0
      set pins {}
      foreach load $group {
        lassign $load x y iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/SE"]
      }
      set n [llength $group]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $pins \
        -location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]] \
        -buffer_name "se_split_$added" -net_name "se_split_net_$added"
      incr added
    }
    incr split
  }
  utl::info FLW 919 "$split scan enable nets split behind $added buffers"
}

set before [eco_masters $block]
split_scan_enable_nets $block 24
repair_design -slew_margin 15
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set message [eco_legalize $block $before]
if {$message ne ""} {
  utl::error FLW 887 "Placement is not legal after the repair: $message"
}
lassign [eco_clear_touched $block $before] changed touched
utl::info FLW 888 "$changed new or resized cells, $touched nets with new global routes"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# Every signal net is routed again in detail along its global route. Routed
# only where the repair touched it (1,075 nets in top-route-7), the router
# stopped at 142 markers from its sixth pass on: 62 among the new hold
# buffers beside the west ports and 46 along the western lower channel,
# where a new repeater's net and a south port net met on one M3 track
# between untouched wires; taking the marked nets' wires off and routing
# them again made 268 in three rounds. Routed whole from its global routes,
# the same top ended with none (7_route.tcl). A net without a global route
# would be left open, so that stops the stage first.
set cleared 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 915 "[llength $unguided] nets have no global route, among them [lrange $unguided 0 4]"
}
utl::info FLW 916 "$cleared nets routed again in detail"
eco_detailed_route $block $reports/8_eco_drc.rpt
write_db $build/eco.odb
utl::info FLW 890 "[eco_drc_count $reports/8_eco_drc.rpt] routing violations after the repair's detailed route"
