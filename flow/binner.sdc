# ---------------------------------------------------------------------------
# binner.sdc  Top constraints, func and shift modes
# ---------------------------------------------------------------------------

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "binner.sdc: unknown mode $mode"
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period   [expr {$mode eq "shift" ? 10000 : 1250}]
set fabric_period [expr {$mode eq "shift" ? 10000 : 2500}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  10 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan enable
# Sign-off holds scan_en at 0 in the func mode and times it in the shift
# mode, where it switches between shift and capture at the shift period with
# the budgets of the port table below. The flow leaves it free, so that its
# hold is repaired together with the functional paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # Flow only: scan_en never switches at the functional period, so its setup
  # is left out here and the 7,400-pin enable tree takes no repair that
  # would lead the placer.
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
# Block views are written without a driving cell, because the timing model
# would otherwise count the driver into every arc of the clock ports.
if {!([info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Primitive in, west
set_input_delay  {*}$core_edge -max 500 [get_ports {prim_valid prim_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$core_edge -max 500 [get_ports prim_ready]
set_output_delay {*}$core_edge -min 0   [get_ports prim_ready]

# Flush out, east
set_input_delay  {*}$core_edge -max 625 [get_ports flush_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports flush_ready]
set_output_delay {*}$core_edge -max 625 [get_ports {flush_valid flush_data[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {flush_valid flush_data[*]}]

# Release, south
set_output_delay {*}$core_edge -max 675 [get_ports {release_seq[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {release_seq[*]}]

# AHB-Lite, south
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# Scan, south
# Chains 0 to 15 shift on core_clk and chain 16 on fabric_clk. Each scan pin
# gets half of its clock's functional cycle in every mode.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]

set_input_delay  {*}$core_edge   -max 625  [get_ports scan_en]
set_input_delay  {*}$core_edge   -min 0    [get_ports scan_en]
set_input_delay  {*}$fabric_edge -max 1250 [get_ports scan_en] -add_delay
set_input_delay  {*}$fabric_edge -min 0    [get_ports scan_en] -add_delay

# scan_en has a budget on each clock, and each clock's flops take it from
# their own clock's budget. Between the clocks it only has to settle within
# one shift period, which replaces the 1.25 ns bound that would otherwise
# hold it to the other clock's whole budget plus the enable tree.
if {$mode eq "shift"} {
  set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $fabric_period \
    -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
}
set_input_delay  {*}$core_edge   -max 625  $core_scan_inputs
set_input_delay  {*}$core_edge   -min 0    $core_scan_inputs
set_input_delay  {*}$fabric_edge -max 1250 [get_ports {scan_in[16]}]
set_input_delay  {*}$fabric_edge -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$core_edge   -max 625  $core_scan_outputs
set_output_delay {*}$core_edge   -min 0    $core_scan_outputs
set_output_delay {*}$fabric_edge -max 1250 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_edge -min 0    [get_ports {scan_out[16]}]

# The scan ports are used in the shift mode only (interface, section 2.6).
# In the func mode scan_en is low, every scan flop takes D, and scan_in has
# no path into the design: check-scan (flow/check/scan_ports.py) proves on
# both final netlists that scan_in reaches only SI pins of flops whose SE
# comes from scan_en through buffers. Their setup is timed in the shift
# mode; hold stays timed in both.
if {$mode eq "func"} {
  # scan_in reaches only deselected SI pins when scan_en is low
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # Before stitching, scan_out[16] is tied low and scan_out[0..15] come from
  # slice views whose own chains may not be stitched yet, so no path need
  # reach them and the exception is made only once the top has scan flops.
  if {[llength [get_cells -quiet -filter {ref_name =~ SDFH*} *]] > 0} {
    # scan_out has no function while scan_en is low (interface, section 2.6)
    set_false_path -setup -to [get_ports {scan_out[*]}]
  }
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# core_rst_n and fabric_rst_n are asynchronous at the pins and are taken in
# by a two-flop synchronizer, so each is bounded to one core cycle instead
# of being timed to an edge.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ---------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or
# handshake data held until the synchronized request arrives, so the data is
# bounded to one core cycle, under the two-cycle synchronizer delay.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Same bound from the fabric side, for the configuration and its request.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
