# -----------------------------------------------------------------------------
# 5_cts.tcl  Clock tree and timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_slice_corners
read_db $build/placed.odb
read_slice_constraints
set_slice_estimates

# The platform's clock estimate is 51 ohm/um, far above the M5 that the tree uses
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Memory clock pins
# -----------------------------------------------------------------------------
# The tree builder would give the 14 memories a macro tree of their own, which
# arrives well before the flops and costs thousands of hold buffers on their
# inputs. Their clock pins are taken off before the tree and put on the
# register tree afterwards, beside the nearest flop on the same clock.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set flops {}
    foreach sink [$net getITerms] {
      set sink_master [[$sink getInst] getMaster]
      if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^SDF|DFF} [$sink_master getName]]} {
        lappend flops [$sink getInst]
      }
    }
    if {[llength $flops] == 0} {
      utl::error FLW 771 "Memory clock pin [$inst getName]/[[$iterm getMTerm] getName] shares its net with no flop"
    }
    lappend memory_pins [list $iterm $flops]
    $iterm disconnect
  }
}
utl::info FLW 772 "[llength $memory_pins] memory clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Integer-drive LVT buffers only. The SLVT clock cells are off the cell list.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Memory clock pins onto the register tree
# Each memory gets its own leaf buffer, fed from the net that feeds the leaf
# buffer of its nearest flop, so that it is clocked with that flop. A memory
# clock pin loads a leaf net like several flops, and on a shared leaf its slew
# passed 130 ps and its clock came 100 ps late.
set memories [dict create]
foreach entry $memory_pins {
  lassign $entry iterm flops
  dict lappend memories [list [[$iterm getInst] getName] [lindex $flops 0]] $entry
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_index 0
dict for {memory entries} $memories {
  lassign [lindex $entries 0] iterm flops
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest  ""
  set distance 0
  foreach flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found flop_x flop_y
    set length [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
    if {$nearest eq "" || $length < $distance} {
      set nearest  $flop
      set distance $length
    }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  set feed_net $leaf_net
  set leaf_driver [$leaf_net getFirstOutput]
  if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    set feed_net [[[$leaf_driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$memory_index"]
  set net    [odb::dbNet_create $block "clknet_memory_$memory_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lassign [[$nearest findITerm CLK] getAvgXY] found flop_x flop_y
  $buffer setLocation $flop_x $flop_y
  $buffer setPlacementStatus PLACED
  incr memory_index
}
utl::info FLW 773 "[llength $memory_pins] memory clock pins on $memory_index leaf buffers"

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_slice_clock

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which is known
# only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_slice_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100

# Hold uses integer-drive buffers because the HB delay cells are off the list.
# The 10 ps margin covers hold that reads worse once the slice is timed flat.
repair_timing -hold -hold_margin 10 -max_buffer_percent 25

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 774 "Placement is not legal: $message"
}
check_slice_macros
global_connect
check_slice_supplies
estimate_parasitics -placement

write_db $build/5_cts.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_slice_clock
report_slice_corners 5_cts
report_design_area
