# ---------------------------------------------------------------------------
# binner_slice.sdc  Slice constraints, func and shift modes
# ---------------------------------------------------------------------------

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "binner_slice.sdc: unknown mode $mode"
}

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------
set core_period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories
# The macro views are typical only, so their arcs are derated by 10% each
# way to cover the slow and fast corners.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# Scan enable
# Sign-off holds scan_en at 0 in the func mode and times it in the shift
# mode. The flow leaves it free, so that its hold is repaired together with
# the functional paths.
if {[info exists ::env(SIGNOFF_MODE)] && $mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Block views are written without a driving cell, because the timing model
# would otherwise count the driver into every arc of the clock port.
if {!([info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port is registered at the slice edge, so the slice keeps 250 ps of
# the functional cycle for its pin wiring and register, the spine the rest.
source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival core_clk]
set spine_budget [expr {1250 - 250}]

# The flow may source this file inside a procedure, so spine_ports takes the
# budget from its caller's frame rather than from globals.
proc spine_ports {direction names} {
  upvar 1 core_edge core_edge spine_budget spine_budget
  set ports [get_ports $names]
  set_${direction}_delay {*}$core_edge -max $spine_budget $ports
  set_${direction}_delay {*}$core_edge -min 0             $ports
}

# Reset and identity
spine_ports input  {core_rst slice_id[*]}

# Broadcast in
spine_ports input  {bc_valid bc_data[*]}
spine_ports output {bc_credit}

# Flush out
spine_ports input  {fl_retire}
spine_ports output {fl_valid fl_data[*]}

# fl_ready loads the 144-bit output register without a port register of its
# own. It leaves a merge register beside the port edge, so the spine needs
# only 600 ps of the cycle for it.
set_input_delay {*}$core_edge -max 600 [get_ports fl_ready]
set_input_delay {*}$core_edge -min 0   [get_ports fl_ready]

# Release report
spine_ports output {rel_empty rel_seq[*]}

# Configuration and status
spine_ports input  {cfg_cap[*] cfg_watermark[*] cfg_release_span[*]}
spine_ports output {st_init_done st_idle}

# Scan
# scan_en switches only between shift and capture, with the clocks slowed to
# the shift period. The shift mode gives it the spine's share like every
# other port. The flow, in the func mode, gives it the whole functional
# cycle, because it never switches at that period.
spine_ports input  {scan_in[*]}
spine_ports output {scan_out[*]}
if {$mode eq "shift"} {
  spine_ports input {scan_en}
} else {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}
