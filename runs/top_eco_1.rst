========================================================================
top-eco-1 to top-eco-3: the repair on the routed top, routed again whole
========================================================================

All three runs start from the routed database of top-route-7 (droute.odb
and droute.spef, commit d5fb402, on the views of slice-route-5); only the
repair stages changed. The stages ran through ``make binner-route
SLICE_VIEWS=build/binner_slice`` at their pinned thread counts (12 for
8_eco.tcl and 8_eco_clean.tcl), except top-eco-3, which ran 8_eco_clean.tcl
alone at 4 threads in a build folder of its own beside the sign-off run
top-so-3. A fourth clock-insertion attempt (a trial on the same routed
database) is in section 4.

1. Why
======

In top-route-7 the repair routed only the 1,075 nets that it had touched.
The router stopped at 142 markers from its sixth pass on (62 among the new
hold buffers beside the west ports, 46 along the western lower channel,
where a new repeater's net and a south port net met on one M3 track between
untouched wires), and taking the marked nets' wires off made 268 in three
rounds (runs/top_route_7.rst). The same top, routed whole from its global
routes in 7_route.tcl, had ended with none. 8_eco.tcl now keeps the
repair's incremental global route and then takes the wires off every
signal net and routes the whole top again in detail along its global
routes; a net without a global route would stop the stage (FLW 915).

2. top-eco-1 (commit 2b10695): routed clean, setup lost to a fanout cap
=======================================================================

The first run also capped every net's fanout at 40 for repair_design, for
the scan enable pins that top-route-7 left over the slew limit at FF (the
net13649 below). The repair and route::

    [INFO RSZ-0034] Found 102 slew violations.
    [INFO RSZ-0035] Found 202 fanout violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 366 buffers in 295 nets.
    [INFO RSZ-0032] Inserted 498 hold buffers.
    [INFO FLW-0888] 877 new or resized cells, 1580 nets with new global routes
    [INFO FLW-0916] 29607 nets routed again in detail
    [INFO FLW-0890] 0 routing violations after the repair's detailed route

The whole route took 51 minutes at 12 threads (peak 24.3 GB) and ended with
no marker, but the fanout repair had chained BUFx2 buffers into data paths:
setup -274.8 ps at SS (TNS -17.5 ns) on the flow's extraction, the worst
path from u_flush_merge.link_count[2] through five fanout buffers of 31 to
40 loads (fanout13719, fanout13718, fanout13698, fanout13692, 76 to 145 ps
each). The run was discarded; the cap was a design-wide limit where only
scan enable nets needed one.

3. top-eco-2 (commit 691eb92): routed clean, timing met on the flow's extraction
================================================================================

The scan enable pins over the limit at FF had a cause that a slew margin
cannot reach: net13649 of top-route-7's repair (65 SE pins of
u_flush_merge.g_local[0].spare) left its BUFx16f at 12 ps and reached its
far pins at up to 333 ps at FF, with 9.5 fF of wire and 63 to 78 fF of pins;
the daisy-chained M2 wire's resistance sets the slew, and the SE pins have
more capacitance at FF (0.97 to 1.20 fF) than at SS (0.80 to 1.05 fF). The
repair now splits the SE pins of every net with more than 24 of them into
groups in order along the spine, each behind a BUFx4 at the group's centre
(scan_en is held constant in sign-off and is a setup false path in the
flow). The repair and route::

    [INFO FLW-0919] 107 scan enable nets split behind 350 buffers
    [INFO RSZ-0034] Found 98 slew violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 31 buffers in 93 nets.
    [INFO RSZ-0046] Found 472 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 498 hold buffers.
    [INFO FLW-0888] 892 new or resized cells, 1500 nets with new global routes
    [INFO FLW-0916] 29702 nets routed again in detail
    [INFO FLW-0890] 0 routing violations after the repair's detailed route
    [INFO FLW-0898] 0 routing violations after the repair

8_eco.tcl took 54 minutes (the detailed route 46.7 minutes at 12 threads,
peak 20.6 GB) and 8_eco_clean.tcl 7 minutes, with no marker to clear. On
the flow's extraction of final.odb:

==========================  ==================  ==================  ==================
Figure, flow extraction     top-route-7 droute  top-route-7 final   top-eco-2 final
==========================  ==================  ==================  ==================
Setup at SS (ps)            +32.2               +32.2               +33.9
Hold at FF (ps)             -29.2 (TNS -1.11)   +9.0                +6.5
Hold at SS (ps)             --                  +22.9               +22.3
Slew misses SS / TT / FF    24 / 11 / 54 (a)    1 / 1 / 25          6 / 2 / 2
Routing markers             0                   268                 0
==========================  ==================  ==================  ==================

(a) sign-off's electrical group on the same routed database in top-so-2.

