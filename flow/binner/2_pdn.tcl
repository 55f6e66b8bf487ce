# ---------------------------------------------------------------------------
# 2_pdn.tcl  Spine rails and the M7 to M9 mesh
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_binner_libraries
read_db $build/1_floorplan.odb

# M8 and M9 have no resistance in the platform, which stops the grid
# analysis (PSM-0021). They get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails follow the spine and channel rows and rise to M7 in via stacks,
# which leaves M3 to M6 free for the spine's buses. Each 16 um bump pad
# lands on three M9 straps 6 um apart, and the bump columns stand 25 um
# apart, VDD and VSS alternating.
#
# Sign-off draws a slice's whole current at the middle of its M6 supply
# straps, so a VSS and a VDD M7 strap stand on either side of every slice's
# centre line, 16 pairs a column. Most of the drop left is M8 carrying that
# current sideways to the bump straps, so M8 is at its widest (2.0 um) and
# closest (1.0 um).
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set slices       [binner_slices]
set first_slice  [[lindex $slices 0] getBBox]
set second_slice [[lindex $slices 1] getBBox]
set column_pitch [expr {double([$second_slice xMin] - [$first_slice xMin]) / $dbu}]
set slice_centre [expr {([$first_slice xMin] + [$first_slice xMax]) / 2.0 / $dbu}]
set core_left    [expr {double([[$block getCoreArea] xMin]) / $dbu}]

set m7_width     0.544
set m7_spacing   0.256
set m7_pitch     [expr {round($column_pitch / 16 * 1000) / 1000.0}]
set m7_offset    [expr {fmod($slice_centre - ($m7_width + $m7_spacing) / 2 - $core_left, $m7_pitch)}]
set m7_offset    [expr {round($m7_offset * 1000) / 1000.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -spacing $m7_spacing
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 6.0   -offset 3.0  -spacing 1.0
add_pdn_stripe -grid core -layer M9 -width 3.600 -pitch 50.0  -offset 4.0  -spacing 21.4
add_pdn_stripe -grid core -layer M9 -width 3.600 -pitch 50.0  -offset 10.0 -spacing 21.4
add_pdn_stripe -grid core -layer M9 -width 3.600 -pitch 50.0  -offset 16.0 -spacing 21.4

# V6 cuts from pdngen stand 34 nm apart where the deck wants 45, and the
# default V8 arrays break the spacing in the GDS, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slice grid
# ---------------------------------------------------------------------------
# Each slice brings its supply on M6 straps, which the M7 straps pick up.
define_pdn_grid -name slices -macro -cells binner_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_binner_supplies -floorplanning

write_db $build/2_pdn.odb
