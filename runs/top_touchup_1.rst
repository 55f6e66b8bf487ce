==================================================================
top-touchup-1: a second repair on the extraction of the routed top
==================================================================

==============  ==========================================  ========  ================================
Run             Database                                    Commit    Command
==============  ==========================================  ========  ================================
top-touchup-1   top-eco-2's eco.odb (top-route-7 repaired   3843336   ``make binner-route
                and routed again whole)                               SLICE_VIEWS=build/binner_slice``
==============  ==========================================  ========  ================================

The stages before 8_eco_clean.tcl did not change, so make ran only the
marker stage of the first repair again (now writing repaired.*), then the
new 9_touchup.tcl and 8_eco_clean.tcl once more (writing final.*), each at
12 threads on the build folder of top-eco-2 (runs/top_eco_1.rst), with the
slice's views of slice-route-5.

1. Why
======

Sign-off of top-eco-2 (top-so-3, runs/signoff_5.rst) left two misses in
the top's own logic:

- slew over 0.32 ns on six pins. The flow's extraction of the same
  database reads them to the tenth of a picosecond (output543/A 352.4 ps,
  place11192/Y 339.8 ps, and so on), so the flow can see them; but
  8_eco.tcl repairs on the parasitics of 7_route.tcl and then routes the
  whole top again, and these pins came over the limit only on the new
  wires.
- hold -3.3 ps at FF on 18 prim_data paths into u_prim_in.port_data,
  which the flow's extraction reads at +10.6 ps. Both timers give the
  capturing register's clock 434.3 ps, but the input delay of these ports
  is referenced to a register's clock pin (at_mean_arrival), and sign-off
  takes that pin's early, derated latency, 370.9 ps, where the flow's
  timer takes 384.8 ps. So the flow reads every port whose minimum input
  delay is referenced to a clock pin about 14 ps better than sign-off.
  Every other endpoint of top-so-3 passed.

2. What the stage does
======================

flow/binner/9_touchup.tcl reads repaired.odb with its own extraction
(repaired.spef, written by 8_eco_clean.tcl in a session of its own, since
OpenRCX drops the router's patches), and in one incremental global route:

- ``repair_design -slew_margin 10`` on the extracted wires;
- every referenced minimum input delay, read back as the timer holds it
  (write_sdc), is set 15 ps earlier for this repair only, except scan_en,
  which sign-off holds constant; then ``repair_timing -hold -hold_margin
  10``, as in 8_eco.tcl;
- new and resized cells are legalized with every other cell locked, the
  nets on them lose their wires, and only those nets are routed again in
  detail; all others keep their routed wires.

8_eco_clean.tcl then clears any marker, fills and extracts in a new
session and writes final.*. The same script, with CLEAN_FROM and
CLEAN_TO, serves the first repair, which now writes repaired.*. The
marker stage of the first repair ran again first, since its script
changed; it wrote the same DEF byte for byte as top-eco-2's final.def.

3. Result
=========

The repair and route::

    [INFO RSZ-0034] Found 25 slew violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 11 buffers in 22 nets.
    [INFO FLW-0922] 347 referenced minimum input delays set 15 ps earlier for the repair
    [INFO RSZ-0046] Found 251 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 279 hold buffers.
    [INFO FLW-0924] 293 new or resized cells, 583 nets with new global routes
    [INFO DRT-0199]   Number of violations = 822.    (first pass)
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 18.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0926] 0 routing violations after the touch-up's detailed route
    [INFO FLW-0898] 0 routing violations after the repair

9_touchup.tcl took 22 minutes (detailed route 16.9 minutes at 12 threads,
peak 9.8 GB), 8_eco_clean.tcl 7 minutes. The three BUFx2 placement
repeaters became BUFx3 (place11192, place11195, place9787), and the 11
buffers went into south output nets, three of them the channel nets of
output543, output355 and output348 (wire14543, wire14550, wire14551, each
a BUFx2 in the channel's rows). On the flow's extraction of final.odb:

==============================  ==================  ==================
Figure, flow extraction         top-eco-2 final     top-touchup-1 final
==============================  ==================  ==================
Setup at SS (ps)                +33.9               +33.9
Hold at FF (ps)                 +6.5                +10.0
Hold at SS (ps)                 +22.3               +22.4
Worst prim_data hold, FF (ps)   +10.6               +25.4
Slew misses SS / FF (a)         6 / 2               0 / 0
output543/A slew (ps)           352.4               246.1
place11192/Y slew (ps)          339.8               216.9
place9787/Y slew (ps)           332.7               273.5
Routing markers                 0                   0
==============================  ==================  ==================

(a) report_check_types -max_slew -max_capacitance -max_fanout -violators on
final.odb and final.spef with the SS and FF libraries loaded, in a session
written for this record, not a stage; it listed no pin. The TT corner is
not loaded in the flow; sign-off judges it (runs/signoff_6.rst).

The worst prim_data port path now reads +25.4 ps at FF in the flow, which
on the 14 ps difference above would be about +11 ps in sign-off.

Not checked here: the TT corner, and whether the 279 hold buffers cost
setup anywhere in sign-off's reading (the flow reads +33.9 ps at SS
before and after). Picture of the routed top: runs/top_touchup_1.png.
