====================================================
Sign-off of the unrepaired top and the rebuilt slice
====================================================

==========  ==================================  ========  =========================  ========
Run         Database                            Commit    Command                    Time
==========  ==================================  ========  =========================  ========
top-so-2    top-route-6 routed, before repair   7f29980*  -j 5, -D top_build=...     stopped
slice-so-6  slice-route-5 (empty build folder)  d5fb402   -j 6                       38 min
==========  ==================================  ========  =========================  ========

1. The slice from an empty build folder (slice-so-6)
====================================================

``signoff run signoff/binner_slice.toml -j 6 --out build/signoff_slice`` on
the database of slice-route-5, which the stages rebuilt from synthesis with
nothing of an earlier build::

    SIGNOFF PASS binner_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure is that of slice-so-5: setup +7.9 ps at SS, hold +7.6 ps at FF
(+30.5 ps at SS), clock slew 29.7 ps at TT, register skew 70.7 ps, mean
register arrival 233.2 ps at SS, port skew 32.2 ps, utilization 54.5%,
power 75.35 mW, static IR drop 0.32% (1.99 mV), 0 DRC markers, mutants 26
of 30 and 19 of 20 in control logic, lines 99.8% and branches 99.7%. The
record group passed without ``--record``; runs/signoff.csv keeps slice-so-5's
row, which these figures equal.

2. The unrepaired top of top-route-6 (top-so-2)
===============================================

The routed top of top-route-6, before any repair on its routed database,
was judged with ``-D top_build=build/binner_r6u`` and the repaired slice's
views. The machine was shut down before the run ended: drc, mutants and
levels had not reported, its report and logs were lost with the build
folder, and the figures below are the ones read off its console before
then.

========================  ==============================================================
Group                     Result
========================  ==============================================================
22 groups                 PASS: lock, size, structure, design, coverage, bench (16 of 16),
                          rtl, equiv, placement, grid, gatesim, parasitics, corners,
                          power, macros, exceptions, constrained, clocks (16 of 16), sdc,
                          lvs, routing
crossings                 FAIL, 7 of 8: the 16 scan chains that start in a slice since
                          a644596 enter slice scan_in pins from top ports; a [[crossing]]
                          entry for the func mode (scan_en is 0) followed in 88488c4,
                          after which the group passed 9 of 9 on the same database
ir                        FAIL only on its pending row: 1.77% on VDD and 1.84% on VSS
                          against 1.9%, which passes; the row is removed
electrical                OPEN: 24, 11 and 54 pins over the slew limit at SS, TT and FF;
                          the worst at SS output523/A, 386 ps, the inputs of south output
                          port buffers at the feet of their channels; at FF also SE pins
                          of the scan_en tree (about 334 ps)
slack                     OPEN: setup met; hold -29.2 ps at FF (316 endpoints) and -8.9 ps
                          at TT (5 endpoints)
drc, mutants, levels      not reported before the shutdown
========================  ==============================================================

The project's clock check on that run read 686.7 ps from the core port to
the slice registers against 595 ps, skew 96.3 ps against 100 ps, 283.5 ps
inside the slice and 77.6 ps skew over its registers; the slice clock pins
came at 384.9 to 403.4 ps on the routed wires, against 300.6 to 302.1 ps on
the global routes of the same run.

These results led to the repair stages on the routed top (7745fd0): slew
first, at 15% margin, then hold at 10 ps, in one session, and the router's
markers in a second.

3. The top of top-route-7
=========================

No sign-off run has judged top-route-7: its repair on the routed database
left routing markers (runs/top_route_7.rst), and up to the routed database
it repeats top-route-6, which top-so-2 judged.
