===================================================================
top-route-6: the top on the repaired slice's views, heads and gates
===================================================================

The top was built again from floorplan on the synthesized netlist of
top-route-5 (RTL of commit a644596, whose top RTL has not changed since),
now on the views of the repaired slice of slice-route-3 (build folder
binner_slice_eco, the views that slice-so-5 signed off). The views of
slice-route-2 that top-route-5 used give the slice's outputs about 100 ps
more clock-to-output at SS (rel_empty: 454.6 against 350.1 ps) and 63 ps
more at FF, so the top's register trees, which 5_cts.tcl balances to the
slice's own tree delay read from the view, had been balanced to a slice
that no longer exists. Two causes of top-route-5's four slew misses were
fixed in the same run, and a third after its first global route.

1. What changed, and why
========================

South port heads (4_place.tcl). In top-route-5 the output ahb_hrdata[5]
had 345.6 ps of slew at SS behind a BUFx16f (limit 320 ps). Its pin is at
the mouth of the western lower channel (x = 184.6 um), but design repair had
laid its repeaters on the straight line from the spine register and they
were legalized into the mouth of the centre channel (x = 365.9 um), so the
routed net ran up one channel, along the spine and down the other. Each
south port's net now gets a second buffer in the spine's lowest rows,
straight above its pin, held there through global placement with the port's
own buffer::

    [INFO FLW-0863] 131 south port buffers held beside their pins
    [INFO FLW-0864] 131 south port nets with a head buffer at the spine's edge

Clock gates at their registers (5_cts.tcl). The gate of broadcast column 3
stood beside its enable logic and drove the wire to its tree's root alone
(350.7 ps of slew on GCLK at SS in top-route-5). Every gate, clone or not,
is now moved to the centre of its registers before the trees are built::

    [INFO FLW-0878] 5 clock gate clones, one for each further column of a gate's registers
    [INFO FLW-0879] 34 clock gates moved to the centre of their registers

Drivers left over the slew limit (6_grt.tcl). The first global route of this
run ended with four misses at SS, all INVx2 driving broadcast bits of column
3 (column_data[803], [824], [838], [1018]) about 180 um along the spine into
slices 3 and 7 (337.6 to 341.3 ps). The last global route had taken those
nets a longer way than the second design repair had timed. A last step now
gives any buffer or inverter left over the limit a drive at least four times
as strong, in place, and routes its nets again incrementally::

    [INFO FLW-0895] _31632_ INVx2_ASAP7_75t_R -> INVx8_ASAP7_75t_R    (and three more)
    [INFO FLW-0897] 4 drivers over the slew limit resized
    [INFO FLW-0885] slow: 0 slew, capacitance and fanout violations

Hold margin. top-route-4 lost 13.5 ps of hold at FF from its repaired
global routes to its routed, extracted database. A hold margin of 25 ps at
global route put 8,727 endpoints under repair and 15 ps put 2,783; neither
repair had ended after 15 minutes and both runs were stopped. The margin
stays at 10 ps (315 endpoints, 333 hold buffers, 20 minutes for the stage),
and the difference is left to the routed database.

2. Placement to global route
============================

Placement ended at +38.8 ps setup with ideal clocks (spine 4,531 um2). At the
clock-tree stage the slice clock pins sat at 311 ps and the slice registers,
by the view's tree delay, at 535 ps::

    [INFO FLW-0872] Slice clock pins at 311 ps, slice registers at 535 ps
    [INFO FLW-0874] 38 register trees at 523 to 581 ps against 535 ps, 137 delay buffers
    [INFO RSZ-0032] Inserted 1334 hold buffers.          (clock tree)

========================  ===============  ===============
Figure at global route    top-route-5      top-route-6
========================  ===============  ===============
Slice views               slice-route-2    slice-route-3, repaired
Setup at SS (ps)          +8.1             +8.1
Hold at FF (ps)           +8.3             +5.1
Hold at SS (ps)           --               +2.1
Slice clock pins (ps)     302.9 to 306.7   300.6 to 302.1
Top register mean (ps)    556.6            553.6
Slew misses SS/TT/FF      4 / 1 / 1        0 / 0 / 0
Overflow                  0                0
========================  ===============  ===============

3. Detailed routing
===================

Detailed routing ran at 12 threads (``7_route.tcl``, now writing droute.*)
in 51 minutes, with a peak of 15.2 GB, and ended without a violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0886] 0 routing violations after detailed routing

On the flow's own extraction setup rose to +32.2 ps at SS, but hold at FF
fell from +5.1 ps on the global routes to -29.2 ps (105 endpoints, TNS
-1.11 ns): 72 in the u_prim_in entries, 21 more in u_prim_in, 6 in the
broadcast stages, 4 in the release minimum. The worst path, a scan-shift
link inside the release minimum (report_seq[180] to report_seq[168] SI), is
clocked from two register trees 86 ps apart at FF: the launch tree of
column 1 is fed through five BUFx4 delay buffers from the centre net, the
capture tree of column 2 from its trunk tap, and the capture's leaf buffer
(clkbuf_leaf_10 of column 2) takes 51.3 ps against about 19 ps for its
neighbours. The delay buffers balance the trees at SS, where 5_cts.tcl
measures them; at FF buffers speed up more than wires, so trees fed through
delay chains come early. The top therefore gets a hold repair on the routed
database, as the slice does: 8_eco.tcl (hold margin 10 ps) and
8_eco_clean.tcl in a session of its own.

    [INFO RSZ-0046] Found 472 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0888] 470 new or resized cells, 913 nets routed again
