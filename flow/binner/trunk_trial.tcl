# ---------------------------------------------------------------------------
# trunk_trial.tcl  The trunk routed again under a changed rule
# ---------------------------------------------------------------------------
# A trial, not a stage. In the routed top the trunk leaves M6 at every M7
# supply strap (every 11.67 um) and passes under the strap's M2-to-M7 via
# stack on M5 and M4: the stack's M6 pads, 54 nm tall on every rail row
# (0.27 um apart), leave 216 nm between them. The trial reads the routed
# database, changes the trunk rule on M6 and M7 as TRUNK_TRIAL says, takes
# the wires off the nets with the rule and routes them again, then extracts,
# so that trunk_report.tcl can read the arrivals (TRUNK_DB=trunk_NAME). It
# writes trunk_NAME.odb and .spef beside the routed database and changes
# nothing else.
#
# spacing  The rule's spacing (twice the minimum, 64 nm) set to the layer's
#          minimum. In top-route-7 the trunk still left M6 at every strap:
#          the layer's spacing table asks 72 nm beside any wire over 32 nm,
#          whatever the rule says, so the 96 nm wire needs 240 nm.
# width    The rule's width (three times the minimum, 96 nm) set to the
#          layer's minimum, 32 nm, which fits between the pads (72 + 32 + 72
#          = 176 nm) and is one of the widths in the layer's width table,
#          which 96 nm is not. Three times the resistance per micron, but
#          none of the M4 and M5 detours and their via stacks at each strap.
#
#   make binner-trunk-trial TRUNK_TRIAL=spacing (or width)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

set trial $::env(TRUNK_TRIAL)
if {$trial ni {spacing width}} {
  utl::error FLW 917 "TRUNK_TRIAL is spacing or width, not '$trial'"
}
read_routed_binner droute

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set reports $build/reports
file mkdir $reports

set ndr [$block findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} {
  utl::error FLW 911 "No clock_trunk rule in the routed database"
}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set rule  [$ndr getLayerRule $layer]
  if {$trial eq "spacing"} {
    utl::info FLW 912 "$name: trunk spacing [$rule getSpacing] -> [$layer getSpacing] (database units)"
    $rule setSpacing [$layer getSpacing]
  } else {
    utl::info FLW 918 "$name: trunk width [$rule getWidth] -> [$layer getWidth] (database units), spacing [$rule getSpacing]"
    $rule setWidth [$layer getWidth]
  }
}

set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
utl::info FLW 913 "$cleared trunk nets routed again"

set_routing_layers -signal M2-M7 -clock M2-M7
eco_detailed_route $block $reports/trunk_${trial}_drc.rpt
utl::info FLW 914 "[eco_drc_count $reports/trunk_${trial}_drc.rpt] routing violations after the trunk's new route"

write_db $build/trunk_$trial.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/trunk_$trial.spef
