# ---------------------------------------------------------------------------
# 9_touchup.tcl  Second repair of the top, on its own extracted routing
# ---------------------------------------------------------------------------
# Reads the repaired top that 8_eco_clean.tcl wrote with its extracted
# parasitics, mends what the extraction shows, routes only the touched nets
# again and writes touchup.odb. 8_eco_clean.tcl then clears the router's
# markers, fills and extracts in a session of its own, and writes final.*.
#
# 8_eco.tcl repairs on the parasitics of 7_route.tcl and then routes the
# whole top again, so its repair never sees the wires that are signed off.
# Sign-off of that database (top-so-3, commit 691eb92) found:
# - slew over 0.32 ns on six pins, which the flow's extraction reads to the
#   tenth of a picosecond: three south output buffers behind 150 um channel
#   nets from their BUFx4 heads (output543/A 352.4 ps) and three BUFx2
#   placement repeaters driving about 49 fF (place11192/Y 339.8 ps); none
#   was over on the wires that 8_eco.tcl repaired on;
# - hold -3.3 ps at FF on 18 prim_data paths into u_prim_in.port_data, which
#   the flow read at +10.6 ps. Their input delay is referenced to a register's
#   clock pin (at_mean_arrival), and sign-off takes that pin's early,
#   derated latency (370.9 ps at FF) where the flow takes 384.8 ps, while
#   both read the capture clock alike (434.3 ps). So the flow reads every
#   referenced input port's hold about 14 ps better than sign-off.
# Every other endpoint agreed within a picosecond or was far from its limit.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_routed_binner repaired
foreach corner {slow fast} {
  read_spef -corner $corner $build/repaired.spef
}

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports
report_binner_corners 9_touchup_before

# ---------------------------------------------------------------------------
# Hold at the input ports, as sign-off reads it
# ---------------------------------------------------------------------------
# Every minimum input delay referenced to a clock pin is set EARLIER ps
# earlier for this repair only, which covers the flow's 14 ps reading of the
# reference pin's latency. The constraints are read back as the timer holds
# them, so that each port keeps its clock and reference pin; a port without
# a referenced minimum delay is left as it is, and finding none stops the
# stage, since the repair would then cover nothing. scan_en is left out: the
# flow leaves it free, but sign-off holds it constant in both modes, so no
# hold path starts there, and its enable tree reaches 7,400 pins.
proc advance_referenced_input_holds {file_name earlier} {
  write_sdc -no_timestamp -digits 6 $file_name
  set handle [open $file_name]
  set lines [split [read $handle] "\n"]
  close $handle
  set advanced 0
  foreach line $lines {
    if {![string match "set_input_delay *" $line] || [string first " -min " $line] < 0 ||
        [string first " -reference_pin " $line] < 0 || [string first "\[get_ports {scan_en}\]" $line] >= 0} {
      continue
    }
    if {![regexp {^set_input_delay (-?[0-9.]+) (.*)$} $line -> delay rest]} {
      utl::error FLW 920 "Cannot read the input delay in: $line"
    }
    eval [list set_input_delay [expr {$delay - $earlier}]] $rest
    incr advanced
  }
  if {$advanced == 0} {
    utl::error FLW 921 "No referenced minimum input delay found in $file_name"
  }
  utl::info FLW 922 "$advanced referenced minimum input delays set $earlier ps earlier for the repair"
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only new and resized cells move (eco_legalize); every net on one of them
# loses its wires and gets a new global route (eco_clear_touched).
remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_touch [get_nets clkbuf_trunk_*]
set_dont_touch [get_cells clkbuf_trunk_*]
global_route -start_incremental

set before [eco_masters $block]
repair_design -slew_margin 10
advance_referenced_input_holds $reports/9_touchup_constraints.sdc 15
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set message [eco_legalize $block $before]
if {$message ne ""} {
  utl::error FLW 923 "Placement is not legal after the touch-up: $message"
}
lassign [eco_clear_touched $block $before] changed touched
utl::info FLW 924 "$changed new or resized cells, $touched nets with new global routes"
global_route -end_incremental -congestion_report_file $reports/9_touchup_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed routing of the touched nets
# ---------------------------------------------------------------------------
# Every other net keeps its signed-off wires. A net without wires and without
# a global route would be left open, so that stops the stage first.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 925 "[llength $unguided] unrouted nets have no global route, among them [lrange $unguided 0 4]"
}
eco_detailed_route $block $reports/9_touchup_drc.rpt
write_db $build/touchup.odb
utl::info FLW 926 "[eco_drc_count $reports/9_touchup_drc.rpt] routing violations after the touch-up's detailed route"
