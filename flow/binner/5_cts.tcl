# ---------------------------------------------------------------------------
# 5_cts.tcl  Clock trunk, register trees and repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_binner_corners
read_db $build/placed.odb
read_binner_constraints
set_binner_estimates

set db      [ord::get_db]
set block   [ord::get_db_block]
set tech    [$db getTech]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
set slices [binner_slices]
set column_x {}
foreach column {0 1 2 3} {
  set box [[lindex $slices $column] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set spine_y     [expr {([[[lindex $slices 0] getBBox] yMax] + [[[lindex $slices 4] getBBox] yMin]) / 2.0 / $dbu}]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# ---------------------------------------------------------------------------
# Sinks of core_clk
# ---------------------------------------------------------------------------
# Registers and clock gates go to the tree of the column above which they
# sit. Slice clock pins go straight to their column's trunk tap.
set clock_net    [[$block findBTerm core_clk] getNet]
set column_edges {}
foreach column {0 1 2} {
  lappend column_edges [expr {([lindex $column_x $column] + [lindex $column_x [expr {$column + 1}]]) / 2}]
}
set slice_pins    [dict create]
set register_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set column [expr {[lsearch -exact $slices $inst] % 4}]
    dict lappend slice_pins $column $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column 0
  foreach edge $column_edges {
    if {$x / double($dbu) > $edge} {
      incr column
    }
  }
  dict lappend register_pins $column $iterm
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# A binary tree of BUFx24 along the spine centre: root at the west port,
# the centre, one tap between each pair of columns, then one buffer above
# each column. Every slice clock pin sees five buffers and about 650 um of
# wire (the distance from the port to the farthest column), so the eight
# pins arrive together. The column buffer drives the two slice pins of its
# column and nothing else, and the column's registers hang on a twin buffer
# beside it. Register loads on the column nets had held the pins of the
# busier columns back by up to 57 ps (run top-grt-5). Runs of up to 190 um
# are left unbuffered, because at the slow corner a buffer costs more than
# the wire delay that a repeater in the middle of such a run would save.
# BUFx24 saves about 20 ps a stage over BUFx12 on the branch points' 70 fF.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set repeater_gap 190.0

proc trunk_buffer {name x y input_net} {
  global block trunk_master dbu
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A run from one tap to the next, with evenly spaced repeaters
proc trunk_run {name from_x to_x y input_net} {
  global repeater_gap trunk_nets
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / $repeater_gap)))}]
  set net $input_net
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set net [trunk_buffer ${name}_repeater$step $x $y $net]
    lappend trunk_nets $net
  }
  set net [trunk_buffer $name $to_x $y $net]
  lappend trunk_nets $net
  return $net
}

foreach column [dict keys $slice_pins] {
  foreach iterm [dict get $slice_pins $column] {
    $iterm disconnect
  }
}
foreach column [dict keys $register_pins] {
  foreach iterm [dict get $register_pins $column] {
    $iterm disconnect
  }
}

set trunk_nets {}
set root_x     [expr {$core_left + 2.0}]
set centre_x   [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set root_net   [trunk_buffer clkbuf_trunk_root $root_x $spine_y $clock_net]
lappend trunk_nets $root_net
set centre_net [trunk_run clkbuf_trunk_centre $root_x $centre_x $spine_y $root_net]

set column_nets {}
set tap_nets    {}
foreach pair {0 1} {
  set west [lindex $column_x [expr {2 * $pair}]]
  set east [lindex $column_x [expr {2 * $pair + 1}]]
  set pair_x [expr {($west + $east) / 2}]
  set pair_net [trunk_run clkbuf_trunk_pair$pair $centre_x $pair_x $spine_y $centre_net]
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set x   [lindex $column_x $column]
    set net [trunk_run clkbuf_trunk_column$column $pair_x $x $spine_y $pair_net]
    foreach iterm [dict get $slice_pins $column] {
      $iterm connect $net
    }
    lappend column_nets $net
    set feed [[[$block findInst clkbuf_trunk_column$column] findITerm A] getNet]
    set tap_net [trunk_buffer clkbuf_trunk_tap$column [expr {$x - 3.0}] $spine_y $feed]
    lappend trunk_nets $tap_net
    lappend tap_nets $tap_net
  }
}

