=======================================
Sign-off of the repaired top (top-so-3)
=======================================

==========  ====================================  ========  ==============================  ========
Run         Database                              Commit    Command                         Time
==========  ====================================  ========  ==============================  ========
top-so-3    top-eco-2 (top-route-7 repaired and   691eb92   ``make binner-gds               126 min
            routed again whole)                             signoff-top SIGNOFF_JOBS=8``
==========  ====================================  ========  ==============================  ========

``signoff run signoff/binner.toml -j 8 --out build/signoff_top`` on the
final database of top-eco-2 (runs/top_eco_1.rst) and its GDS, with the
slice's views, GDS and sign-off run of slice-so-6. It is the first whole
sign-off run on a repaired top, and every group reported. The run shared
the machine with a stage trial (top-eco-3, 4 threads) and, for its last
26 minutes, with CI on a clean clone; drc, the last group, reported 126
minutes after the start::

    SIGNOFF FAIL binner (not signed off): 25 passed; failed: drc, levels; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

========================  ==============================================================
Group                     Result
========================  ==============================================================
25 groups                 PASS: lock, size, structure, equiv, bench (16 of 16), design,
                          coverage, rtl, gatesim (24 of 24), parasitics, placement,
                          corners, crossings (9 of 9), power, grid, macros, exceptions,
                          constrained, clocks (16 of 16), sdc, ir, routing, lvs, goals,
                          record
drc                       FAIL only on its pending row: no marker in the judged rules on
                          the 518 windows that the deck ran (of the die's 2,590); the
                          row binner:drc is removed. Whether those windows crossed the
                          trunk's 96 nm wire was not looked at
levels                    FAIL only on its pending row (1 of 2 items passed, the other
                          being the row itself); the row binner:levels is removed
slack                     OPEN: setup +39.8 ps at SS; hold -3.3 ps at FF in both modes,
                          18 of 17,028 endpoints, 22.4 ps in all, every one a prim_data
                          port into u_prim_in.port_data
electrical                OPEN: slew over 0.32 ns on 6, 2 and 2 pins at SS, TT and FF in
                          both modes, worst output543/A 352.4 ps at SS
mutants                   OPEN: 25 of 30 caught (83.3% against 85%), the same five
                          survivors as CI's function checks
========================  ==============================================================

Figures of the run: static IR drop 1.84% (11.6 mV) against 1.9%, power
612.75 mW, 24,163 synthesized cells, die 251,580 um2, setup slack
+39.8 ps, hold slack -3.3 ps, 34,484 timed endpoints.

The hold misses all share one shape: the input delay of prim_data is
referenced to the clock of a broadcast register (u_broadcast.g_column[0]
.stage_data[149], 370.9 ps at FF), while the capturing register in
u_prim_in sits on the column's register tree behind two delay buffers and
comes 63.4 ps later (434.3 ps). The path already carries four hold buffers
(hold14183, hold13271, hold12414, hold12415); on the flow's extraction the
repair held it to its 10 ps margin (+6.5 ps at FF for the design), which
sign-off reads about 10 ps lower.

The slew misses are the six pins of section 3 of runs/top_eco_1.rst, with
the same figures to the tenth of a picosecond: three south output buffer
inputs below 150 um channel nets from BUFx4 heads, and three BUFx2
repeaters of placement driving about 49 fF of wire. The scan enable pins
that top-so-2 found over the limit at FF are all within it.

Not run against this database: ``make views`` and ``make top-views``
(the hand-off views), and a ``make signoff`` from a clean clone.
