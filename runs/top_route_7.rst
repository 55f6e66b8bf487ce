==================================================================
top-route-7: the top from an empty build, repair on the routed top
==================================================================

The build folder was empty: the top was built with ``make binner-route
SLICE_VIEWS=build/binner_slice`` at commit d5fb402 on the views of
slice-route-5 (the slice signed off in slice-so-6), at the stages' pinned
thread counts (4, and 12 for detailed routing). The stages through detailed
routing are those of top-route-6; the repair on the routed top is new
(7745fd0): 8_eco.tcl repairs slew and hold and routes the touched nets,
8_eco_clean.tcl clears the router's markers in a session of its own.

1. Synthesis to detailed routing
================================

Every figure up to the routed database equals top-route-6's, so the top's
stages repeat exactly from an empty build:

========================  ==========  =============================================
Stage                     Wall time   Result
========================  ==========  =============================================
Synthesis                 1 min       --
Floorplan, grid, scan     2 min       --
Placement                 16 min      head buffers above the south pins
Clock tree                9 min       slice pins 311 ps, 38 trees 523 to 581 ps,
                                      137 delay buffers
Global route              11 min      no overflow; slice pins 300.6 to 302.1 ps,
                                      7,245 registers at 553.6 ps mean; 4 drivers
                                      resized for slew; 0/0/0 slew misses
Detailed route            60 min      0 violations (peak 15.2 GB); hold -29.2 ps
                                      at FF on the extraction (TNS -1.11 ns)
Repair (8_eco.tcl)        35 min      142 markers left by the incremental router
Markers and extraction    93 min      268 markers left after three rounds
========================  ==========  =============================================

2. Repair on the routed top (8_eco.tcl)
=======================================

::

    [INFO RSZ-0034] Found 115 slew violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 47 buffers in 110 nets.
    [INFO RSZ-0046] Found 472 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 498 hold buffers.
    [INFO FLW-0888] 558 new or resized cells, 1075 nets routed again
    [WARNING FLW-0903] Attempt 1: u_broadcast.g_column\[2\].stage_data\[141\]$_DFF_P_/SE has no access point, net net4811 routed again
    [INFO FLW-0890] 142 routing violations after the repair's detailed route

3. The router's markers (8_eco_clean.tcl)
=========================================

Unlike the slice's 130 markers, which a new session cleared at once, the
top's did not clear. The first round took the wires off the 110 nets named
in the 142 markers and ended at 268, where the router stayed for its last
sixteen iterations::

    [INFO FLW-0905] Round 1: 142 routing violations, 110 nets routed again
    [WARNING FLW-0903] Attempt 1: u_release_min.report_seq\[134\]$_DFF_P_/SE has no access point, net net13672 routed again
    [INFO DRT-0199]   Number of violations = 268.
    [INFO FLW-0905] Round 2: 268 routing violations, 94 nets routed again

Of the 268, 113 are shorts, 93 end-of-line keep-outs, 34 metal spacing and
26 end-of-line spacing. 152 of them name port_head_net_123667 and 37
port_head_net_122666: the nets from the head buffers port_head_123685 and
port_head_122684 (BUFx4 in the spine's lowest row, y = 150.9 and 150.7 um)
down to the output buffers output554 and output553 at the die's south edge
(y = 1.4 and 1.6 um), both in the channel at x = 179.2 um. The two nets
share one M3 track there (x = 179.136 to 179.154 um) and short every 4 um
from y = 4 to 52 um and beyond. These are the two longest of the south
output nets that the slew repair worked on (150 um without a buffer in the
channel).

The third round ended where the second had, and the stage then filled and
extracted the database with the markers in it::

    [INFO FLW-0905] Round 3: 268 routing violations, 94 nets routed again
    [INFO FLW-0898] 268 routing violations after the repair

The markers sit where the incremental router could not put back the wires
it had taken off long nets in a narrow channel. The 142 markers of 8_eco.tcl
had gathered elsewhere, 62 of them at the spine's west end (x 0 to 50 um,
y 150 to 200 um) on net13679 and port_head_net_37581; taking the wires off
every net a marker names is what brought the two channel nets in. A plain
detailed route of eco.odb in a new session, with no wires taken off, was
started as a trial and stopped before its first pass ended, to free the
cores for CI; it has no result.

On the flow's extraction of the database with its markers, the repair did
what it was for on timing:

==========================  ==================  ==================
Figure, flow extraction     Routed (droute)     Repaired (final)
==========================  ==================  ==================
Setup at SS (ps)            +32.2               +32.2
Hold at FF (ps)             -29.2 (TNS -1.11)   +9.0 (TNS 0)
Hold at SS (ps)             --                  +22.9
Slew misses SS / TT / FF    24 / 11 / 54 (a)    1 / 1 / 25
Routing markers             0                   268
==========================  ==================  ==================

