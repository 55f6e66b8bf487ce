# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed slice against its floorplan and scan targets
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set database $build/placed.odb
if {[info exists ::env(SLICE_CHECK_DB)]} {
  set database $::env(SLICE_CHECK_DB)
}
read_db $database

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc verdict {name passed value} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $value]
}

proc microns {value} {
  global dbu
  if {$value eq ""} {
    return "-"
  }
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# The 53% is defined at the placement input, the scan-swapped synthesized
# cells plus the memories over the core, so it is read from the scan stage's
# database. Taps, filler and decap are not cells of the outline.
set utilization_max 53.0
set scan_database [file join [file dirname $database] 3_scan.odb]
if {[info exists ::env(SLICE_CHECK_SCAN_DB)]} {
  set scan_database $::env(SLICE_CHECK_SCAN_DB)
}
set scan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $scan_db $scan_database} message] || [$scan_db getChip] eq "NULL"} {
  verdict "utilization at most 53%" 0 "cannot read $scan_database"
} else {
  set scan_block [[$scan_db getChip] getBlock]
  set scan_core  [$scan_block getCoreArea]
  set used 0.0
  foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area   [expr {double([$scan_core dx]) * [$scan_core dy]}]
  set utilization [expr {100.0 * $used / $core_area}]
  verdict "utilization at most 53%" [expr {$utilization <= $utilization_max}] \
    [format "%.2f%% at the placement input (%.1f x %.1f um core)" $utilization \
      [microns [$scan_core dx]] [microns [$scan_core dy]]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc macros_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# Banks in index order from west to east along the south edge, in facing
# pairs: MY then R0.
set banks [macros_of fakeram_256x64]
set bank_orients [lmap inst $banks {$inst getOrient}]
set bank_xs      [lmap inst $banks {[$inst getBBox] xMin}]
set bank_south   [lsort -unique [lmap inst $banks {[$inst getBBox] yMin}]]
verdict "eight banks, MY R0 pairs" \
  [expr {[llength $banks] == 8 && $bank_orients eq {MY R0 MY R0 MY R0 MY R0}}] $bank_orients
# Macros snap onto the M4 tracks, which may lift them by part of a pitch
verdict "banks west to east on south edge" \
  [expr {$bank_xs eq [lsort -integer $bank_xs] && [llength $bank_south] == 1 &&
         [lindex $bank_south 0] - [$core yMin] < 0.1 * $dbu}] \
  "[llength $bank_south] row(s) at y = [microns [lindex $bank_south 0]] um"

# Middle band: RF0 RF1 link0 link1 RF2 RF3 from west to east
set rfs   [macros_of fakeregfile_128x64]
set links [macros_of fakeram7_256x32]
set band  [lsearch -all -inline -not -exact \
  [list [lindex $rfs 0] [lindex $rfs 1] [lindex $links 0] [lindex $links 1] [lindex $rfs 2] [lindex $rfs 3]] ""]
set band_orients [lmap inst $band {$inst getOrient}]
set band_xs      [lmap inst $band {[$inst getBBox] xMin}]
verdict "RFs and link SRAMs as planned" \
  [expr {[llength $rfs] == 4 && [llength $links] == 2 &&
         $band_orients eq {MY MY MY R0 R0 R0} && $band_xs eq [lsort -integer $band_xs]}] $band_orients

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# No logic cell within 2 um of a macro, in a bank pin channel too narrow for
# tapped rows (14 um), or inside a hard placement blockage.
set halo [expr {round(2.0 * $dbu)}]
set keep_outs {}
foreach inst [concat $banks $rfs $links] {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach {left right} $banks {
  set west [$left getBBox]
  set east [$right getBBox]
  if {[$east xMin] - [$west xMax] < 14.0 * $dbu} {
    lappend keep_outs [list [$west xMax] [$west yMin] [$east xMin] [expr {[$west yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  foreach keep_out $keep_outs {
    if {[overlaps [$inst getBBox] {*}$keep_out]} {
      incr intruders
      break
    }
  }
}
verdict "keep-outs clear" [expr {$intruders == 0}] "$intruders cells in [llength $keep_outs] keep-outs"

# -----------------------------------------------------------------------------
# Port edge
# -----------------------------------------------------------------------------
set off_edge 0
set clock_x  -1
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5" || [$box yMax] != [$die yMax]} {
        incr off_edge
      }
      if {[$bterm getName] eq "core_clk"} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set centre_offset [microns [expr {abs(2 * $clock_x - [$die xMin] - [$die xMax]) / 2}]]
verdict "every pin on the north edge, M5" [expr {$off_edge == 0}] "$off_edge pins elsewhere"
verdict "core_clk at the edge centre" [expr {$clock_x >= 0 && $centre_offset <= 0.5}] \
  [format "%.3f um from centre" $centre_offset]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Every flop outside a synchronizer is a scan flop on one of four chains,
# traced from scan_in[k] over SI and QN to scan_out[k].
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

# Placement buffers may sit on any link, so each link is followed through
# buffer trees to the next SI pin or to the chain's output port.
proc buffered_nets {net} {
  if {$net eq "NULL"} {
    return {}
  }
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

# A port that is missing ends its search at once, so the verdicts below fail
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    return "NULL"
  }
  return [$port getNet]
}

set enable_nets [buffered_nets [port_net scan_en]]
set chained 0
set lengths {}
set enables_off 0
foreach chain {0 1 2 3} {
  set net [port_net "scan_in\[$chain\]"]
  set end_port [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set ended 0
  while {$net ne "NULL" && !$ended && $length <= $scan_flops} {
    set next "NULL"
    foreach link [buffered_nets $net] {
      foreach bterm [$link getBTerms] {
        if {$bterm eq $end_port} {
          set ended 1
        }
      }
      foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$ended || $next eq "NULL"} {
      break
    }
    incr length
    if {[lsearch -exact $enable_nets [[$next findITerm SE] getNet]] < 0} {
      incr enables_off
    }
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    set length -1
  }
  lappend lengths $length
  incr chained [expr {max($length, 0)}]
}
verdict "no plain flop outside synchronizers" [expr {$plain_flops == 0}] "$plain_flops plain, $scan_flops scan flops"
verdict "four chains hold every scan flop" \
  [expr {-1 ni $lengths && $chained == $scan_flops && $scan_flops > 0}] "lengths $lengths"
verdict "scan enables on scan_en" [expr {$enables_off == 0}] "$enables_off flops elsewhere"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set tech [$db getTech]
set top_level [[$tech findLayer M6] getRoutingLevel]
proc routing_layer_name {level} {
  set layer [[[ord::get_db] getTech] findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}
set min_layer [routing_layer_name [$block getMinRoutingLayer]]
set max_layer [routing_layer_name [$block getMaxRoutingLayer]]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
verdict "routing layers up to M6" \
  [expr {$max_layer eq "M6" && $min_layer eq "M2" && $high_shapes == 0}] \
  "signals $min_layer-$max_layer, $high_shapes supply shapes above M6"

if {$failures > 0} {
  utl::error FLW 761 "$failures floorplan checks failed on $database"
}
utl::info FLW 762 "Every floorplan check passed on $database"
