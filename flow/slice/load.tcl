# -----------------------------------------------------------------------------
# load.tcl  Slow-corner views and constraints for the slice stages
# -----------------------------------------------------------------------------

set platform     $::env(PLATFORM_DIR)
set build        $::env(SLICE_BUILD)
set slice_macros {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set slice_vts    {LVT RVT SLVT}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
proc read_slice_libraries {} {
  global platform slice_macros slice_vts
  source $platform/liberty_suppressions.tcl
  foreach vt $slice_vts {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $slice_macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc read_slice_lefs {} {
  global platform slice_macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $slice_macros {
    read_lef $platform/lef/$macro.lef
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Any STA warning while the SDC is read (a name that matches nothing, an
# unknown clock) stops the stage, so a stale constraint cannot pass silently.
proc read_slice_constraints {} {
  tee -quiet -variable messages [list read_sdc $::env(SLICE_SDC)]
  puts -nonewline $messages
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
  if {[llength $warnings] > 0} {
    utl::error FLW 701 "[llength $warnings] warnings while reading $::env(SLICE_SDC)"
  }
}

# -----------------------------------------------------------------------------
# Parasitics and cell choice
# -----------------------------------------------------------------------------
proc set_slice_estimates {} {
  global platform
  source $platform/setRC.tcl

  # Clock gates stay as the RTL instantiates them, and DFFHQx4 has no scan twin
  set_dont_use {ICG* DFFHQx4*}
}

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------
# Every macro must be fixed inside the core, on the manufacturing grid and
# clear of every other macro.
proc check_slice_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 721 "Macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 722 "Macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      utl::error FLW 723 "Macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 724 "Macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  utl::info FLW 725 "[expr {[llength $boxes] / 2}] macros fixed, on grid and apart"
}

# -----------------------------------------------------------------------------
# Supply connectivity
# -----------------------------------------------------------------------------
# The grid checker reports islands and unconnected pins as warnings, which
# fail the stage here like its own errors.
proc check_slice_supplies {args} {
  foreach net {VDD VSS} {
    set failed [tee -quiet -variable messages [list catch [list check_power_grid -net $net {*}$args]]]
    puts -nonewline $messages
    if {$failed || [regexp {\[(WARNING|ERROR) PSM-[0-9]+\]} $messages]} {
      utl::error FLW 731 "Supply $net is not fully connected"
    }
  }
  utl::info FLW 732 "VDD and VSS reach every placed supply pin"
}

# -----------------------------------------------------------------------------
# Synchronizer stages
# -----------------------------------------------------------------------------
# Synchronizer flops keep their plain master and stay off the chains, so no
# chain ends on a first stage. Their instance names are taken from the RTL.
set sync_instances {}
foreach source_file [glob -nocomplain $::env(SLICE_ROOT)/rtl/*.sv] {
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

# -----------------------------------------------------------------------------
# Fill, database and parasitics of a routed slice: NAME.odb, .def and .spef
# -----------------------------------------------------------------------------
proc finish_slice_route {name} {
  global build
  finish_routed $build/$name {global_connect; check_slice_supplies} 0
}
