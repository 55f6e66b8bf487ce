# ---------------------------------------------------------------------------
# load.tcl  Views, constraints and checks for the top stages
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set build    $::env(BINNER_BUILD)
set views    $::env(SLICE_VIEWS)
set top_vts  {LVT RVT SLVT}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
proc read_binner_lefs {} {
  global platform views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $views/binner_slice.lef
}

# The kit's later SIMPLE_RVT_FF release differs from its other corners
proc binner_cell_libraries {tag} {
  global platform top_vts
  set libs {}
  foreach vt $top_vts {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      if {![string match *_250407.* $lib]} {
        lappend libs $lib
      }
    }
  }
  return $libs
}

proc read_binner_libraries {} {
  global platform views
  source $platform/liberty_suppressions.tcl
  foreach lib [binner_cell_libraries SS] {
    read_liberty $lib
  }
  read_liberty $views/binner_slice_SS.lib
}

proc read_binner_corners {{corners {slow fast}}} {
  global platform views
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach lib [binner_cell_libraries $tag] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $views/binner_slice_$tag.lib
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Any STA warning while the SDC is read stops the stage, so a stale
# constraint cannot pass silently.
proc read_binner_constraints {} {
  tee -quiet -variable messages [list read_sdc $::env(BINNER_SDC)]
  puts -nonewline $messages
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
  if {[llength $warnings] > 0} {
    utl::error FLW 801 "[llength $warnings] warnings while reading $::env(BINNER_SDC)"
  }
}

# ---------------------------------------------------------------------------
# Parasitics and cell choice
# ---------------------------------------------------------------------------
# Clock nets are estimated as the M6 trunk at its double width, which halves
# the resistance, in place of the platform's 51 ohm/um. Clock gates stay as
# the RTL instantiates them, and DFFHQx4 has no scan twin.
proc set_binner_estimates {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -resistance [expr {1.18619e-02 / 2}] -capacitance [expr {1.76146e-01 * 1.1}]
  set_dont_use {ICG* DFFHQx4*}
}

# ---------------------------------------------------------------------------
# Slice legality
# ---------------------------------------------------------------------------
# Every slice must be fixed inside the die, on the manufacturing grid and
# clear of every other slice.
proc check_binner_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set die   [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 811 "Slice $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 812 "Slice $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      utl::error FLW 813 "Slice $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 814 "Slices $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 16} {
    utl::error FLW 815 "Expected 8 slices, found [expr {[llength $boxes] / 2}]"
  }
  utl::info FLW 816 "8 slices fixed, on grid and apart"
}

# ---------------------------------------------------------------------------
# Supply connectivity
# ---------------------------------------------------------------------------
# The grid checker reports islands and unconnected pins as warnings, which
# fail the stage here like its own errors.
# global_connect, then every supply pin that it left open. It skips cells
# marked dont_touch, such as the clock trunk's buffers, whose pins were left
# on no net in run top-route-4 (sign-off's grid check found 18). Those are
# connected here by name, with dont_touch lifted for the moment.
proc connect_binner_supplies {} {
  global_connect
  set block [ord::get_db_block]
  set connected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
        continue
      }
      set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $held
      incr connected
    }
  }
  utl::info FLW 824 "$connected supply pins connected that global_connect left open"
}

proc check_binner_supplies {args} {
  foreach net {VDD VSS} {
    set failed [tee -quiet -variable messages [list catch [list check_power_grid -net $net {*}$args]]]
    puts -nonewline $messages
    if {$failed || [regexp {\[(WARNING|ERROR) PSM-[0-9]+\]} $messages]} {
      utl::error FLW 821 "Supply $net is not fully connected"
    }
  }
  utl::info FLW 822 "VDD and VSS reach every placed supply pin"
}

# ---------------------------------------------------------------------------
# Slices by index
# ---------------------------------------------------------------------------
# Slice k is the instance of g_slice[k], found by master and name
proc binner_slices {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "binner_slice"} {
      continue
    }
    if {![regexp {(\d+)\D*\.u_slice$} [$inst getName] match index]} {
      utl::error FLW 831 "Slice [$inst getName] carries no index"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != 8} {
    utl::error FLW 832 "Expected 8 slices, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# ---------------------------------------------------------------------------
# Synchronizer stages
# ---------------------------------------------------------------------------
# Synchronizer flops keep their plain master and stay off the chains, so no
# chain ends on a first stage. Their instance names are taken from the RTL.
set sync_instances {}
foreach source_file [glob -nocomplain $::env(BINNER_ROOT)/rtl/*.sv] {
  set handle [open $source_file]
  set text [read $handle]
  close $handle
  regsub -all {\mmodule\s+synchronizer\M} $text {} text
  foreach {match name} [regexp -all -inline {\msynchronizer\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_instances $name
  }
}

proc in_synchronizer {inst_name} {
  global sync_instances
  foreach part [split $inst_name {./}] {
    if {[lsearch -exact $sync_instances [regsub {\[[0-9]+\]$} $part {}]] >= 0} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
proc report_binner_corners {stage} {
  global build
  set reports $build/reports
  file mkdir $reports
  foreach name {slow fast} {
    foreach {check delay} {setup max hold min} {
      report_checks -scenes $name -path_delay $delay -group_path_count 10 -digits 1 \
        -fields {slew cap fanout} > $reports/${stage}_${name}_${check}_paths.txt
      puts "$stage $name $check"
      report_checks -scenes $name -path_delay $delay -format slack_only -digits 1
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# ---------------------------------------------------------------------------
# Routed top: reading it, and its fill, database, netlist and parasitics
# ---------------------------------------------------------------------------
# A routed database with both corners and the constraints of a built tree
proc read_routed_binner {name} {
  global build
  read_binner_corners
  read_db $build/$name.odb
  set ::clock_tree_built 1
  read_binner_constraints
  set_binner_estimates
}

# Writes NAME.odb, .def, .v and .spef
proc finish_binner_route {name} {
  global build
  finish_routed $build/$name {connect_binner_supplies; check_binner_supplies} 1
}
