# -----------------------------------------------------------------------------
# 1_floorplan.tcl  Slice outline, port edge, macros and taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_slice_lefs
read_slice_libraries
read_verilog $build/synth.v
link_design binner_slice
read_slice_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Dead cells
# -----------------------------------------------------------------------------
# Output ports of kept modules that no parent reads leave buffers and tie
# cells that drive nothing. They go before the outline's figure is taken,
# together with every cell that only they load.
set dead_count 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded  0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr dead_count
  }
}
utl::info FLW 719 "Removed $dead_count cells that drive nothing"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Flops count at their scan twin's size, because 3_scan swaps them before
# placement. Utilization is cells plus macros over the core, as in sign-off.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFFHQN(x[123]_ASAP7_75t_.*)$} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The outline is held at the size that the top floorplan was built against
# (173.77 x 146.88 um core, 3,218 sites by 544 rows). A netlist that would need
# more than the utilization ceiling at that size stops the stage.
set site_width      0.054
set row_height      0.270
set margin          1.080
set core_sites      3218
set core_rows       544
set max_utilization 0.54
set core_width      [expr {$core_sites * $site_width}]
set core_height     [expr {$core_rows * $row_height}]
set die_width       [expr {$core_width + 2 * $margin}]
set die_height      [expr {$core_height + 2 * $margin}]
set utilization     [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 711 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
  utl::error FLW 717 [format "Utilization %.1f%% is above %.0f%% in the fixed outline" \
    [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Synthesis leaves one tie cell per constant
set tie_lib [get_name [get_property [get_lib_cells */TIELOx1_ASAP7_75t_L] library]]
repair_tie_fanout $tie_lib/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout $tie_lib/TIEHIx1_ASAP7_75t_L/H

# Tied macro pins
# The repair above gives every tied macro pin a tie cell of its own. The tied
# pins of one macro (the register files' write masks, the high write-data bits
# of the link memories) stand together on its pin edge, so one tie cell of
# each kind drives all of them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shared [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $driver] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set tie  [[lindex $driver 0] getInst]
    set kind [[$tie getMaster] getName]
    if {![string match TIE* $kind]} {
      continue
    }
    if {![dict exists $shared $kind]} {
      dict set shared $kind $net
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $shared $kind]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Port edge
# -----------------------------------------------------------------------------
# Every port sits on the north edge on M5. The broadcast and configuration
# inputs take the west half and the flush, release and status ports the east
# half, with core_clk between them at the centre of the edge. Each chain's scan
# pins sit above the quarter of the slice that the chain covers.
proc port_rank {name} {
  set order {slice_id core_rst cfg_cap cfg_watermark cfg_release_span bc_valid bc_data bc_credit
             fl_valid fl_data fl_ready fl_retire rel_empty rel_seq st_init_done st_idle scan_en}
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name match base bit
  set rank [lsearch -exact $order $base]
  if {$rank < 0} {
    utl::error FLW 712 "Port $name has no place on the port edge"
  }
  if {$bit eq ""} {
    set bit 0
  }
  return [expr {$rank * 1000 + $bit}]
}

set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {scan_in*} $name] || [string match {scan_out*} $name] || $name eq "core_clk"} {
    continue
  }
  set rank [port_rank $name]
  if {$rank < [port_rank fl_valid]} {
    lappend west_ports [list $rank $name]
  } else {
    lappend east_ports [list $rank $name]
  }
}
set west_ports [lmap entry [lsort -integer -index 0 $west_ports] {lindex $entry 1}]
set east_ports [lmap entry [lsort -integer -index 0 $east_ports] {lindex $entry 1}]

