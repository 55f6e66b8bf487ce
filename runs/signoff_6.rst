===================================================
Sign-off of the touched-up top (top-so-4, top-so-5)
===================================================

==========  ====================================  ========  ==================================  ========
Run         Database                              Commit    Command                             Time
==========  ====================================  ========  ==================================  ========
top-so-4    top-touchup-1 (top-eco-2 touched up   3843336   ``make binner-gds                   131 min
            on its own extraction)                          signoff-top SIGNOFF_JOBS=8``
top-so-5    the same database                     fdbbd39   ``signoff run signoff/binner.toml   119 min
                                                            -j 10 --out build/signoff_top5
                                                            --record``
==========  ====================================  ========  ==================================  ========

Both runs judged the final database of top-touchup-1 (runs/top_touchup_1.rst)
and its GDS, with the slice's views, GDS and sign-off run of slice-so-6.
top-so-4 shared the machine only with two short openroad sessions at its
start (the picture and a measurement for the run record).

1. top-so-4
===========

::

    SIGNOFF FAIL binner (not signed off): 26 passed; failed: slack, electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

========================  ==============================================================
Group                     Result
========================  ==============================================================
26 groups                 PASS: lock, size, structure, design, equiv, bench (16 of 16),
                          coverage, crossings (9 of 9), placement, rtl, gatesim (24 of
                          24), grid, parasitics, corners, macros, power, exceptions,
                          constrained, clocks (16 of 16), sdc, routing, ir, lvs, drc,
                          levels, goals
slack                     FAIL only on its pending row (30 of 31 items passed): setup
                          +40.2 ps at SS, hold +10.0 ps at FF in both modes; the row
                          binner:slack is removed
electrical                FAIL only on its pending row (13 of 14 items passed): no pin
                          over the slew limit at any corner (worst place11216/Y 316.6 ps
                          at SS against 320); the row binner:electrical is removed
record                    FAIL: cell area 4,913.9 um2 against 4,814.1 recorded in
                          runs/signoff.csv (from top-so-1), outside the 2% band; the
                          hold and repair buffers of top-eco-2 and top-touchup-1 added
                          the area. top-so-5 writes the figures again (--record)
mutants                   OPEN: 25 of 30 caught (83.3% against 85%), the same five
                          survivors as before
========================  ==============================================================

drc judged 518 of the die's 2,590 windows, as the tool samples them, with no
marker in its judged rules (594,604 markers in 19 rules that stock blocks
break too are not judged). Figures of the run: setup +40.2 ps at SS, hold
+10.0 ps at FF (+17.6 ps at TT, +22.4 ps at SS), static IR drop 1.84%
(11.6 mV) against 1.9%, power 612.79 mW, clock slew 36.8 ps at TT, mean
core_clk arrival at the port registers 589.7 ps at SS, port skew 24.7 ps,
30,392 placed cells, 34,484 timed endpoints, 0 router violations.

Against top-so-3 (runs/signoff_5.rst): hold at FF from -3.3 to +10.0 ps,
slew misses from 6/2/2 pins at SS/TT/FF to none, setup from +39.8 to
+40.2 ps; IR drop, power and the clock figures are unchanged.

2. Project checks
=================

The project's checks ran on top-so-4's outputs and slice-so-6's, beside
top-so-5 (``make check-area``, ``make -k check-cells-all check-scan
check-reset``, then ``make -k check-clock check-flat CHECK_THREADS=4``):

================  ======  ==================================================================
Check             Result  Figures
================  ======  ==================================================================
check-flat        PASS    func SS setup +11.1 ps, func FF hold +10.0 ps, shift SS setup
                          +821.3 ps, shift FF hold +10.1 ps
check-clock       FAIL    insertion 688.5 ps from the core port (595), skew 95.7 ps (100),
                          slice clock pins 387.3 to 405.3 ps, 283.8 ps inside a slice
                          (350), 77.6 ps skew over the slice's registers (80)
check-cells-all   PASS    6 of 6 files clean, the top's final database and sign-off
                          netlist among them
check-scan        PASS    4 slice chains and 17 top chains shift their listed lengths; the
                          scan inputs reach only scan data pins at both levels
check-reset       PASS    no unknown sample in 600 cycles after release
check-area        FAIL    slice utilization 53.18% (53); SLVT 17.1% and 4.2% (35);
                          channels 10.84 um (12)
================  ======  ==================================================================

Flat timing now reads hold at FF +10.0 ps, as sign-off does; on top-so-3
it read +6.5 ps where sign-off read -3.3 ps on the prim_data port paths.

3. Hand-off views
=================

``make views`` wrote build/handoff from the runs slice-so-6 and top-so-4
(28 files: for each level the GDS, LEF, Liberty at SS, TT and FF, the
netlist, SPEF at each corner and the SDC of each mode), with the top's LEF
and Liberty written by ``make top-views`` one corner a session. The
cell-list report is clean on both hand-off netlists and both routed
databases::

    cell_list PASS 2 of 2 files clean (limit 0 instances outside the list) build/handoff/binner_slice/binner_slice.v:PASS build/binner_slice/final.odb:PASS
    cell_list PASS 2 of 2 files clean (limit 0 instances outside the list) build/handoff/binner/binner.v:PASS build/binner/final.odb:PASS
    views: PASS build/handoff holds 28 files

These are not the release's views: the release run, a ``make signoff`` from
a clean clone, has not been made.

4. top-so-5
===========

top-so-5 ran after the pending rows binner:slack and binner:electrical were
removed, with --record, so that runs/signoff.csv carries this database's
figures. It shared the machine with the project checks, ``make views`` and
CI on a clean clone for its first 80 minutes::

    SIGNOFF OPEN binner (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

SIGNOFF OPEN means that all that failed is on the pending list: at the top
that is the mutant score alone (25 of 30 caught, the same five survivors).
slack (30 of 30 items), electrical (13 of 13) and drc (3 of 3, the same
sampled windows) passed with the figures of top-so-4. record wrote 18
figures to runs/signoff.csv and compared none; the file now holds the
top's figures of this database (cell area 4,913.94 um2, setup +40.2 ps,
hold +10.0 ps, power 612.79 mW) in place of top-so-1's.
