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
