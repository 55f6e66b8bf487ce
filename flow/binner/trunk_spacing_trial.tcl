# ---------------------------------------------------------------------------
# trunk_spacing_trial.tcl  The trunk routed again at the layers' own spacing
# ---------------------------------------------------------------------------
# A trial, not a stage. In the routed top the trunk leaves M6 at every M7
# supply strap (every 11.67 um) and passes under the strap's M2-to-M7 via
# stack on M5 and M4: the stack's M6 pads, 54 nm tall on every rail row
# (0.27 um apart), leave 216 nm between them. This trial tests whether the
# trunk rule's own spacing (twice the minimum, 64 nm) is what keeps the
# 96 nm wire out: it reads the routed database, sets the rule's M6 and M7
# spacing to the layers' minimum, takes the wires off the nets with the rule
# and routes them again, then extracts, so that trunk_report.tcl can read
# the arrivals (TRUNK_DB=trunk_trial). It writes trunk_trial.odb and .spef
# beside the routed database and changes nothing else. In top-route-7 the
# trunk still left M6 at every strap: the layer's spacing table asks 72 nm
# beside any wire over 32 nm, whatever the rule says.
#
#   make binner-trunk-trial

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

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
  utl::info FLW 912 "$name: trunk spacing [$rule getSpacing] -> [$layer getSpacing] (database units)"
  $rule setSpacing [$layer getSpacing]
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
eco_detailed_route $block $reports/trunk_trial_drc.rpt
utl::info FLW 914 "[eco_drc_count $reports/trunk_trial_drc.rpt] routing violations after the trunk's new route"

write_db $build/trunk_trial.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/trunk_trial.spef
