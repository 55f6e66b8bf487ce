=================================================================
slice-route-4: the committed repair stages in one chain
=================================================================

The slice's repair had been made in two sessions in slice-route-3: 7_eco.tcl,
then a session written by hand that took the wires off the nets of the 130
routing markers the incremental router had left and routed them again. The
stage 7_eco.tcl of commit 82c07ae did that second step itself
(eco_clear_markers). This run took the committed stages from slice-route-3's
routed database (droute.odb, .def and .spef, copied into a build folder of
its own) at 6 threads.

1. 7_eco.tcl in one session
===========================

The repair itself came out as in slice-route-3::

    [INFO FLW-0796] 0 register clock pins over 70.0 ps on 0 leaf nets moved to buffers of their own
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 34 instances: 0 up, 0 up match, 0 down, 34 VT
    [INFO RSZ-0032] Inserted 84 hold buffers.
    [INFO FLW-0798] 119 new or resized cells, 238 nets routed again
    [WARNING FLW-0903] Attempt 1: u_slice_in/g_entry\[3\].stored\[105\]$_DFF_P_/SE has no access point, net net6032 routed again

The router then left the same 130 markers (58 end-of-line keep-outs named
'Lef', 65 shorts, 7 spacing). eco_clear_markers took the wires off their
100 nets and routed again in the same session, and the round ended with
the same 130 (the count that opens round 2)::

    [INFO FLW-0905] Round 1: 130 routing violations, 100 nets routed again
    [INFO FLW-0905] Round 2: 130 routing violations, 100 nets routed again

The run was stopped in its second round. In slice-route-3 the same step,
in a new session that read the written database, had cleared all 130.

2. The step in a session of its own
===================================

7_eco.tcl now ends after its detailed route and writes eco.odb; the new
stage 7_eco_clean.tcl reads it with the router's report in a new session,
clears the markers' nets, routes, fills and extracts (slice.mk:
droute.odb -> eco.odb -> final.odb). Run from droute.odb, the two stages
gave::

    [INFO FLW-0800] 130 routing violations after the repair's detailed route
    [INFO FLW-0905] Round 1: 130 routing violations, 100 nets routed again
    [INFO DRT-0199]   Number of violations = 439.        (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0806] 0 routing violations after the repair

============================  =============  =============  =============
Figure, flow extraction       slice-route-3  this run       limit
============================  =============  =============  =============
Setup at SS (ps)              +10.2          +10.2          0
Hold at FF (ps)               +7.8           +7.8           0
Hold at SS (ps)               --             +30.5          0
Routing violations            0              0              0
Area (um2)                    13,913 (55%)   13,913 (55%)   --
============================  =============  =============  =============

The figures equal slice-route-3's repaired database, whose views, GDS and
sign-off run (slice-so-5) the top uses. This database has not been signed
off itself, and its views have not been written.
