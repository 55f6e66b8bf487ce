=================================================================
slice-route-5: the slice from an empty build folder
=================================================================

The build folder was empty at the start of this run: nothing of an earlier
build was reused. ``make slice-views slice-gds slice-route`` ran at commit
7745fd0 (the slice's stages are those of 7f29980 and 7745fd0: repair in two
sessions, fill and extraction shared in flow/eco.tcl) at the stages' pinned
8 threads, from synthesis through the repaired database, its GDS, its
abstract and its Liberty at SS, TT and FF.

1. Stages and wall time
=======================

========================  =========  ==============================================
Stage                     Minutes    Result
========================  =========  ==============================================
Synthesis                 2.6        --
Floorplan, grid, scan     0.9        utilization 53.1% at the floorplan
Placement                 4.4        --
Clock tree                2.8        1,449 hold buffers; arrivals 219.5 to 284.3 ps
Global route              2.7        194 hold buffers; arrivals 228.6 to 310.3 ps
Detailed route            39.5       0 violations; setup -16.4 ps SS, hold -3.2 ps FF
Repair (7_eco.tcl)        24.3       130 markers left by the incremental router
Markers and extraction    20.4       0 violations; setup +10.2 ps SS, hold +7.8 ps FF
Slice to final.odb        101.0      --
========================  =========  ==============================================

The repair's own lines::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 34 instances: 0 up, 0 up match, 0 down, 34 VT
    [INFO RSZ-0032] Inserted 84 hold buffers.
    [INFO FLW-0798] 119 new or resized cells, 238 nets routed again
    [WARNING FLW-0903] Attempt 1: u_slice_in/g_entry\[3\].stored\[105\]$_DFF_P_/SE has no access point, net net6032 routed again
    [INFO FLW-0800] 130 routing violations after the repair's detailed route
    [INFO FLW-0905] Round 1: 130 routing violations, 100 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0806] 0 routing violations after the repair

2. Repeatability
================

Every figure above is the one slice-route-3 and slice-route-4 reported at
the same stage: the same clock arrivals after the tree and global route,
the same -16.4 ps and -3.2 ps on the routed wires, the same repair (34
resized cells, 84 hold buffers, one slew buffer, the DRT-1231 retry on the
same pin) and the same 130 markers cleared in the second session. The routed
picture is byte for byte that of slice-route-3 (``slice_route_3.png``), so
it is not committed again. The slice's sign-off on this database is run
slice-so-6 (``signoff_4.rst``).
