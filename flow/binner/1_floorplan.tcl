# ---------------------------------------------------------------------------
# 1_floorplan.tcl  Top outline, slice rows, spine and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_binner_lefs
read_binner_libraries
read_verilog $build/synth.v
link_design binner
read_binner_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Two rows of four slices with a spine of standard-cell rows between them.
# The channel stays under the 12 um limit, and the spine of 150 rows
# (40.5 um) carries the 630 long horizontal wires at about 60% of its area.
set slice_master [$db findMaster binner_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set site_width   0.054
set row_height   0.270
set pin_pitch    0.048
set margin       1.080
set channel      10.8
set spine_rows   150

set slice_rows   [expr {int(ceil($slice_height / $row_height - 1e-6))}]
set spine_height [expr {$spine_rows * $row_height}]
set core_width   [expr {ceil((4 * $slice_width + 3 * $channel + $pin_pitch) / $site_width) * $site_width}]
set core_height  [expr {(2 * $slice_rows + $spine_rows) * $row_height}]
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set spine_bottom [expr {$core_bottom + $slice_rows * $row_height}]
set spine_top    [expr {$spine_bottom + $spine_height}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regsub {^DFFHQN(x[123]_ASAP7_75t_.*)$} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 841 [format "Die %.2f x %.2f um, spine %.2f um, cells %.0f um2 (%.0f%% of the spine)" \
  $die_width $die_height $spine_height $cell_area [expr {100 * $cell_area / ($core_width * $spine_height)}]]

# Synthesis leaves one tie cell per constant
set tie_lib [get_name [get_property [get_lib_cells */TIELOx1_ASAP7_75t_L] library]]
repair_tie_fanout $tie_lib/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout $tie_lib/TIEHIx1_ASAP7_75t_L/H

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Slice k and k+4 share column k. The lower row is R0 with its port edge on
# top, and the upper row is mirrored about the x axis (MX), so that both port
# edges face the spine. Columns sit on the M5 pin pitch, so the slice pins
# fall on the top's M5 tracks.
set slices [binner_slices]
foreach slice $slices index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$core_left + $column * ($slice_width + $channel)}]
  set x [expr {ceil($x / $pin_pitch - 1e-6) * $pin_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$slice getName] -location [list $x $core_bottom] -orientation R0
  } else {
    place_macro -macro_name [$slice getName] -location [list $x $spine_top] -orientation MX
  }
}

set lower_box [[lindex $slices 0] getBBox]
set upper_box [[lindex $slices 4] getBBox]
if {[$lower_box yMax] > round($spine_bottom * $dbu) || [$upper_box yMin] < round($spine_top * $dbu) ||
    [$upper_box xMin] != [$lower_box xMin] || [[lindex $slices 4] getOrient] ne "MX"} {
  utl::error FLW 842 "Slices do not frame the spine as planned"
}

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------
# Standard cells live in the spine and in the three channels of the lower
# row. The channel rows hold the south ports' buffers and the repeaters that
# carry those nets up to the spine. Rows under the slices and in the upper
# channels are removed, so neither the placer nor the tap inserter uses them.
set lower_channels {}
foreach column {0 1 2} {
  set west [[lindex $slices $column] getBBox]
  set east [[lindex $slices [expr {$column + 1}]] getBBox]
  lappend lower_channels [list [$west xMax] [$east xMin]]
}