The slew misses come from report_check_types on final.odb and final.spef at
each corner (a session written for this record, not a stage). None is a
scan enable pin now. Three are inputs of south output buffers below their
150 um channel nets, driven by the BUFx4 heads at the spine's edge
(output543/A 352.4 ps, output355/A 352.1 ps, output348/A 335.2 ps at SS;
about 30 fF of wire each), and three are outputs of BUFx2 repeaters of
placement driving about 49 fF of wire to two loads (place11192/Y 339.8 ps,
place11195/Y 339.6 ps, place9787/Y 332.7 ps at SS). None of them was over the limit
before the whole top was routed again: nets that the repair did not touch
came out on other tracks and layers.

4. Fourth clock-insertion attempt: the trunk at the minimum width (trial)
=========================================================================

``make binner-trunk-trial TRUNK_TRIAL=width`` (flow/binner/trunk_trial.tcl;
it ran at 3 threads from a first version of the same script, whose
messages were numbered 917 to 920) set the trunk rule's M6 and M7 width from
96 to 32 nm on top-route-7's routed database, took the wires off the 150
trunk nets and routed them again. A 32 nm wire fits between the via-stack
pads under each M7 strap (72 + 32 + 72 = 176 nm of the 216 nm), and 32 nm is
in the layers' width table, which 96 nm is not::

    [INFO FLW-0918] M6: trunk width 96 -> 32 (database units), spacing 64
    [INFO FLW-0919] 150 trunk nets routed again
    [INFO FLW-0920] 63 routing violations after the trunk's new route

``make binner-trunk-report TRUNK_DB=trunk_width`` against the routed trunk
(SS, max rise):

==================================  =============  =============
Trunk segment (SS, max rise)        96 nm, routed  32 nm, routed
==================================  =============  =============
Wire to the repeater (182 um)       32.9 ps        34.8 ps
Wire to the centre buffer           45.9 ps        39.8 ps
Wire to the pair buffer 0 / 1       59.8 / 46.6    46.0 / 42.5 ps
Wire to column buffers 0 / 2        19.2 / 18.9    19.5 / 14.9 ps
Slice clock pins                    384.6-403.2    369.7-380.4 ps
==================================  =============  =============

The narrow trunk saves 15 to 23 ps at the slice pins and halves their
spread (10.7 ps against 18.6), but the slice pins stay 40 to 50 ps above
the trunk's 330 ps budget. It did not stay on M6 either: a count of the
wire points on each layer (an openroad -python session written for this
record, not a stage; points, not lengths) gives the root's net 62 points
on M6, 173 on M5 and 75 on M4 (2, 139 and 59 before), the centre's net 144
on M6, 240 on M5 and 17 on M4 (6, 336 and 188 before). So the pads are not
the only thing that keeps the trunk off M6, and the cause of the rest was
not traced in this session. With the slice's 283.5 ps
inside, the insertion from the core port would be about 664 ps against
595. The router left 63 markers (44 on M6, 37 of them spacing, on the
root's and pair 0's nets), so the rule would need its spacing reworked
before it goes into 5_cts.tcl; it has not been put there.

M8 is no way round: its spacing table asks 1.0 um beside a wire of 1 um or
more over a parallel run of 1.8 um or more, and the top's M8 supply straps
are 2 um wide with 1 um between them, so no trunk wire fits between them
over any run. Section 4 of runs/top_route_7.rst said that M8 has 40 nm
spacing at any width; that was wrong, the table's last two rows apply.

The clock-insertion target has now been missed by four attempts; the best
measured by check-clock is 686.7 ps (top-so-2), top-so-3 reads 688.5 ps
(runs/signoff_5.rst), and this trial's pins are about
20 ps earlier than those of the database it was measured on. What limits
it is the routed resistance of a 650 um trunk that the router takes down
to M5 and M4 for much of its length, against a budget derived from
estimated wires on M6 at three times the width.

5. top-eco-3: slew repaired again on the new wires (stopped)
============================================================

A draft of 8_eco_clean.tcl (never committed) added a second slew repair
after the marker rounds: it extracted top-eco-2's eco.odb in the same
session (extract_parasitics, write_spef, read_spef for both corners), ran
``repair_design -slew_margin 15`` inside an incremental global route, and
routed the touched nets again. It ran at 4 threads in a build folder of its
own beside the sign-off run top-so-3::

    [INFO RSZ-0034] Found 68 slew violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 15 buffers in 67 nets.
    [INFO FLW-0922] Slew on the routed wires: 19 new or resized cells, 38 nets routed again

The first pass of the detailed router then ended with 1,129,757 violations
(90,276 at 10%), on nets that the repair had not touched (fl_data[230],
u_release_min.hold_seq[232], among others), and the run was stopped. The
cause was not traced. The flow already writes every routed database before
extracting it, since OpenRCX drops the router's patches (finish_routed in
flow/eco.tcl); the draft extracted and then routed in one session, which is
the likely cause. A second slew round needs the extraction in a session of
its own, like 8_eco.tcl's reading of droute.spef. A first attempt of the
same run was stopped by a memory guard at 18:29, when the sign-off run and
this one left 2 GB free.
