# -----------------------------------------------------------------------------
# corners.tcl  Slow and fast corners for the post-placement stages
# -----------------------------------------------------------------------------

# The memories have a typical view only, which both corners read. The SDC
# derates their arcs by 10% each way.
proc read_slice_corners {{corners {slow fast}}} {
  global platform slice_macros slice_vts
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $slice_vts {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
        # The kit's later SIMPLE_RVT_FF release differs from its other corners
        if {[string match *_250407.* $lib]} {
          continue
        }
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $slice_macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Worst setup and hold paths at each corner
proc report_slice_corners {stage} {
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

# Clock insertion and skew among the register clock pins
proc report_slice_clock {} {
  report_clock_latency
  report_clock_skew -setup
  report_clock_skew -hold
}

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock arrival at the slow corner, registers grouped by the gate above them
proc report_slice_arrivals {file_name} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    if {[is_flop $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set pins CLK
      set group registers
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      while {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        if {[is_clock_gate $driver_inst]} {
          set group [$driver_inst getName]
          break
        }
        set input [$driver_inst findITerm A]
        set driver [[$input getNet] getFirstOutput]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      set group memories
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          lappend pins [[$iterm getMTerm] getName]
        }
      }
    }
    foreach pin $pins {
      dict lappend groups $group [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    }
  }

  set handle [open $file_name w]
  puts $handle [format "%-56s %6s %8s %8s %8s" Group Pins Min Mean Max]
  set all {}
  dict for {group arrivals} $groups {
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    puts $handle [format "%-56s %6d %8.1f %8.1f %8.1f" $group [llength $sorted] \
      [lindex $sorted 0] $mean [lindex $sorted end]]
    lappend all {*}$sorted
  }
  set all [lsort -real $all]
  puts $handle [format "%-56s %6d %8.1f %8.1f %8.1f" "All sinks" [llength $all] \
    [lindex $all 0] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [lindex $all end]]
  close $handle
  utl::info FLW 775 [format "Clock arrival %.1f to %.1f ps over %d sinks" \
    [lindex $all 0] [lindex $all end] [llength $all]]
}

# -----------------------------------------------------------------------------
# A routed slice database with both corners, its constraints and a propagated
# clock, as the repair stages read it
# -----------------------------------------------------------------------------
proc read_routed_slice {name} {
  global build
  read_slice_corners
  read_db $build/$name.odb
  set ::clock_tree_built 1
  read_slice_constraints
  set_slice_estimates
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
