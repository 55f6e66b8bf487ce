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

Project checks
==============

The project's checks ran on top-so-3's outputs and slice-so-6's, after the
run (``make check-area check-cells-all check-scan check-reset``, then
``make check-clock check-flat CHECK_THREADS=6``):

================  ======  ==================================================================
Check             Result  Figures
================  ======  ==================================================================
check-flat        PASS    func SS setup +11.1 ps, func FF hold +6.5 ps, shift SS setup
                          +819.4 ps, shift FF hold +7.1 ps; the pending row flat_timing
                          is removed
check-clock       FAIL    insertion 688.5 ps from the core port (595), skew 95.7 ps (100),
                          slice clock pins 387.3 to 405.2 ps, 283.8 ps inside a slice
                          (350), 77.6 ps skew over the slice's registers (80)
check-cells-all   PASS    6 of 6 files clean, the top's final database and sign-off
                          netlist among them
check-scan        PASS    4 slice chains and 17 top chains shift their listed lengths; the
                          scan inputs reach only scan data pins at both levels
check-reset       PASS    no unknown sample in 600 cycles after release
check-area        FAIL    slice utilization 53.18% (53); SLVT 17.1% and 4.3% (35);
                          channels 10.84 um (12)
================  ======  ==================================================================

Flat timing reads hold at FF +6.5 ps where sign-off reads -3.3 ps on the
prim_data port paths. Sign-off times the slices by their Liberty views and
the flat check by their netlists and parasitics; the cause of the
difference on these paths, which lie wholly in the top, was not traced.

Not run against this database: ``make views`` and ``make top-views``
(the hand-off views), and a ``make signoff`` from a clean clone.
