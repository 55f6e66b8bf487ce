# ---------------------------------------------------------------------------
# area.tcl  SLVT share, slice utilization and slice channels
# ---------------------------------------------------------------------------

set slice_odb       $::env(CHECK_SLICE_ODB)
set slice_scan_odb  $::env(CHECK_SLICE_SCAN_ODB)
set top_odb         $::env(CHECK_TOP_ODB)
set slvt_max        $::env(CHECK_SLVT_PCT)
set utilization_max $::env(CHECK_UTILIZATION_PCT)
set channel_max     $::env(CHECK_CHANNEL_UM)
set result          $::env(CHECK_RESULT)

# Each part is judged on its own, so a missing top database still leaves
# the slice figures printed. A part that cannot run counts as a failure.
set verdicts {}

proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  return $block
}

proc physical_only {name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
# Logic and sequential cells of the level itself. Taps, fill, decap,
# memories and hardened slices are not cells of the count.
set shares {}
foreach {level path} [list binner_slice $slice_odb binner $top_odb] {
  if {[catch {open_block $path} block]} {
    puts "slvt_share $level CANNOT RUN: $block"
    lappend verdicts slvt_share_$level FAIL
    lappend shares "slvt_pct_$level -"
    continue
  }
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [physical_only $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    puts "slvt_share $level CANNOT RUN: no standard cells in $path"
    lappend verdicts slvt_share_$level FAIL
    lappend shares "slvt_pct_$level -"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $slvt_max ? "PASS" : "FAIL"}]
  puts [format "slvt_share %-13s %7d of %7d cells  %5.1f%%  %s (limit %s%%)" $level $slvt $cells $share $verdict $slvt_max]
  lappend verdicts slvt_share_$level $verdict
  lappend shares [format "slvt_pct_%s %.1f" $level $share]
}

# ---------------------------------------------------------------------------
# Slice utilization
# ---------------------------------------------------------------------------
# The outline is defined by the scan-swapped synthesized cells plus the
# memories over the core as placement receives them, so that figure is held
# to the limit. Taps, fill and decap are not cells of the outline. The routed
# figure, with the tree, repair buffers and taps, is reported beside it.
proc slice_area {block} {
  set dbu2       [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core       [$block getCoreArea]
  set core_area  [expr {double([$core dx]) * [$core dy] / $dbu2}]
  set cell_area  0.0
  set tap_area   0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![physical_only [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $core_area $cell_area $tap_area $macro_area]
}

set utilization "-"
if {[catch {open_block $slice_scan_odb} block]} {
  puts "utilization CANNOT RUN: $block"
  lappend verdicts utilization FAIL
} else {
  lassign [slice_area $block] core_area cell_area tap_area macro_area
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set verdict [expr {$utilization <= $utilization_max ? "PASS" : "FAIL"}]
  puts [format "utilization   placement input: core %.0f um2  cells %.0f um2  macros %.0f um2" \
    $core_area $cell_area $macro_area]
  puts [format "utilization   %.2f%% of the core (limit %s%%)  %s" $utilization $utilization_max $verdict]
  lappend verdicts utilization $verdict
  if {[catch {open_block $slice_odb} routed]} {
    puts "utilization   routed figure CANNOT RUN: $routed"
    lappend verdicts utilization_routed FAIL
  } else {
    lassign [slice_area $routed] routed_core routed_cells routed_taps routed_macros
    set routed_share [expr {100.0 * ($routed_cells + $routed_taps + $routed_macros) / $routed_core}]
    puts [format "utilization   routed %.2f%% with taps (cells %.0f um2, taps %.0f um2), %+.2f points over the placement input" \
      $routed_share $routed_cells $routed_taps [expr {$routed_share - $utilization}]]
  }
  set utilization [format "%.2f" $utilization]
}

# ---------------------------------------------------------------------------
# Channels between neighbouring slices
# ---------------------------------------------------------------------------
# Slices whose outlines overlap in y share a row. The channel is the gap
# between each slice and the next one east of it in the same row.
set widest "-"
if {[catch {open_block $top_odb} block]} {
  puts "channels CANNOT RUN: $block"
  lappend verdicts channels FAIL
} else {
  set dbu   [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "binner_slice"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {\\ {}} [$inst getName]]]
    }
  }
  if {[llength $boxes] != 8} {
    puts "channels CANNOT RUN: [llength $boxes] slices in $top_odb, not 8"
    lappend verdicts channels FAIL
  } else {
    set boxes   [lsort -integer -index 0 $boxes]
    set widest  0.0
    set count   0
    set failed  0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 name
      set next {}
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1 oname
        if {$ox0 >= $x1 && $oy0 < $y1 && $y0 < $oy1} {
          set next $other
          break
        }
      }
      if {$next eq ""} {
        continue
      }
      set gap [expr {double([lindex $next 0] - $x1) / $dbu}]
      incr count
      set widest [expr {max($widest, $gap)}]
      set verdict [expr {$gap <= $channel_max ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failed
      }
      puts [format "channel       %-20s %-20s %7.2f um  %s" $name [lindex $next 4] $gap $verdict]
    }
    if {$count != 6} {
      puts "channels CANNOT RUN: $count neighbouring pairs, not 6 in two rows of four"
      lappend verdicts channels FAIL
    } else {
      puts [format "channels      widest %.2f um (limit %s um)" $widest $channel_max]
      lappend verdicts channels [expr {$failed ? "FAIL" : "PASS"}]
      set widest [format "%.2f" $widest]
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set failed [lsearch -all -inline -exact [dict values $verdicts] FAIL]
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set line "area $verdict [join $shares] (limit $slvt_max)\
 utilization_pct $utilization (limit $utilization_max) channel_um $widest (limit $channel_max)"
foreach {name item} $verdicts {
  if {$item eq "FAIL"} {
    puts "failed: $name"
  }
}
puts $line
set handle [open $result w]
puts $handle $line
close $handle

exit [expr {[llength $failed] ? 1 : 0}]