# Three times the width on M6 and M7, where the trunk runs, for every trunk
# net. The deck forbids a width that is an even multiple of the minimum
# (M6.W.3, M7.W.3: 86 markers on the double-width trunk of run top-so-1).
# The lower layers keep their default width, because wider joints to pins
# and vias on M2 to M5 are not rectangles and break the rectangle-only rule.
# The port's own net, 2 um long, keeps the default rule for the same reason:
# its wide M6 wire met the pin in three notches.
#
# The router keeps the rule's spacing beside the rule's wires, and sign-off
# the layer's spacing table, which asks 72 nm beside a 96 nm wire. At twice
# the minimum (64 nm), make-signoff-4 failed on six signal wires 64 nm from
# the trunk, so the spacing is the larger of the two.
set widths   {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set width [expr {3 * [$layer getWidth]}]
  set table [$layer findV55Spacing $width [[$block getDieArea] dx]]
  lappend widths   $name [expr {double($width) / $dbu}]
  lappend spacings $name [expr {max(2.0 * [$layer getSpacing], $table) / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}


# ---------------------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------------------
# Each column's registers hang on a buffer fed from the column's tap. The
# tree builder then builds below the listed nets only, so the trunk stays as
# placed. Gated branches are listed too, or they would get no tree.
set register_nets {}
foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  set net [trunk_buffer clkbuf_registers$column [expr {$x - 6.0}] $spine_y [lindex $tap_nets $column]]
  foreach iterm [dict get $register_pins $column] {
    $iterm connect $net
  }
  lappend register_nets $net
}

set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets $net
    }
  }
}
set fabric_net [[$block findBTerm fabric_clk] getNet]

# A gate whose registers spread over several columns is cloned once for each
# further column, next to that column's registers, so that every gated tree
# stays within one column and can be fed from that column's trunk tap. The
# port entries of u_prim_in spread over 300 um and would otherwise need a
# 400 ps tree below one gate.
proc column_of {x} {
  global column_edges dbu
  set column 0
  foreach edge $column_edges {
    if {$x / double($dbu) > $edge} {
      incr column
    }
  }
  return $column
}

