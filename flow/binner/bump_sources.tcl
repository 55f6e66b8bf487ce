# ---------------------------------------------------------------------------
# bump_sources.tcl  Bump feed points on the M9 straps for sign-off
# ---------------------------------------------------------------------------

read_db $::env(BINNER_BUILD)/2_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Bumps stand 50 um apart on each rail, VDD and VSS offset by half a pitch
# in both directions. Each bump is a 16 um pad over three straps 6 um apart,
# taken as five points 4 um apart along each of them. A pad column is a
# strap with a strap on either side, and the pad must lie inside the die.
set bump_pitch 50.0
set pad_width  16.0
set strap_step 6.0
set pad_points {-8.0 -4.0 0.0 4.0 8.0}
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

proc has_strap {straps x} {
  foreach strap $straps {
    if {abs($strap - $x) < 0.001} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} offset {25.0 50.0} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  foreach x $straps {
    set pad_straps [list [expr {$x - $strap_step}] $x [expr {$x + $strap_step}]]
    if {![has_strap $straps [lindex $pad_straps 0]] || ![has_strap $straps [lindex $pad_straps 2]] ||
        $x - $pad_width / 2 < 0 || $x + $pad_width / 2 > $die_right} {
      continue
    }
    for {set y $offset} {$y + $pad_width / 2 < $die_top} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $pad_straps {
        foreach step $pad_points {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
        }
      }
    }
  }
  puts "sources.$net_name = \["
  for {set index 0} {$index < [llength $points]} {incr index 5} {
    puts "  [join [lrange $points $index [expr {$index + 4}]] {, }],"
  }
  puts "\]"
}
