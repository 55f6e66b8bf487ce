# ---------------------------------------------------------------------------
# eco.tcl  Steps shared by the routing and repair stages of both levels
# ---------------------------------------------------------------------------

# Master of every instance, taken before the repair
proc eco_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# True for an instance that kept its name and master through the repair
proc eco_unchanged {masters inst} {
  set name [$inst getName]
  return [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
}

# Legalizes new and resized cells only: every unchanged placed cell is locked
# while the detailed placer runs, and released again afterwards. Returns the
# placement check's message, empty when the placement is legal.
proc eco_legalize {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[eco_unchanged $masters $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    return $message
  }
  return ""
}

# The router keeps a net's old wires unless they are taken off, so the wires
# of every net on a new or resized cell are removed. Returns the number of
# changed cells and of nets to route again.
proc eco_clear_touched {block masters} {
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    if {[eco_unchanged $masters $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $changed [dict size $touched]]
}

# Violations in a detailed router's report. The router writes the report,
# empty when it ends clean, so a missing one is an error.
proc eco_drc_count {file_name} {
  if {![file exists $file_name]} {
    utl::error FLW 901 "The router wrote no report $file_name"
  }
  set handle [open $file_name]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}

# Detailed routing of an ECO. The router can stop on a pin of an untouched
# cell beside a new one (DRT-1231, no access point); that pin's net then
# loses its wires too and the router runs again, up to five times. The Tcl
# error carries only the message's number, so the router's output is teed
# into a string and the pin read from there.
proc eco_detailed_route {block drc_report} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {set pin}]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach pin $pins {
      set split [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 902 "No instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 903 "Attempt $attempt: $pin has no access point, net [$net getName] routed again"
    }
  }
  utl::error FLW 904 "Detailed routing stopped on pins without access after five attempts"
}

# The incremental router can leave shorts and spacing markers on nets that it
# did not route again, where a new wire meets an old one (130 markers in run
# slice-route-3, on scan enable and hold nets). Every net of a marker then
# loses its wires and the router runs again, up to three rounds.
proc eco_clear_markers {block drc_report} {
  for {set round 1} {$round <= 3 && [eco_drc_count $drc_report] > 0} {incr round} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set names [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set names $name 1
    }
    set cleared 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    utl::info FLW 905 "Round $round: [eco_drc_count $drc_report] routing violations, $cleared nets routed again"
    eco_detailed_route $block $drc_report
  }
}

# Fill, database and parasitics of a routed database: PATH.odb, PATH.def,
# PATH.v when NETLIST is 1, and PATH.spef. Each threshold flavour has its own
# implant, so every flavour needs fillers. SUPPLIES connects and checks the
# supply pins after fill. The extractor drops the router's patches, so the
# database and DEF are written before extraction. ASAP7 has one set of
# extraction rules, which both corners read.
proc finish_routed {path supplies netlist} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 907 "Placement is not legal after fill: $message"
  }
  uplevel #0 $supplies
  write_db  $path.odb
  write_def $path.def
  if {$netlist} {
    write_verilog $path.v
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $path.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $path.spef
  }
}