foreach chain {0 1} {
  set at [expr {round(($chain * 2 + 1) / 4.0 * [llength $west_ports])}]
  set west_ports [linsert $west_ports $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
foreach chain {2 3} {
  set at [expr {round((($chain - 2) * 2 + 1) / 4.0 * [llength $east_ports])}]
  set east_ports [linsert $east_ports $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

set track_pitch  0.048
set track_offset 0.012
set pin_y        [expr {$die_height - 0.2}]
set centre_x     [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set edge_gap     2.0
place_pin -pin_name core_clk -layer M5 -location [list $centre_x $pin_y] -pin_size {0.024 0.4} -force_to_die_boundary

set half_width [expr {$centre_x - $core_left - $edge_gap}]
foreach side {west east} {
  set ports [set ${side}_ports]
  set pitch [expr {floor($half_width / ([llength $ports] + 1) / $track_pitch) * $track_pitch}]
  if {$pitch < 2 * $track_pitch} {
    utl::error FLW 713 "The $side half of the port edge is too short for [llength $ports] pins"
  }
  set index 0
  foreach name $ports {
    incr index
    if {$side eq "west"} {
      set x [expr {$centre_x - ([llength $ports] + 1 - $index) * $pitch}]
    } else {
      set x [expr {$centre_x + $index * $pitch}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -pin_size {0.024 0.4} -force_to_die_boundary
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 714 "Expected $count $master_name macros, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

set banks [macros_of fakeram_256x64 8]
set rfs   [macros_of fakeregfile_128x64 4]
set links [macros_of fakeram7_256x32 2]

# Bin store along the south edge. Fakeram pins are all on the left edge, so
# each pair is mirrored (MY) on the left and plain (R0) on the right, and its
# two pin edges face one channel. Pairs stand back to back, and the outer two
# banks are flush with the core edge.
set bank_width   [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
set bank_height  [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]
set min_row_span 14.0
set pin_channel  [expr {floor(($core_width - 8 * $bank_width) / 4 / $site_width) * $site_width}]
set pair_width   [expr {2 * $bank_width + $pin_channel}]
set pair_gap     [expr {($core_width - 4 * $pair_width) / 3}]
foreach {left right} $banks pair {0 1 2 3} {
  set x [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
  place_macro -macro_name $left -location [list $x $core_bottom] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $bank_width + $pin_channel}] $core_bottom] -orientation R0
}

# Middle band, west to east: RF0, RF1, link 0, link 1, RF2, RF3. The RFs face
# their lanes' logic in the gaps, and the allocator sits between the link
# SRAMs' facing pin edges. The outer RFs are flush with the core edge.
set rf_width    [expr {double([[$db findMaster fakeregfile_128x64] getWidth]) / $dbu}]
set rf_height   [expr {double([[$db findMaster fakeregfile_128x64] getHeight]) / $dbu}]
set link_width  [expr {double([[$db findMaster fakeram7_256x32] getWidth]) / $dbu}]
set link_height [expr {double([[$db findMaster fakeram7_256x32] getHeight]) / $dbu}]
set band_gap    [expr {($core_width - 4 * $rf_width - 2 * $link_width) / 5}]
set band_centre [expr {$core_bottom + $bank_height + ($core_height - $bank_height) / 2}]
set band_plan [list \
  [lindex $rfs 0]   MY $rf_width   $rf_height \
  [lindex $rfs 1]   MY $rf_width   $rf_height \
  [lindex $links 0] MY $link_width $link_height \
  [lindex $links 1] R0 $link_width $link_height \
  [lindex $rfs 2]   R0 $rf_width   $rf_height \
  [lindex $rfs 3]   R0 $rf_width   $rf_height]
set x $core_left
foreach {name orientation width height} $band_plan {
  set y [expr {$core_bottom + round(($band_centre - $height / 2 - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set x [expr {$x + $width + $band_gap}]
}

set south_span [expr {$band_centre - $link_height / 2 - $core_bottom - $bank_height}]
set north_span [expr {$core_top - $band_centre - $link_height / 2}]
foreach {label span} [list "middle band gaps" $band_gap "south band" $south_span "north band" $north_span] {
  if {$span < $min_row_span} {
    utl::error FLW 715 [format "The %s are %.1f um, below the %.0f um needed for tapped rows" \
      $label $span $min_row_span]
  }
}

# -----------------------------------------------------------------------------
# Keep-outs and taps
# -----------------------------------------------------------------------------
# A pin channel too narrow for tapped rows is kept for routing and for the
# hold buffers at its mouth. Its rows are cut away, so neither the placer nor
# the tap inserter puts a cell there.
proc cut_rows_across {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    set left   [$box xMin]
    set right  [$box xMax]
    set bottom [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $left) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $bottom $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$left + (($x1 - $left + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($right - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $bottom $orient HORIZONTAL $east_sites $pitch
    }
  }
}

set halo 2.0
foreach {left right} $banks {
  set west [[$block findInst $left] getBBox]
  set east [[$block findInst $right] getBBox]
  if {[$east xMin] - [$west xMax] < $min_row_span * $dbu} {
    cut_rows_across [$west xMax] [$core yMin] [$east xMin] [expr {[$west yMax] + round($halo * $dbu)}]
  }
}
utl::info FLW 716 [format "Bank pin channels %.2f um, middle band gaps %.2f um" $pin_channel $band_gap]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
$block setMinRoutingLayer [[[$db getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer M6] getRoutingLevel]

check_slice_macros

write_db $build/1_floorplan.odb