set site_step  [expr {round($site_width * $dbu)}]
set spine_low  [expr {round($spine_bottom * $dbu)}]
set spine_high [expr {round($spine_top * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
    continue
  }
  if {[$box yMax] <= $spine_low} {
    foreach channel $lower_channels index {0 1 2} {
      lassign $channel west east
      set first [expr {[$core xMin] + int(ceil(double($west - [$core xMin]) / $site_step)) * $site_step}]
      odb::dbRow_create $block "[$row getName]_channel$index" [$row getSite] $first [$box yMin] \
        [$row getOrient] HORIZONTAL [expr {($east - $first) / $site_step}] $site_step
    }
  }
  odb::dbRow_destroy $row
}
utl::info FLW 843 "[llength [$block getRows]] rows kept in the spine and the lower channels"

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# West and east pins sit on M4 within the spine's height, centred on it.
# core_clk lands on M6 at the spine centre, where the clock trunk starts.
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {names edge layer centre span} {
  global die_width die_height pin_pitch
  set count [llength $names]
  set pitch [expr {floor($span / ($count + 1) / $pin_pitch) * $pin_pitch}]
  if {$pitch < 2 * $pin_pitch} {
    utl::error FLW 844 "The $edge pin window of $span um is too short for $count pins"
  }
  set first [expr {$centre - ($count - 1) * $pitch / 2}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list 0 $along];           set size {0.4 0.024} }
      east  { set location [list $die_width $along];  set size {0.4 0.024} }
      south { set location [list $along 0];           set size {0.024 0.4} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set edge_gap 2.0
set track_y  [expr {0.016 + round(($spine_centre - 0.016) / 0.064) * 0.064}]
place_pin -pin_name core_clk -layer M6 -location [list 0 $track_y] -pin_size {0.4 0.032} -force_to_die_boundary

set west_pins [concat core_rst_n prim_valid prim_ready [port_bits {prim_data*}]]
set west_half [expr {[llength $west_pins] / 2}]
set window    [expr {$spine_height / 2 - $edge_gap - 1.0}]
place_edge_pins [lrange $west_pins 0 [expr {$west_half - 1}]] west M4 \
  [expr {$track_y - 1.0 - $window / 2}] $window
place_edge_pins [lrange $west_pins $west_half end] west M4 \
  [expr {$track_y + 1.0 + $window / 2}] $window

set east_pins [concat flush_valid flush_ready [port_bits {flush_data*}]]
place_edge_pins $east_pins east M4 $spine_centre [expr {$spine_height - 2 * $edge_gap}]

# South pins sit on M5 at the mouths of the three lower channels, so that
# each port's first buffer stands in the channel rows next to its pin. Core
# chain k = 4c + j runs through column c only, so the scan pins of columns 0
# and 1 take the western channel and those of columns 2 and 3 the eastern
# one. The release report, the fabric port and chain 16 fill up the three
# channels evenly in the order listed. A net between the fabric registers and
# an outer channel can still run along the foot of a slice, where no row
# holds a repeater (four ahb_hrdata bits, 20 to 27 ps over the slew limit).
set shared_pins [concat [port_bits {release_seq*}] [port_bits {ahb_hrdata*}] ahb_hreadyout ahb_hresp \
  fabric_clk fabric_rst_n scan_en {scan_in[16]} {scan_out[16]} \
  ahb_hsel [port_bits {ahb_htrans*}] ahb_hwrite [port_bits {ahb_hsize*}] ahb_hready \
  [port_bits {ahb_haddr*}] [port_bits {ahb_hwdata*}]]
set scan_west {}
set scan_east {}
foreach column {0 1 2 3} {
  foreach kind {scan_in scan_out} {
    foreach strip {0 1 2 3} {
      set name "$kind\[[expr {4 * $column + $strip}]\]"
      if {$column < 2} {
        lappend scan_west $name
      } else {
        lappend scan_east $name
      }
    }
  }
}
set south_count [expr {[llength $shared_pins] + [llength $scan_west] + [llength $scan_east]}]
set west_take   [expr {$south_count / 3 - [llength $scan_west]}]
set east_take   [expr {$south_count / 3 - [llength $scan_east]}]
set channel_pins [list \
  [concat $scan_west [lrange $shared_pins 0 [expr {$west_take - 1}]]] \
  [lrange $shared_pins $west_take end-$east_take] \
  [concat [lrange $shared_pins end-[expr {$east_take - 1}] end] $scan_east]]

set pin_clearance 0.5
foreach channel $lower_channels names $channel_pins {
  lassign $channel west east
  set centre [expr {($west + $east) / 2.0 / $dbu}]
  set span   [expr {double($east - $west) / $dbu - 2 * $pin_clearance}]
  place_edge_pins $names south M5 $centre $span
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    utl::error FLW 845 "Port [$bterm getName] has no place"
  }
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# The upper channels hold no rows and carry no top net, so M1 to M6 are
# blocked there. The blocks stop a row short of the spine, whose edge rails
# and end caps they would cut. The lower channels stay open for the south
# ports' buffers and repeaters.
set channel_layers {}
foreach name {M1 M2 M3 M4 M5 M6} {
  lappend channel_layers [[$db getTech] findLayer $name]
}
set channel_blocks 0
set bottom [expr {round(($spine_top + $row_height) * $dbu)}]
set top    [expr {round($die_height * $dbu)}]
foreach column {0 1 2} {
  set west [[lindex $slices [expr {4 + $column}]] getBBox]
  set east [[lindex $slices [expr {5 + $column}]] getBBox]
  foreach layer $channel_layers {
    odb::dbObstruction_create $block $layer [$west xMax] $bottom [$east xMin] $top
    incr channel_blocks
  }
}
utl::info FLW 846 "$channel_blocks routing obstructions in the upper channels (M1 to M6)"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# M7 carries top signals over the slices. M8 and M9 are kept for the power
# mesh.
set_routing_layers -signal M2-M7 -clock M2-M7
$block setMinRoutingLayer [[[$db getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer M7] getRoutingLevel]

check_binner_macros

write_db $build/1_floorplan.odb
