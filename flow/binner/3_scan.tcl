# ---------------------------------------------------------------------------
# 3_scan.tcl  Scan flop swap and seventeen chains by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. scan_swap.tcl]

read_binner_libraries
read_db $build/2_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [swap_scan_flops $block $scan_enable] scan_flops sync_flops
utl::info FLW 851 "[llength $scan_flops] flops swapped to scan twins, $sync_flops synchronizer stages kept"

# Clock gates pass the clock while scan_en is asserted
set gates_moved [hold_gates_on_scan_enable $block $scan_enable]
utl::info FLW 852 "$gates_moved clock gates moved onto scan_en"

global_connect

# ---------------------------------------------------------------------------
# Clock domain of each flop
# ---------------------------------------------------------------------------
# A flop's clock is followed back through clock gates to its port
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# ---------------------------------------------------------------------------
# Placement for stitching
# ---------------------------------------------------------------------------
# A wirelength-driven pass tells where the flops will sit. 4_place builds its
# own timing-driven placement, in which the chains' short links keep them.
global_placement -density 0.60

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Chain k = 4c + j runs through chain j of the lower slice c and of the upper
# slice c + 4, which the RTL already joins, and then through the core flops of
# strip j of column c to scan_out. No slice pin is rewired here. Chain 16
# holds the fabric flops. ASAP7 scan flops have only QN, so every stage
# inverts.
set slices [binner_slices]
set column_edges {}
foreach column {0 1 2} {
  set left  [[lindex $slices $column] getBBox]
  set right [[lindex $slices [expr {$column + 1}]] getBBox]
  lappend column_edges [expr {([$left xMax] + [$right xMin]) / 2}]
}

# The clock tree gives each column one register tree and each clock gate
# a tree of its own. A link between flops of two trees sees their whole
# difference in arrival as hold, so the flops of one gate stay together.
proc tree_of {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return column
}

set core_groups [dict create]
set fabric_flops {}
foreach flop $scan_flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  set box  [$flop getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $port {
    core_clk {
      set column 0
      foreach edge $column_edges {
        if {$x > $edge} {
          incr column
        }
      }
      dict lappend core_groups $column [list $x $y $flop [tree_of $flop]]
    }
    fabric_clk {
      lappend fabric_flops [list $x $y $flop]
    }
    default {
      utl::error FLW 853 "Flop [$flop getName] has no clock from a port"
    }
  }
}

# Bands of 5 um alternate direction along the strip
set band [expr {5 * $dbu}]
proc snake {flops} {
  global band
  set keyed {}
  foreach entry $flops {
    lassign $entry x y flop
    set column [expr {$x / $band}]
    set along  [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Each link is a new net from an output to the next SI
proc stitch {start_net elements} {
  set block [ord::get_db_block]
  set link $start_net
  foreach element $elements {
    lassign $element input output
    $input connect $link
    if {[$output getNet] eq "NULL"} {
      set pin [string map {[ "" ] ""} [[$output getMTerm] getName]]
      $output connect [odb::dbNet_create $block "[[$output getInst] getName]_${pin}_scan"]
    }
    set link [$output getNet]
  }
  return $link
}

# The port leaves its old net, which is removed with its tie cell, if any
proc end_chain {chain link} {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $link
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    if {[llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    }
    odb::dbNet_destroy $old_net
  }
}

set chains_file [open $build/scan_chains.txt w]
puts $chains_file "# chain scan_in scan_out length elements (flop, or slice/chain for a slice segment)"
# A column's flops run tree by tree, west to east by each tree's mean x,
# and snake within a tree. The four strips are then equal shares of that
# order, so a chain crosses from one tree to the next only a few times.
proc tree_order {flops} {
  set trees [dict create]
  foreach entry $flops {
    dict lappend trees [lindex $entry 3] $entry
  }
  set keyed {}
  dict for {tree members} $trees {
    set sum 0
    foreach entry $members {
      incr sum [lindex $entry 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach tree [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[snake [lindex $tree 1]]
  }
  return $ordered
}

set tree_links 0
foreach column {0 1 2 3} {
  set flops [tree_order [dict get $core_groups $column]]
  set count [llength $flops]
  set lower [lindex $slices $column]
  set upper [lindex $slices [expr {$column + 4}]]
  foreach strip {0 1 2 3} {
    set chain [expr {4 * $column + $strip}]
    set order [lrange $flops [expr {$strip * $count / 4}] [expr {($strip + 1) * $count / 4 - 1}]]
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
      if {[tree_of $previous] ne [tree_of $next]} {
        incr tree_links
      }
    }
    # The slice segment ends on the net that the RTL gives scan_out. That net
    # keeps the port's name, which would join it to the port again in a
    # written netlist, so the segment moves to a net of its own.
    set segment_end [$upper findITerm "scan_out\[$strip\]"]
    if {[$segment_end getNet] eq "NULL" || [[$block findBTerm "scan_out\[$chain\]"] getNet] ne [$segment_end getNet]} {
      utl::error FLW 857 "scan_out\[$chain\] is not driven by [$upper getName]/scan_out\[$strip\]"
    }
    $segment_end disconnect
    set start [odb::dbNet_create $block "scan_segment_$chain"]
    $segment_end connect $start
    set elements [lmap flop $order {list [$flop findITerm SI] [$flop findITerm QN]}]
    set names    [list "[$lower getName]/$strip" "[$upper getName]/$strip" {*}[lmap flop $order {$flop getName}]]
    end_chain $chain [stitch $start $elements]
    puts $chains_file [string map {\\ {}} "$chain scan_in\[$chain\] scan_out\[$chain\] [llength $names] [join $names { }]"]
    utl::info FLW 854 "Chain $chain holds [llength $order] top flops and two slice chains"
  }
}

utl::info FLW 856 "$tree_links core chain links cross from one clock tree to another"

set order    [snake $fabric_flops]
set elements [lmap flop $order {list [$flop findITerm SI] [$flop findITerm QN]}]
set start    [[$block findBTerm "scan_in\[16\]"] getNet]
if {$start eq "NULL"} {
  set start [odb::dbNet_create $block scan_in_16]
  [$block findBTerm "scan_in\[16\]"] connect $start
}
end_chain 16 [stitch $start $elements]
puts $chains_file [string map {\\ {}} "16 scan_in\[16\] scan_out\[16\] [llength $order] [join [lmap flop $order {$flop getName}] { }]"]
utl::info FLW 855 "Chain 16 holds [llength $order] fabric flops"
close $chains_file

write_db $build/3_scan.odb
