# -----------------------------------------------------------------------------
# 2_pdn.tcl  Slice power grid on M1 to M6
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_slice_libraries
read_db $build/1_floorplan.odb

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# The M6 straps are the slice's supply pins, where the top's M7 mesh lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 2.16 -offset 1.500 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.32 -offset 1.504 -spacing 0.096
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# Every SRAM and RF has its supply rails on M4 across its width. M5 straps
# over each macro pick them up and join the M6 straps above.
define_pdn_grid -name memories -macro -cells $slice_macros -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.120 -pitch 2.16 -offset 1.080 -spacing 0.072
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_slice_supplies -floorplanning

write_db $build/2_pdn.odb
