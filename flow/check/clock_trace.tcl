# ---------------------------------------------------------------------------
# clock_trace.tcl  Clock arrivals of every sink and clock cell, flat
# ---------------------------------------------------------------------------
# A diagnostic, not a check: it writes the late rising arrival of every
# core_clk sink (register and memory clock pins) and of both pins of every
# clock-tree cell (clock gates and the flow's clkbuf_* buffers) to
# CHECK_TRACE_OUT, one line each:
#
#   S <pin> <cell> <arrival_ps> <net>          a sink
#   C <pin> <cell> <arrival_ps> <in|out> <net> a clock-tree cell pin
#
# flow/check/clock_trace.py reads it and prints the chain of cells above the
# earliest and latest sinks.

source [file join [file dirname [info script]] flat_load.tcl]

set handle [open $::env(CHECK_TRACE_OUT) w]

proc arrival_of {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || $time < -1e6 || $time > 1e6} {
    error "[get_full_name $pin] has no clock arrival ($time)"
  }
  return $time
}

proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return "-"
  }
  return [get_full_name $net]
}

set gate_pins [dict create]
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    dict set gate_pins [get_full_name $pin] 1
  }
}
# Memory clock pins are among the registers' clock pins too: each sink once
set written [dict create]
set sinks 0
set pins [all_registers -clock core_clk -clock_pins]
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  lappend pins {*}[get_pins -of_objects $memory -filter "is_clock == 1"]
}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $gate_pins $name] || [dict exists $written $name]} {
    continue
  }
  dict set written $name 1
  puts $handle "S $name [get_property [get_cells -of_objects $pin] ref_name] [arrival_of $pin] [net_of $pin]"
  incr sinks
}

set cells 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  set leaf [lindex [split [get_full_name $cell] /] end]
  if {!([string match ICG* $ref] || ([string match BUF* $ref] && [string match clkbuf_* $leaf]))} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {$direction eq "input" && [get_property $pin lib_pin_name] ni {A CLK}} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || $time < -1e6 || $time > 1e6} {
      continue
    }
    puts $handle "C [get_full_name $pin] $ref $time [expr {$direction eq "input" ? "in" : "out"}] [net_of $pin]"
  }
  incr cells
}
close $handle
puts "clock_trace: $sinks sinks and $cells clock-tree cells written to $::env(CHECK_TRACE_OUT)"
