==================================================
slice-so-part-1 and top-so-part-1: sign-off groups
==================================================

The sign-off command was run on the routed slice (run slice-route-2) and the
routed top (run top-route-3) with only some groups, because a whole run of
each did not fit in the time that was left after routing::

    signoff run signoff/binner_slice.toml -j 10 --only timing,layout,decks --out build/signoff_slice_part
    signoff run signoff/binner.toml -j 5 --only timing,layout --out build/signoff_top_part

These runs are no sign-off (SIGNOFF FAIL, with every group that passed
failing only on its now empty pending row), and they were not recorded in
runs/signoff.csv. The slice's run took 22 minutes and the top's 20 minutes.
The top was timed with the slice's routed views, although it was built on
interim ones.

1. Slice
========

Placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, sdc, constrained and exceptions passed. The drc check ran the deck
on 54 of the die's 270 windows and found no marker outside the rules that
stock blocks break too. What failed is listed below::

    fail setup/func/SS: -0.04934 ns (at least 0), cfg_release_span[21] to release_span[21]$_SDFF_PP0_/D; 235 of 16807 endpoints miss, by 2.895 ns in all
    fail output_setup/func/SS: -0.009907 ns (at least 0), u_live_tracker/rel_empty$_SDFF_PP1_/QN to rel_empty; 6 of 177 endpoints miss
    fail hold/func/FF: -0.007851 ns (at least 0), u_coverage/g_sum[1].product_x_part[15]$_DFF_P_/QN to u_coverage/s4_sum_x[15]$_DFF_P_/SI; 6 of 16807 endpoints miss
    fail slew/func/TT: 95.239 ps (at most 60), u_coverage/s4_sum_x[12]$_DFF_P_/CLK; 83 of 7909 pins over
    fail slew/func/SS: 1 pins over; worst place5883/A 0.325 ns (at most 0.32)

The run's figures are listed below.

=======================  ============
Figure                   Slice
=======================  ============
Placed cells             49,290
Utilization              56.5%
Power (workload, TT)     75.3 mW, of which 66.6 mW in the memories (estimate)
Static IR drop           0.35%
Clock arrival (SS mean)  262.5 ps
Clock skew               70.6 ps
Port skew                43.4 ps
Setup WNS (SS)           -49.3 ps
Hold WNS (FF)            -7.9 ps
=======================  ============

2. Top
======

Placement, grid, antenna, corners, parasitics, sdc, constrained and
exceptions passed. Power and ir stopped because the slice has no whole run
of its own yet, whose report gives each slice's power. What failed is listed
below::

    fail lef/binner_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    fail rules/Rect_Only/M6: 3 in .../routing/violations.txt: core_clk at 0.336 170.384 um, ...
    fail setup/func/SS: -0.11009 ns (at least 0), scan_in[13] to u_flush_merge.g_local[3].head[3]$_DFF_P_/SI; 4 of 17030 endpoints miss
    fail output_setup/func/SS: -0.08614 ns (at least 0), g_slice[5].u_slice/scan_out[1] to scan_out[5]; 6 of 221 endpoints miss
    fail hold/func/FF: -0.02176 ns (at least 0), u_release_min.pair[39]$_DFF_P_/QN to u_release_min.oldest_age[14]$_DFF_P_/D; 81 of 17020 endpoints miss
    fail port_skew/func/SS/core_clk: 0.073936 ns (at most 0.0625), u_broadcast.g_column[3].stage_data[156]$_DFF_P_/CLK at 0.8046, mean 0.7306
    fail slew/func/SS: 162 pins over; worst wire13231/A 0.7284 ns (at most 0.32)

The LEF difference comes from building the top on interim views, and the
notches from the port net's double-width rule (fixed in ``5_cts.tcl``, not
routed yet). The functional mode times the scan inputs' paths to the scan
pins at 1.25 ns, where the shift mode passes them with +849 ps. The top's
registers are clocked at a mean of 730.6 ps at SS on the extracted routes,
against 548 to 593 ps estimated at the clock-tree stage, so the top's trunk
and trees are later on real wires than the estimate said.

3. Clock insertion across both levels
=====================================

The project's check-clock ran on these runs' netlists and parasitics (both
levels read flat at SS). It fails::

    core_clk                  70769      661.4      893.4      231.9
    g_slice[1].u_slice         7927      762.3      893.4      131.0  pin 568.6  insertion 324.8
    g_slice[7].u_slice         7927      661.4      792.4      131.0  pin 470.8  insertion 321.6
    clock_insertion FAIL insertion_ps 893.4 (limit 595) skew_ps 231.9 (limit 100) slice_insertion_ps 326.1 (limit 350) slice_skew_ps 131.0 (limit 80)

The trunk brings the clock to the slice pins at 470.8 to 568.6 ps, where the
clock-tree stage estimated 309 ps for all eight, so both the trunk's delay and
its 98 ps spread between columns come from the routed wires. The slice's own
131 ps spread includes its memories (200 to 331 ps); over its registers the
sign-off run measured 70.6 ps.

4. Whole run of the slice (slice-so-1)
======================================

A whole run of the slice followed on the same database::

    signoff run signoff/binner_slice.toml -j 12 --record --out build/signoff_slice_whole

It took 23 minutes and ended::

    SIGNOFF FAIL binner_slice (not signed off): 15 passed; failed: gatesim, equiv, rtl, crossings, ir, drc, constrained, exceptions, record; open: structure, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Each failed check failed only on its pending row, which the run read before
those rows were removed, so the checks themselves passed: the bench and the
gate-level simulation on the routed netlist, equivalence, the RTL match,
crossings, mutants, coverage, DRC, LVS and IR drop. Open are structure (29
unread inputs, bc_data[248] to bc_data[255] and 21 more, not listed under
[[allow]]), slack, clock slew and one data slew, with the figures of section 1.
Its figures are in runs/signoff.csv.