(a) sign-off's electrical group on the same routed database in top-so-2.

The slew misses left are output361/A (353.8 ps at SS, 334.2 ps at TT, a
south output buffer's input) and, at FF only, 24 SE pins of the scan_en
tree, 320.1 to 333.1 ps, 19 of them in u_flush_merge.g_local[0].spare: the
repair's 15% margin was not enough at FF, where these pins are slower than
at SS. The figures come from report_check_types on final.odb and
final.spef (a session written for this record, not a stage).

4. The trunk on routed wires
============================

top-so-2 found the slice clock pins at 384.9 to 403.4 ps on the routed
wires of top-route-6 against 300.6 to 302.1 ps on its global routes. A new
diagnostic, ``make binner-trunk-report TRUNK_DB=6_grt`` and ``TRUNK_DB=droute``
(flow/binner/trunk_report.tcl), lists every trunk buffer's arrivals at SS on
both; the routed database here is identical to top-route-6's:

==================================  =============  =============
Trunk segment (SS, max rise)        Global routes  Routed
==================================  =============  =============
Root buffer, cell                   34.9 ps        30.4 ps
Wire to the repeater (182 um)       16.5 ps        32.9 ps
Repeater, cell                      43.3 ps        46.6 ps
Wire to the centre buffer           15.8 ps        45.9 ps
Centre buffer, cell                 49.2 ps        55.6 ps
Wire to the pair buffer 0 / 1       24.3 / 23.4    59.8 / 46.6 ps
Pair buffer, cell                   52.4 ps        59.3 / 55.8 ps
Wire to the column buffers          10.5 ps        19.2 / 18.9 ps
Column buffer, cell                 38.3 ps        40.2 to 41.1 ps
Slice clock pins                    300.6-302.1    384.6-403.2 ps
==================================  =============  =============

The cells add 3 to 7 ps each; the long wires take two to three times their
estimate, and the spread between the columns (18 ps) comes from the two
pair runs. The routed DEF shows why: along the spine the trunk (rule
clock_trunk: 96 nm wide on M6 and M7) leaves M6 about every 11.67 um, at
each M7 supply strap, and passes under it on M5 and M4, with four vias a
crossing (44 M4 and 102 M5 pieces on the root's net, 26 on M6). Each M7
strap of the top grid reaches the M2 rails through a via stack on every
rail row (add_pdn_connect M2 to M7 in 2_pdn.tcl), and the stack's M6 pads,
54 nm tall and 522 nm wide, stand every 0.27 um, which leaves 216 nm
between them. The technology's M6 spacing table asks 72 nm beside any wire
wider than 32 nm, so the 96 nm trunk needs 96 + 2 x 72 = 240 nm and cannot
pass on M6; a minimum-width wire needs 96 nm and can. The extracted
resistance of the root's run is 3.38 kOhm, against about 0.72 kOhm for
182 um of M6 at three times the width. The global router does not see the
pads, so the estimate assumed a straight M6 run. The same table lists only
32, 160, 288, 416 and 544 nm as M6 and M7 widths (LEF58_WIDTHTABLE), which
96 nm is not; whether the deck accepts it has not been checked on a routed
top since the trunk was widened (binner:drc in signoff/pending).

The trial ``make binner-trunk-trial`` (flow/binner/trunk_spacing_trial.tcl)
first tested the rule's own spacing: it set the rule's M6 and M7 spacing
to the layers' minimum (64 to 32 nm) on the routed database, took the wires
off the 150 nets with the rule and routed them again::

    [INFO FLW-0912] M6: trunk spacing 64 -> 32 (database units)
    [INFO FLW-0913] 150 trunk nets routed again
    [INFO FLW-0914] 181 routing violations after the trunk's new route

The trunk still left M6 at every strap (root's net: 84 M4 and 161 M5
pieces), the slice clock pins came at 389.0 to 405.1 ps (384.6 to 403.2 ps
before), and the router left 181 markers, 168 of them on M6 (69 rect-only,
71 shorts, 30 spacing), on the trunk and on delay-buffer nets. The rule's
spacing is therefore not the cause; the spacing table's 72 nm for a wide
wire is. Two remedies follow from the figures, neither yet run: the trunk on
M6 at the minimum width, which passes between the pads at about three
times the resistance per micron of the ideal wide run (about 2.2 kOhm for
the root's run against the 3.38 kOhm routed), or the trunk on M8, which is
horizontal, has 40 nm spacing at any width and carries only the 2 um supply
straps at a 6 um pitch, with a 1 um gap beside each.
