# -----------------------------------------------------------------------------
# 3_scan.tcl  Scan flop swap and four chains stitched by location
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_slice_libraries
read_db $build/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------
# The scan twin has other terminals than the plain flop, so each flop is
# rebuilt under its own name with D, CLK and QN on their nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  {}
set sync_flops  0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123]_ASAP7_75t_.*)$} $master_name {SDFH\1} twin_name]} {
    continue
  }
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    incr sync_flops
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend scan_flops $scan_flop
}
utl::info FLW 741 "[llength $scan_flops] flops swapped to scan twins, $sync_flops synchronizer stages kept"

# Clock gates pass the clock while scan_en is asserted
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_moved
  }
}
utl::info FLW 742 "$gates_moved clock gates moved onto scan_en"

global_connect

# -----------------------------------------------------------------------------
# Placement for stitching
# -----------------------------------------------------------------------------
# A wirelength-driven pass tells where the flops will sit. 4_place builds its
# own timing-driven placement, in which the chains' short links keep them.
global_placement -density 0.60

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# The flops are split into four strips by x. Each chain runs south through the
# west half of its strip and back north through the east half, in bands of
# 5 um that alternate direction, so it starts and ends at its pins on the
# north edge. ASAP7 scan flops have only QN, so every stage inverts.
set dbu  [$block getDbUnitsPerMicron]
set band [expr {5 * $dbu}]
set located {}
foreach flop $scan_flops {
  set box [$flop getBBox]
  lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
}
set located [lsort -integer -index 0 $located]

proc snake {flops direction} {
  global band
  set keyed {}
  foreach entry $flops {
    lassign $entry x y flop
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    set across [expr {$direction eq "south" ? -$row : $row}]
    lappend keyed [list $across $along $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

set chains_file [open $build/scan_chains.txt w]
set count [llength $located]
foreach chain {0 1 2 3} {
  set strip [lrange $located [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] south] [snake [lrange $strip $half end] north]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set link [$scan_in getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set link [$output getNet]
  }

  # The port was tied low until now, and its tie cell goes if nothing else uses it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $link
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $chains_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    puts $chains_file "  [$flop getName]"
  }
  utl::info FLW 743 "Chain $chain holds [llength $order] flops"
}
close $chains_file

write_db $build/3_scan.odb
