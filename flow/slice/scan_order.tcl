# -----------------------------------------------------------------------------
# scan_order.tcl  Scan chains reordered by clock leaf
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
# The port buffers stay in place. A chain starts on the net behind the
# scan_in buffer and ends on the input pin of the scan_out buffer.
proc scan_chain_start {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [$net getITerms]] == 1} {
    set sink [lindex [$net getITerms] 0]
    if {![is_buffer [$sink getInst]] || [[$sink getMTerm] getName] ne "A"} {
      break
    }
    set net [[[$sink getInst] findITerm Y] getNet]
  }
  return $net
}

proc scan_chain_end {block chain} {
  set pin [lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0]
  while {[is_buffer [$pin getInst]]} {
    set input [[$pin getInst] findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] != 2 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $input
    }
    set pin $driver
  }
  utl::error FLW 744 "scan_out\[$chain\] is not driven through buffers"
}

# The next stage is the one SI pin, or the scan_out port, reached from a net
# through buffers only, since placement may have buffered a flop's QN net.
proc next_scan_stage {net scan_out} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 745 "Scan net [$net getName] reaches [llength $found] scan stages, not one"
  }
  return [lindex $found 0]
}

proc trace_scan_chain {block chain} {
  set flops {}
  set stage [next_scan_stage [scan_chain_start $block $chain] "scan_out\[$chain\]"]
  while {$stage ne "port"} {
    lappend flops $stage
    set stage [next_scan_stage [[$stage findITerm QN] getNet] "scan_out\[$chain\]"]
  }
  return $flops
}

# Links between different leaves, and the summed distance of every link
proc scan_chain_figures {flops start end} {
  set crossings 0
  set length 0
  set previous_net NULL
  set previous_point $start
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$previous_net ne "NULL" && $net ne $previous_net} {
      incr crossings
    }
    set point [inst_centre $flop]
    incr length [manhattan $previous_point $point]
    set previous_net $net
    set previous_point $point
  }
  incr length [manhattan $previous_point $end]
  return [list $crossings $length]
}

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------
# Items are lists of a point, a label and the object itself.

# 2-opt with both ends held, over segments of up to window items. A reversal
# is taken where it removes a link between different labels, or where it
# shortens the path without adding one.
proc untangle {items start end window} {
  set xs     [list [lindex $start 0]]
  set ys     [list [lindex $start 1]]
  set labels [list start]
  foreach item $items {
    lappend xs [lindex $item 0 0]
    lappend ys [lindex $item 0 1]
    lappend labels [lindex $item 1]
  }
  lappend xs [lindex $end 0]
  lappend ys [lindex $end 1]
  lappend labels end
  set count [llength $xs]

  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set al [lindex $labels $i]
      set b  [expr {$i + 1}]
      set last [expr {min($i + $window, $count - 2)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set bx [lindex $xs $b]
        set by [lindex $ys $b]
        set bl [lindex $labels $b]
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set cl [lindex $labels $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set dl [lindex $labels [expr {$j + 1}]]
        set crossing_change [expr {($al ne $cl) + ($bl ne $dl) - ($al ne $bl) - ($cl ne $dl)}]
        set length_change [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
                                 - abs($ax - $bx) - abs($ay - $by) - abs($cx - $dx) - abs($cy - $dy)}]
        if {$crossing_change < 0 || ($crossing_change == 0 && $length_change < 0)} {
          set xs     [lreplace $xs $b $j {*}[lreverse [lrange $xs $b $j]]]
          set ys     [lreplace $ys $b $j {*}[lreverse [lrange $ys $b $j]]]
          set labels [lreplace $labels $b $j {*}[lreverse [lrange $labels $b $j]]]
          set items  [lreplace $items $i [expr {$j - 1}] {*}[lreverse [lrange $items $i [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $items
}

# Nearest neighbour from the start, then a full 2-opt. Labels must differ.
proc order_by_distance {items start end} {
  set remaining $items
  set path {}
  set point $start
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $remaining {
      set distance [manhattan $point [lindex $item 0]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend path $item
    set point [lindex $item 0]
  }
  return [untangle $path $start $end [llength $path]]
}

# Leaf groups are ordered over their centres from scan_in to scan_out. The
# flops of each group run from where the last group ended towards the centre
# of the next. A windowed pass over the whole chain then shortens the joins
# between groups.
proc order_by_leaf {flops start end} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set groups {}
  dict for {net members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [inst_centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend groups [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $net $members]
  }

  set groups [order_by_distance $groups $start $end]
  set chain {}
  set point $start
  foreach group $groups next [lrange $groups 1 end] {
    set exit [expr {$next eq "" ? $end : [lindex $next 0]}]
    set index 0
    set members {}
    foreach flop [lindex $group 2] {
      lappend members [list [inst_centre $flop] $index $flop]
      incr index
    }
    set members [order_by_distance $members $point $exit]
    foreach member $members {
      lappend chain [list [lindex $member 0] [lindex $group 1] [lindex $member 2]]
    }
    set point [lindex $members end 0]
  }
  return [lmap item [untangle $chain $start $end 40] {lindex $item 2}]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Every SI pin moves onto the QN net of its new predecessor, and D, Q and the
# QN loads in logic stay as they are. Buffers that fed nothing but an old SI
# link are removed with their nets.
proc restitch_scan_chain {block chain flops} {
  set start_net [scan_chain_start $block $chain]
  set end_pin   [scan_chain_end $block $chain]
  set old_nets  [list [[$end_pin getNet] getName]]
  foreach flop $flops {
    set input [$flop findITerm SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
  }
  $end_pin disconnect

  set link $start_net
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
  }
  $end_pin connect $link

  set removed 0
  while {[llength $old_nets] > 0} {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    lappend old_nets [[$input getNet] getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

proc reorder_scan_chains {block chains_file} {
  set handle [open $chains_file w]
  set chain 0
  while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set flops [trace_scan_chain $block $chain]
    set start [inst_centre [[[scan_chain_start $block $chain] getFirstOutput] getInst]]
    set end   [inst_centre [[scan_chain_end $block $chain] getInst]]
    lassign [scan_chain_figures $flops $start $end] old_crossings old_length

    set order [order_by_leaf $flops $start $end]
    set removed [restitch_scan_chain $block $chain $order]
    if {[trace_scan_chain $block $chain] ne $order} {
      utl::error FLW 746 "Chain $chain does not trace in its new order"
    }
    lassign [scan_chain_figures $order $start $end] crossings length

    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 747 [format "Chain %d of %d flops: %d to %d links across leaves, %.0f to %.0f um, %d buffers removed" \
      $chain [llength $order] $old_crossings $crossings \
      [expr {double($old_length) / $dbu}] [expr {double($length) / $dbu}] $removed]
    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach flop $order {
      puts $handle "  [$flop getName]"
    }
    incr chain
  }
  close $handle
}
