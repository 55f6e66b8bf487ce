# ---------------------------------------------------------------------------
# 4_place.tcl  Timing-driven placement of the spine
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_binner_libraries
read_db $build/3_scan.odb
read_binner_constraints
set_binner_estimates

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# Synthesis buffers go, and every port gets its own buffer at the edge
remove_buffers
buffer_ports

# South port buffers are held in the channel rows beside their pins while
# the spine is placed. Left to the placer they went to the spine, and the
# port nets ran 150 um over the lower slices unbuffered (0.70 ns of slew).
set die_bottom  [[$block getDieArea] yMin]
set core_bottom [[$block getCoreArea] yMin]
set held {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set iterms [[$bterm getNet] getITerms]
  if {[$box yMin] != $die_bottom || [llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}]
  $buffer setLocation $x $core_bottom
  $buffer setPlacementStatus FIRM
  lappend held $buffer
}
utl::info FLW 863 "[llength $held] south port buffers held beside their pins"

# Each south port's net also gets a head buffer in the spine's lowest rows,
# straight above its pin, held there while the spine is placed. The net then
# runs up its own channel to the head and along the spine from there, and the
# repeaters of repair_design, laid on straight lines between placed pins,
# stay in rows on that path. Without the head, a repeater on the line from a
# spine register to a pin in another channel was legalised into the wrong
# channel's mouth, and the routed net ran up one channel and down the next
# (top-route-5 at global route: ahb_hrdata[5] 345.6 ps of slew at SS behind
# a BUFx16f, against the 320 ps limit).
set spine_bottom 0
foreach slice [lrange [binner_slices] 0 3] {
  set spine_bottom [expr {max($spine_bottom, [[$slice getBBox] yMax])}]
}
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_bottom [expr {int(ceil(double($spine_bottom) / $row_step)) * $row_step + [[$block getCoreArea] yMin] % $row_step}]
set heads 0
foreach buffer $held {
  set port_net [[$buffer findITerm Y] getNet]
  if {[llength [$port_net getBTerms]] == 1} {
    # Output port: the head drives the port buffer
    set net   [[$buffer findITerm A] getNet]
    set loads [list [$buffer findITerm A]]
  } else {
    # Input port: the head takes every load of the port buffer
    set net   $port_net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[$net getSigType] ne "SIGNAL" || [llength $loads] == 0} {
    continue
  }
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set x [expr {[lindex [$buffer getLocation] 0] / double([$block getDbUnitsPerMicron])}]
  set y [expr {($spine_bottom + $row_step * ($heads % 4)) / double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $pins \
    -location [list $x $y] -buffer_name "port_head_$heads" -net_name "port_head_net_$heads"
  # insert_buffer may number the name it is given, so the head is found as
  # the new driver of the first load
  set head [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  if {![string match "port_head_*" [$head getName]]} {
    utl::error FLW 865 "No head buffer drives [[[lindex $loads 0] getInst] getName]"
  }
  $head setPlacementStatus FIRM
  lappend held $head
  incr heads
}
utl::info FLW 864 "$heads south port nets with a head buffer at the spine's edge"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density 0.60
foreach buffer $held {
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# The broadcast and flush buses run up to 600 um along the spine, so long
# wires get repeaters here, ahead of the clock tree.
repair_design
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 861 "Placement is not legal: $message"
}
check_binner_macros
global_connect
check_binner_supplies
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constraint coverage
# ---------------------------------------------------------------------------
# The port resets reach only the synchronizers' first stages, which a
# set_max_delay bounds without a clocked check, so those two are expected.
tee -quiet -variable messages [list check_setup -verbose -unconstrained_endpoints]
puts -nonewline $messages
set unexpected 0
foreach line [split $messages "\n"] {
  set line [string trim $line]
  if {[regexp {^(\S+)/D$} $line match endpoint] && [in_synchronizer $endpoint]} {
    continue
  }
  if {$line ne "" && ![regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
    incr unexpected
  }
}
if {$unexpected > 0} {
  utl::error FLW 862 "Unconstrained endpoints or setup warnings after placement"
}

write_db $build/placed.odb

# ---------------------------------------------------------------------------
# Slow-corner timing
# ---------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/4_place_setup_paths.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/4_place_setup_endpoints.txt
report_design_area
tee -quiet -file $reports/4_place_cells.txt {report_cell_usage -verbose}
