# ---------------------------------------------------------------------------
# 9_touchup.tcl  Touch-ups of the top, on its own extracted routing
# ---------------------------------------------------------------------------
# Reads a repaired top that 8_eco_clean.tcl wrote with its extracted
# parasitics, mends what the extraction shows, routes only the touched nets
# again and writes the next database. 8_eco_clean.tcl then clears the
# router's markers, fills and extracts in a session of its own. Three rounds
# (TOUCHUP_ROUND):
# 1. repaired.* -> touchup.odb (8_eco_clean.tcl: touched.*): slew and hold;
# 2. touched.* -> touchup2.odb (8_eco_clean.tcl: touched2.*) and
# 3. touched2.* -> touchup3.odb (8_eco_clean.tcl: final.*): slew, setup, and
#    hold only where setup keeps its margin.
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
#
# The second round. The hold repair of the first sees no parasitics on the
# nets it makes (EST-0027: the extraction knows only the old nets), so it
# takes a new buffer's output wire as free. On the top of the clean-clone
# run make-signoff-2 (commit cc561b3) it put two BUFx2 behind the flush_ready
# port, the second driving 7.1 fF in 77 ps where the repair had counted on
# about 20, and setup at SS went from +43.4 ps to -27.1 ps in the flow
# (-43.0 ps in sign-off, 148 endpoints, all behind flush_ready); the same
# round's new wires put two placement repeaters over the slew limit
# (place11319/Y 338.6 ps at SS). The second round reads the extraction of
# those wires, so every net it judges has its real parasitics: it repairs
# slew, then setup with a margin, keeping every buffer in place (a hold
# buffer taken out would reopen hold), then hold only where setup keeps the
# same margin.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

set round 1
if {[info exists ::env(TOUCHUP_ROUND)]} {
  set round $::env(TOUCHUP_ROUND)
}
set rounds {1 {repaired touchup 9_touchup} 2 {touched touchup2 9_touchup2} 3 {touched2 touchup3 9_touchup3}}
if {![dict exists $rounds $round]} {
  utl::error FLW 928 "TOUCHUP_ROUND is $round, not one of [dict keys $rounds]"
}
lassign [dict get $rounds $round] from to stage

read_routed_binner $from
foreach corner {slow fast} {
  read_spef -corner $corner $build/$from.spef
}

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports
report_binner_corners ${stage}_before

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

# Setup margin of the second round: sign-off read the flush_ready paths of
# make-signoff-2 16 ps worse than the flow (-43.0 against -27.1 ps)
set setup_margin 30

# ---------------------------------------------------------------------------
# Second round: a clock pin far from its branch, and drivers that
# repair_design leaves over the slew limit
# ---------------------------------------------------------------------------
# In make-signoff-2 the tree builder hung one register of the flush merge
# (retire_spine[30]) straight on a branch net 100 um away, and sign-off read
# 107.4 ps of clock slew at its pin at TT against 60 (113.1 ps at SS in the
# flow). Every clock pin over LIMIT ps at the slow corner gets a buffer half
# way between its driver and itself, driving it alone: each half of the
# wire has a quarter of its delay, and the pin's latency changes little.
proc split_far_clock_sinks {block limit} {
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::error FLW 929 "Clock pin [get_full_name $pin] has no single driver"
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] sx sy
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name $net] -load_pins $pin \
      -location [list [expr {($dx + $sx) / 2.0 / $dbu}] [expr {($dy + $sy) / 2.0 / $dbu}]] \
      -buffer_name "clkbuf_split_$added" -net_name "clknet_split_$added"
    utl::info FLW 930 "[get_full_name $pin] ([format %.1f $slew] ps) split behind clkbuf_split_$added"
    incr added
  }
  utl::info FLW 931 "$added clock pins over $limit ps at the slow corner split behind a buffer"
}

# repair_design left place11300/Y at 326.0 ps in make-signoff-2: a BUFx2
# repeater driving 184 um to two slice pins over the slices, where no
# repeater fits. Every BUFx2 to BUFx4f still over LIMIT ps is replaced by
# the BUFx6f of its threshold voltage.
proc upsize_slow_buffers {limit} {
  set resized 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      continue
    }
    set out [get_pins -of_objects $inst -filter "direction==output"]
    if {[get_property $out slew_max] <= $limit} {
      continue
    }
    utl::info FLW 932 "[get_full_name $inst] $master -> BUFx6f_ASAP7_75t_$vt ([format %.1f [get_property $out slew_max]] ps)"
    replace_cell $inst BUFx6f_ASAP7_75t_$vt
    incr resized
  }
  utl::info FLW 933 "$resized buffers over $limit ps upsized"
}

set before [eco_masters $block]
if {$round > 1} {
  split_far_clock_sinks $block 55
}
repair_design -slew_margin 10
if {$round > 1} {
  upsize_slow_buffers 288
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning \
    -max_buffer_percent 1
}
advance_referenced_input_holds $reports/${stage}_constraints.sdc 15
if {$round == 1} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 2
} else {
  repair_timing -hold -hold_margin 10 -setup_margin $setup_margin -max_buffer_percent 1
}
set message [eco_legalize $block $before]
if {$message ne ""} {
  utl::error FLW 923 "Placement is not legal after the touch-up: $message"
}
lassign [eco_clear_touched $block $before] changed touched
utl::info FLW 924 "$changed new or resized cells, $touched nets with new global routes"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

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
eco_detailed_route $block $reports/${stage}_drc.rpt
write_db $build/$to.odb
utl::info FLW 926 "[eco_drc_count $reports/${stage}_drc.rpt] routing violations after the touch-up's detailed route (round $round)"
