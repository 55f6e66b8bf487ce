# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed top against its floorplan and scan targets
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set database $build/placed.odb
if {[info exists ::env(BINNER_CHECK_DB)]} {
  set database $::env(BINNER_CHECK_DB)
}
read_db $database

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set failures 0
proc verdict {name passed value} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-40s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $value]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
set slices [binner_slices]
set orients [lmap slice $slices {$slice getOrient}]
verdict "lower row R0, upper row MX" [expr {$orients eq {R0 R0 R0 R0 MX MX MX MX}}] $orients

set misaligned 0
foreach column {0 1 2 3} {
  set lower [[lindex $slices $column] getBBox]
  set upper [[lindex $slices [expr {$column + 4}]] getBBox]
  if {[$lower xMin] != [$upper xMin] || [$lower yMax] >= [$upper yMin]} {
    incr misaligned
  }
}
verdict "slice k below slice k+4 in one column" [expr {$misaligned == 0}] "$misaligned columns off"

set widest 0.0
foreach row {0 4} {
  foreach column {0 1 2} {
    set west [[lindex $slices [expr {$row + $column}]] getBBox]
    set east [[lindex $slices [expr {$row + $column + 1}]] getBBox]
    set widest [expr {max($widest, [microns [expr {[$east xMin] - [$west xMax]}]])}]
  }
}
verdict "channels at most 12 um" [expr {$widest > 0.0 && $widest <= 12.0}] [format "widest %.2f um" $widest]

# The spine lies between the rows' port edges. Rows and cells stand in the
# spine and in the three channels of the lower row, which hold the south
# ports' buffers.
set spine_bottom [[[lindex $slices 0] getBBox] yMax]
set spine_top    [[[lindex $slices 4] getBBox] yMin]
set lower_channels {}
foreach column {0 1 2} {
  lappend lower_channels [list [[[lindex $slices $column] getBBox] xMax] [[[lindex $slices [expr {$column + 1}]] getBBox] xMin]]
}

proc in_lower_channel {box} {
  global lower_channels spine_bottom
  foreach channel $lower_channels {
    lassign $channel west east
    if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] <= $spine_bottom} {
      return 1
    }
  }
  return 0
}

proc in_cell_area {box} {
  global spine_bottom spine_top
  return [expr {([$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top) || [in_lower_channel $box]}]
}

set stray_rows    0
set channel_rows  0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![in_cell_area $box]} {
    incr stray_rows
  } elseif {[in_lower_channel $box]} {
    incr channel_rows
  }
}
set spine_height [microns [expr {$spine_top - $spine_bottom}]]
verdict "spine of about 40 um" [expr {$spine_height >= 36.0 && $spine_height <= 44.0}] \
  [format "%.2f um" $spine_height]
verdict "rows in the spine and lower channels" [expr {$stray_rows == 0 && $channel_rows > 0}] \
  "$stray_rows rows outside, $channel_rows in the channels"

set stray_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![in_cell_area [$inst getBBox]]} {
    incr stray_cells
  }
}
verdict "cells in the spine and lower channels" [expr {$stray_cells == 0}] "$stray_cells cells outside"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    return [list west $layer $box]
  }
  if {[$box xMax] == [$die xMax]} {
    return [list east $layer $box]
  }
  if {[$box yMin] == [$die yMin]} {
    return [list south $layer $box]
  }
  if {[$box yMax] == [$die yMax]} {
    return [list north $layer $box]
  }
  return [list inside $layer $box]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced $name
    continue
  }
  lassign [pin_side $bterm] side layer box
  if {[regexp {^(core_clk|core_rst_n|prim_)} $name]} {
    set wanted [expr {$side eq "west"}]
  } elseif {[regexp {^flush_} $name]} {
    set wanted [expr {$side eq "east"}]
  } else {
    set wanted [expr {$side eq "south" && $layer eq "M5" && [in_lower_channel $box]}]
  }
  if {!$wanted} {
    lappend misplaced $name
  }
}
verdict "pins on their edges" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Every flop outside a synchronizer is a scan flop. Chain k is traced from
# scan_in[k] over SI and QN, and over the slices' scan pins, to scan_out[k].
set scan_flops  0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master_name] && ![in_synchronizer [$inst getName]]} {
    incr plain_flops
  }
}
verdict "no plain flop outside synchronizers" [expr {$plain_flops == 0}] "$plain_flops plain, $scan_flops scan flops"

# Placement buffers may sit on any link, so each link is followed through
# buffers to the next scan input or to the chain's output port.
proc buffered_nets {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc scan_input {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI"} {
    return 1
  }
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [string match {scan_in*} $pin]}]
}

set enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set chained     0
set bad_chains  {}
set enables_off 0
for {set chain 0} {$chain <= 16} {incr chain} {
  set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end_port [$block findBTerm "scan_out\[$chain\]"]
  set segments {}
  set ended    0
  set steps    0
  while {!$ended && $steps <= $scan_flops + 16} {
    set next "NULL"
    foreach link [buffered_nets $net] {
      if {[lsearch -exact [$link getBTerms] $end_port] >= 0} {
        set ended 1
      }
      foreach iterm [$link getITerms] {
        if {[scan_input $iterm]} {
          set next $iterm
        }
      }
    }
    if {$ended || $next eq "NULL"} {
      break
    }
    incr steps
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      regsub {scan_in} [[$next getMTerm] getName] {scan_out} output
      lappend segments "[lsearch -exact $slices $inst]:[string range [[$next getMTerm] getName] 8 end-1]"
      set net [[$inst findITerm $output] getNet]
    } else {
      incr chained
      if {[lsearch -exact $enable_nets [[$inst findITerm SE] getNet]] < 0} {
        incr enables_off
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$chain < 16} {
    set column [expr {$chain / 4}]
    set strip  [expr {$chain % 4}]
    set wanted [list "$column:$strip" "[expr {$column + 4}]:$strip"]
  } else {
    set wanted {}
  }
  if {!$ended || $segments ne $wanted} {
    lappend bad_chains "$chain ($segments)"
  }
}
verdict "17 chains through their slices" [expr {[llength $bad_chains] == 0}] \
  "[llength $bad_chains] wrong [lrange $bad_chains 0 2]"
verdict "chains hold every scan flop" [expr {$chained == $scan_flops && $scan_flops > 0}] \
  "$chained of $scan_flops"
verdict "scan enables on scan_en" [expr {$enables_off == 0}] "$enables_off flops elsewhere"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# Signals stay on M2 to M7, and M8 and M9 carry only supply shapes
set tech [$db getTech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach box [$wire getGeoShapes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict "signal layers M2 to M7" \
  [expr {$min_layer eq "M2" && $max_layer eq "M7" && $high_wires == 0}] \
  "signals $min_layer-$max_layer, $high_wires signal shapes above M7"

if {$failures > 0} {
  utl::error FLW 891 "$failures floorplan checks failed on $database"
}
utl::info FLW 892 "Every floorplan check passed on $database"
