# -----------------------------------------------------------------------------
# 5_cts.tcl  Clock tree and timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

read_slice_corners
read_db $build/placed.odb
read_slice_constraints
set_slice_estimates

# The platform's clock estimate is 51 ohm/um, far above the M5 that the tree uses
set_wire_rc -clock -layer M5

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Root buffer at the pin
# -----------------------------------------------------------------------------
# The port's driver sees only this buffer and a short wire, so the clock does
# not cross half the slice on the driving cell of the top.
set clock_port [$block findBTerm core_clk]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set root_master [$db findMaster BUFx24_ASAP7_75t_L]
set core        [$block getCoreArea]
set root_x      [microns [expr {$pin_x - [$root_master getWidth] / 2}]]
set root_y      [microns [expr {[$core yMax] - [$root_master getHeight]}]]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net core_clk \
  -location [list $root_x $root_y] -buffer_name clkbuf_root -net_name core_clk_root
set root_buffer [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set root_net    [[$root_buffer findITerm Y] getNet]

# Sinks are split by halving their bounding box along its longer side until a
# part holds at most limit sinks and spans at most span um (width plus height)
proc split_sinks {points limit {span 1e9}} {
  global dbu
  if {[llength $points] <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && $width + $height <= $span * $dbu} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc sink_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  return $points
}

# -----------------------------------------------------------------------------
# Clock gates split at their registers
# -----------------------------------------------------------------------------
# A gate with more than 60 registers, or with registers spread over more than
# 50 um, is cloned once for each part. Every clone takes all input nets of its
# gate (CLK, ENA and SE on scan_en), so the scan and reset behaviour stays
# that of the RTL's gate. Each gate or clone stands at the centre of its part.
# The RTL's ICGx1 in RVT becomes ICGx4 in LVT, which drives its leaf buffers
# about as fast as a group buffer drives those of ungated registers.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gate swapMaster $gate_master
  set index 0
  foreach part [split_sinks [sink_points $gated_net] 60 50] {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      set net   [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$clone findITerm GCLK] connect $net
      foreach point $part {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr clone_count
    }
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    $clone setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 772 "[llength $gates] clock gates placed at their registers, $clone_count clones added"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is built here rather than by the tree builder, whose latency
# balancing padded every branch to the deepest gated one. Every register clock
# pin sits below the same six cells: root, centre, trunk, branch, group (a
# clock gate or an ungated group buffer) and leaf. Each level splits the inputs
# of the level below by halving, and each new buffer stands at the centre of
# its part.
set level_count [dict create]
proc add_level {points limit master_name prefix {span 1e9}} {
  global block db level_count
  set master [$db findMaster $master_name]
  set inputs {}
  foreach part [split_sinks $points $limit $span] {
    set index [expr {[dict exists $level_count $prefix] ? [dict get $level_count $prefix] : 0}]
    dict set level_count $prefix [expr {$index + 1}]
    set buffer [odb::dbInst_create $block $master "clkbuf_${prefix}_$index"]
    set net    [odb::dbNet_create $block "clknet_${prefix}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $part {
      lassign $point iterm x y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# Sinks of the root net
set gate_points {}
set memory_pins [dict create]
set ungated     {}
foreach point [sink_points $root_net] {
  set inst [[lindex $point 0] getInst]
  if {[is_clock_gate $inst]} {
    lappend gate_points $point
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend memory_pins [$inst getName] $point
  } else {
    lappend ungated $point
  }
}

# Ungated registers in groups sized like the gated ones
set group_points [add_level $ungated 60 BUFx6f_ASAP7_75t_L group 50]

# Leaves of at most 24 registers within 24 um, for clock slew at the registers.
# A clock gate or group buffer drives at most two leaves. Its delay grows with
# its load (ICGx4 at the slow corner, routed: about 24 ps into one leaf and
# 45 ps into eight), and a part of 60 registers spread over 50 um can split
# into eight leaves of 1 to 15 registers. Leaves beyond two go to clones of
# the gate or buffer, each at the centre of its leaves.
set gate_leaf_limit 2
set leaf_clone_count 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[string match clkbuf_group_* [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  set leaf_points [add_level [sink_points $output] 24 BUFx8_ASAP7_75t_L leaf 24]
  if {[llength $leaf_points] <= $gate_leaf_limit} {
    foreach point $leaf_points {
      [lindex $point 0] connect $output
    }
    continue
  }
  set index 0
  foreach part [split_sinks $leaf_points $gate_leaf_limit] {
    if {$index == 0} {
      set clone $inst
      set net   $output
    } else {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf$index"]
      set net   [odb::dbNet_create $block "[$output getName]_leaf$index"]
      $net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$clone findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]] connect $net
      incr leaf_clone_count
    }
    set sum_x 0
    set sum_y 0
    foreach point $part {
      [lindex $point 0] connect $net
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set master [$clone getMaster]
    $clone setLocation [expr {$sum_x / [llength $part] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $part] - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 776 "$leaf_clone_count clones of clock gates and group buffers added, so that none drives more than $gate_leaf_limit leaves"

# The branches take every gate and group buffer at its final place, clones
# included
set gate_points {}
foreach point [sink_points $root_net] {
  if {[is_clock_gate [[lindex $point 0] getInst]]} {
    lappend gate_points $point
  }
}
set group_points {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_group_* [$inst getName]]} {
    lassign [[$inst findITerm A] getAvgXY] found x y
    lappend group_points [list [$inst findITerm A] $x $y]
  }
}
dict set level_count group [llength $group_points]

# Memories
# Each memory gets one strong buffer beside its clock pins, driven straight
# from a branch. The memories are then one cell shallower than the registers
# and are clocked ahead of them, which covers most of the 50 ps hold of their
# inputs without delay buffers.
set memory_points {}
dict for {memory pins} $memory_pins {
  lappend memory_points {*}[add_level $pins 4 BUFx12f_ASAP7_75t_L memory]
}

# Branches, trunks and centre
set branch_points [add_level [concat $gate_points $group_points $memory_points] 8 BUFx12f_ASAP7_75t_L branch]
set trunk_points  [add_level $branch_points 8 BUFx16f_ASAP7_75t_L trunk]
foreach point [add_level $trunk_points [llength $trunk_points] BUFx24_ASAP7_75t_L centre] {
  [lindex $point 0] connect $root_net
}
utl::info FLW 773 [format "Clock tree of %d trunk, %d branch, %d group, %d leaf and %d memory buffers" \
  [dict get $level_count trunk] [dict get $level_count branch] [dict get $level_count group] \
  [dict get $level_count leaf] [dict get $level_count memory]]

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
# Links between flops on different leaves see the skew between those leaves
# at the FF corner, so each chain is stitched again leaf by leaf to avoid most
# hold buffers on SI pins.
reorder_scan_chains $block $build/scan_chains.txt

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_slice_arrivals $reports/5_cts_arrivals.txt
report_slice_clock

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which is known
# only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_slice_constraints
estimate_parasitics -placement

# Slew is repaired to 10% inside the limit, because routed wires come out
# slower than the placement estimate used here.
repair_design -slew_margin 10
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
  utl::error FLW 777 "Placement is not legal: $message"
}
check_slice_macros
global_connect
check_slice_supplies
estimate_parasitics -placement

write_db $build/5_cts.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_slice_arrivals $reports/5_cts_arrivals_repaired.txt
report_slice_clock
report_slice_corners 5_cts
report_design_area