set clones 0
foreach net $gated_nets {
  set gate [[$net getFirstOutput] getInst]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [column_of $x] $iterm
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set home [column_of $gate_x]
  if {![dict exists $groups $home]} {
    set home [lindex [dict keys $groups] 0]
  }
  dict for {column sinks} $groups {
    if {$column == $home} {
      continue
    }
    set clone     [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column$column"]
    set clone_net [odb::dbNet_create $block "[$net getName]_column$column"]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $sink disconnect
      $sink connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $clone setPlacementStatus PLACED
    lappend gated_nets $clone_net
    incr clones
  }
}
utl::info FLW 878 "$clones clock gate clones, one for each further column of a gate's registers"

# Every gate then stands at the centre of its registers, where the tree
# builder puts the root of its tree. Left where the placer put it, next to
# its enable logic, a gate drove the wire to that root alone (top-route-5 at
# global route: u_broadcast.g_column[3]'s gate 350.7 ps of slew on GCLK at
# SS). The enable, a data net, takes the distance instead.
set moved 0
foreach net $gated_nets {
  set gate [[$net getFirstOutput] getInst]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0 && [$gate getPlacementStatus] eq "PLACED"} {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
}
utl::info FLW 879 "$moved clock gates moved to the centre of their registers"
detailed_placement

# The tree builder clones a clock gate or tap whose loads spread widely and
# then leaves the clones' nets without a tree. It never clones a fixed
# driver, so the gates and taps are held FIRM while the trees are built.
set held {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {([string match ICG* $master_name] || [string match clkbuf_* [$inst getName]]) &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# Integer-drive LVT buffers only. The SLVT clock cells are off the cell list.
set tree_nets [lmap net [concat $register_nets $gated_nets [list $fabric_net]] {$net getName}]
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Where a tree's registers lie sparse, the tree builder can hang a register on
# a buffer of its tree 60 to 85 um away. After routing, such a wire breaks the
# clock slew limit, and the touch-up splits it behind a buffer, which clocks
# the register about 45 ps after the rest of its tree. A register over 40 um
# from its buffer moves to the nearest buffer of the same tree and depth that
# is at most half as far, so it keeps its tree's latency without the wire.
set far_limit 40.0
proc tree_leaf_drivers {root} {
  set drivers {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master_name]} {
        set drives_register 1
      } elseif {[string match BUF* $master_name]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$depth + 1}]]
        }
      }
    }
    if {$drives_register} {
      lassign [[$net getFirstOutput] getAvgXY] found x y
      lappend drivers [list $net $depth $x $y]
    }
  }
  return $drivers
}
set moved_sinks 0
foreach root [concat $register_nets $gated_nets [list $fabric_net]] {
  set drivers [tree_leaf_drivers $root]
  foreach driver $drivers {
    lassign $driver net depth dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best      $net
      set best_dist $distance
      foreach other $drivers {
        lassign $other other_net other_depth ox oy
        set other_dist [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
        if {$other_depth == $depth && $other_dist < $best_dist} {
          set best      $other_net
          set best_dist $other_dist
        }
      }
      if {$best_dist <= $distance / 2} {
        utl::info FLW 880 [format "%s moved from %s (%.1f um) to %s (%.1f um)" \
          [[$iterm getInst] getName] [$net getName] $distance [$best getName] $best_dist]
        $iterm disconnect
        $iterm connect $best
        incr moved_sinks
      }
    }
  }
}
utl::info FLW 881 "$moved_sinks registers moved to a nearer buffer of their tree"
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Register latency
# ---------------------------------------------------------------------------
# Slice registers are clocked the slice's own tree delay after its clock pin.
# Every register tree of the top (a column tap or a clock gate) is brought to
# the same mean arrival: its root is fed from the latest trunk net that is
# early enough, and delay buffers make up the rest. The tree builder does not
# balance gated branches against the column trees, which would otherwise
# leave the 256-bit gated entries 300 ps behind.
set handle [open $views/binner_slice_SS.lib]
set liberty [read $handle]
close $handle
set tree_delays {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \[\{\]\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if {![regexp $pattern $liberty match delay]} {
    utl::error FLW 871 "The slice view carries no $kind clock tree path"
  }
  lappend tree_delays $delay
}
set slice_tree [expr {([lindex $tree_delays 0] + [lindex $tree_delays 1]) / 2}]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers below a root, through clock buffers, stopping at clock gates
proc tree_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master_name]} {
        lappend found $iterm
      } elseif {[string match BUF* $master_name]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set slice_clock_pins [lmap slice $slices {get_pins -of_objects [get_cells [$slice getName]] -filter "name==core_clk"}]
set slice_arrival    [mean_arrival $slice_clock_pins]
set target           [expr {$slice_arrival + $slice_tree}]
utl::info FLW 872 [format "Slice clock pins at %.0f ps, slice registers at %.0f ps" $slice_arrival $target]
foreach buffer [lsort -dictionary [lmap cell [get_cells clkbuf_trunk_*] {get_full_name $cell}]] {
  puts [format "%-22s A %6.1f ps  Y %6.1f ps" $buffer [arrival [get_pins $buffer/A]] [arrival [get_pins $buffer/Y]]]
}

# Roots of the core registers' trees, each with its column
set roots {}
foreach column {0 1 2 3} {
  set tap [$block findInst clkbuf_registers$column]
  lappend roots [list [$tap findITerm A] [tree_registers [[$tap findITerm Y] getNet]] $column]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [tree_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    continue
  }
  set clocks [get_property [sta_pin [lindex $registers 0]] clocks]
  if {[get_name [lindex $clocks 0]] ne "core_clk"} {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set column 0
  foreach edge $column_edges {
    if {$x / double($dbu) > $edge} {
      incr column
    }
  }
  lappend roots [list [$inst findITerm CLK] $registers $column]
}

# Feeds a root may take, latest first, all within reach of its column. The
# earlier feeds are nets that every slice clock pin shares, so a root there
# delays the eight pins alike.
set feeds [dict create \
  0 [list [lindex $tap_nets 0] $root_net] \
  1 [list [lindex $tap_nets 1] $centre_net] \
  2 [list [lindex $tap_nets 2] $centre_net] \
  3 [list [lindex $tap_nets 3] $centre_net]]

# First pass: each root onto the latest feed that leaves room for delay,
# including the buffer that parts it from the trunk (below)
set wire_allowance 15.0
set stage_delay    25.0
set plan {}
foreach root $roots {
  lassign $root input registers column
  set depth    [expr {[mean_arrival [lmap iterm $registers {sta_pin $iterm}]] - [arrival [sta_pin $input]]}]
  set required [expr {$target - $depth}]
  foreach feed [dict get $feeds $column] {
    set feed_at [arrival [sta_pin [$feed getFirstOutput]]]
    if {$feed_at + $wire_allowance + $stage_delay <= $required} {
      break
    }
  }
  if {[$input getNet] ne $feed} {
    $input disconnect
    $input connect $feed
  }
  lappend plan [list $input $registers $column]
}
estimate_parasitics -placement

# Delay buffers in two rounds, each sized from the gap that is left. A
# root's first buffer sits beside the trunk buffer that feeds it, so that the
# trunk net carries a short stub, not the wire to the root. With the roots'
# wires on the trunk nets (run top-route-3) the column nets ran up to 90 um
# to their roots, and the slice clock pins came 54 ps apart; with the first
# buffers beside the trunk, 27 ps. Roots that need no delay stay on the
# trunk: a buffer forced onto them put five trees 30 to 95 ps late.
set delay_cell  BUFx4_ASAP7_75t_L
set delay_count 0
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach round {1 2} {
  set inserted 0
  foreach entry $plan {
    lassign $entry input registers column
    set gap [expr {$target - [mean_arrival [lmap iterm $registers {sta_pin $iterm}]]}]
    set count [expr {int(round($gap / $stage_delay))}]
    for {set step 0} {$step < $count} {incr step} {
      lassign [$input getAvgXY] found x y
      set net [$input getNet]
      if {[lsearch -exact $trunk_names [$net getName]] >= 0} {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
      }
      insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] \
        -load_pins [list [sta_pin $input]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_delay_$delay_count -net_name clknet_delay_$delay_count
      incr delay_count
      incr inserted
    }
  }
  estimate_parasitics -placement
  utl::info FLW 873 "Balancing round $round added $inserted delay buffers"
}

set spread {}
foreach entry $plan {
  lassign $entry input registers column
  set pins [lmap iterm $registers {sta_pin $iterm}]
  set mean [mean_arrival $pins]
  lappend spread $mean
  puts [format "tree %-44s column %d  %4d registers  mean %5.0f  first %5.0f  last %5.0f ps" \
    [[$input getInst] getName] $column [llength $pins] $mean \
    [tcl::mathfunc::min {*}[lmap pin $pins {arrival $pin}]] [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]]
}
utl::info FLW 874 [format "%d register trees at %.0f to %.0f ps against %.0f ps, %d delay buffers" \
  [llength $plan] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target $delay_count]
detailed_placement
estimate_parasitics -placement

tee -quiet -file $reports/5_cts_latency.txt {report_clock_latency}
foreach pin $slice_clock_pins {
  puts [format "%-28s %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which is known
# only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_binner_constraints
estimate_parasitics -placement

# The trunk is placed by hand: repair must not buffer or resize it. On the
# routed top of run top-route-3 repair had put nine wire buffers into it.
# repair_clock_nets is left out, because it put a wire buffer into the
# centre's western branch alone, which held columns 0 and 1 back by 26 ps.
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
set_dont_touch [get_cells clkbuf_trunk_*]

repair_design
repair_timing -setup -repair_tns 100

# Hold uses integer-drive buffers because the HB delay cells are off the list
repair_timing -hold -hold_margin 10 -max_buffer_percent 25

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 877 "Placement is not legal: $message"
}
check_binner_macros
connect_binner_supplies
check_binner_supplies
estimate_parasitics -placement

write_db $build/5_cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_clock_skew -setup
report_clock_skew -hold
report_binner_corners 5_cts
report_design_area
