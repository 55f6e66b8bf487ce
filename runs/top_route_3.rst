===================================================
top-route-3: scan chains by clock tree, to routing
===================================================

The top was built again from synthesis on an empty build folder (commit
f066a51 scripts). Its floorplan and placement ran on interim slice views
written from the placed slice, and its clock tree, global and detailed routing
on interim views written from the slice's clock-tree database (run
slice-route-2), because the routed slice did not exist yet. The stages were
started one by one with the flow's own commands.

1. Change
=========

In top-grt-3 hold repair stopped at its buffer limit on scan links between
flops of different register trees. ``3_scan.tcl`` now orders each column's
top flops tree by tree (one tree for each clock gate and one for the column
tap), snakes within a tree, and then cuts the four strips. The stage reports
the links that still cross::

    [INFO FLW-0856] 34 core chain links cross from one clock tree to another

``6_grt.tcl`` allows hold repair 20% of the instances in buffers, and
``7_route.tcl`` saves the routed database before fill and lists the fillers
of all three threshold flavours.

2. Result
=========

The figures after each stage are listed below. Setup is at SS and hold at FF,
with 5% derates. Placement has ideal clocks.

=========================  ========  ========  =========  ========  ============
Stage                      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  Hold buffers
=========================  ========  ========  =========  ========  ============
Placement                  -10.4     -0.010    --         --        --
Clock tree and repair      +0.6      0.0       +8.2       --        1,837
Global route               -133.1    -16.7     -51.4      0         --
Global route, repaired     -60.8     -0.244    +6.0       0         1,698
=========================  ========  ========  =========  ========  ============

Hold repair after the clock tree needed 1,837 buffers, against 3,931 in
top-grt-3, and the stage ended clean at both corners::

    [INFO FLW-0872] Slice clock pins at 309 ps, slice registers at 559 ps
    [INFO FLW-0874] 38 register trees at 548 to 593 ps against 559 ps, 74 delay buffers
    [INFO RSZ-0032] Inserted 1837 hold buffers.

The die is 738.3 x 340.7 um with a 40.5 um spine and channels of 10.84 um,
and ``make binner-check`` passed every floorplan and scan check on the placed
database. Global routing used 13.8% of the M2 to M7 resources with no
overflow.

3. Diagnosis
============

What is left at global route is port paths of the scan chains, timed with the
flow's constraints, in which scan_en is free::

    Startpoint: g_slice[4].u_slice
    Endpoint: scan_out[3] (output port clocked by core_clk)
                                 -60.8   slack (VIOLATED)
    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: u_prim_in.port_data[40]$_DFF_P_
                                 -45.9   slack (VIOLATED)

Their budgets count from the mean clock arrival at the registers. On global
routes that mean includes the trunk without its double width, so the
reference lies about 160 ps after the top's own registers (914.6 against
754.1 ps on the flush_ready paths before repair) and the ports lose that
margin. Extraction after detailed routing sees the real wire widths.

4. Detailed routing
===================

Detailed routing ran from the repaired global routes at 4 threads and took
2 h 15 min with fill and extraction, with a peak of about 21 GB. Three
violations were left after the last pass, all on the core clock's port net::

    [INFO FLW-0886] 3 routing violations after detailed routing
    violation type: Rect Only
        srcs: net:core_clk
        bbox = (0.3040, 170.3520) - (0.3360, 170.4000) on Layer M6

The port's own net carried the trunk's double-width rule, whose M6 wire met
the pin in notches. ``5_cts.tcl`` now leaves that 2 um net at the default
rule; this change has not been routed yet.

Timing on the extracted routes, with the flow's constraints, is listed below.

=====================  ==========  ==========
Figure                 SS          FF
=====================  ==========  ==========
core_clk setup         -108.6 ps   +46.3 ps
core_clk hold          -28.1 ps    -21.8 ps
fabric_clk setup       +221.4 ps   +600.4 ps
fabric_clk hold        +31.1 ps    +9.7 ps
Setup TNS              -0.645 ns   --
Hold TNS               --          -1.03 ns
=====================  ==========  ==========

The setup misses are the slices' scan outputs at the top's scan_out ports
(``g_slice[5].u_slice`` to ``scan_out[5]``, -108.6 ps), which leave the upper
slice of a column and cross the spine and the lower slice to the south edge.
The hold misses are short paths inside the release minimum
(``u_release_min.pair[39]`` to ``oldest_age[14]``, -21.8 ps at FF), which met
hold on the global routes and lost it on the extracted wires.

The routed top is drawn in ``top_route_3.png`` (supplies left out). The south
pins (release, AHB, fabric clock and scan) sit together at the middle of the
south edge, and every net to them runs down the channel between slices 1 and
2. A scan output from the upper slice of column 0 or 3 therefore travels about
400 um, which is where the scan-out setup misses come from. Spreading the scan
pins along the south edge below their columns is the next change; it has not
been made yet.

5. Repair on the routed top (stopped)
=====================================

A first repair stage on the routed database (``8_eco.tcl``: routed
parasitics, hold repair with placed cells locked, incremental global route
and detailed route of the touched nets) was started on this database. Hold
repair inserted only 12 buffers of the 352 endpoints it found::

    [INFO RSZ-0046] Found 352 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO FLW-0888] 1058 nets routed again after the repair

Its detailed route still had 650 violations after its second pass when it was
stopped to give the machine to the sign-off runs, so it has no result. Why
hold repair stopped at 12 buffers has not been found yet.
