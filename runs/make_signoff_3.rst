=============================================================
Release 1.0: make signoff from a clean clone (make-signoff-3)
=============================================================

make-signoff-3 was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit 28b71e6 on a newly laid machine, with an empty build folder: nothing
of an earlier build was reused. The locked limits were within reach of the
clone, so both sign-off runs compared them. The slice's utilization trials
(runs/slice_util_1.rst) ran beside it at the lowest priority on two threads;
nothing else ran.

1. Steps
========

Started at 20:33:47 UTC, ended at 23:19:26 UTC: 166 minutes of wall time. The
steps are listed below with their results.

==================  =======  =====  ===============================================
Step                Result   Min.   Verdict or result line
==================  =======  =====  ===============================================
slice-early-views   passed   8      slice to global route, early views
slice-gds           passed   41     slice routed, repaired, GDS (beside binner-plan)
slice-views         passed   2      the slice's own LEF and Liberty
binner-plan         passed   40     the top to its first detailed route
signoff-slice       passed   21     SIGNOFF PASS binner_slice: 28 passed
binner-gds          passed   68     same_abstract PASS; repair, three touch-up
                                    rounds, GDS
signoff-top         FAILED   45     SIGNOFF FAIL binner: 28 passed; failed:
                                    record; open: mutants
check-flat          passed   5      func SS setup +11.1 ps; func FF hold +4.5 ps;
                                    shift passes at SS and FF
check-clock         FAILED   4      insertion 673.2 ps (595); skew 88.4 ps passes
check-cells-all     passed   1      6 of 6 files clean
check-area          FAILED   1      utilization 53.18% (53); SLVT 17.1% and
                                    4.3%, channels 10.84 um pass
check-scan          passed   5      both levels' chains shift; scan ports pass
check-reset         passed   1      no unknown sample in 600 cycles
==================  =======  =====  ===============================================

The slice repeated make-signoff-2 and slice-route-5 figure for figure, and its
sign-off gave the figures of slice-so-6: setup +7.9 ps at SS, hold +7.6 ps at
FF, clock slew 29.7 ps at TT, static IR drop 0.32%, no DRC marker, mutants 26
of 30 and 19 of 20. With ``--record`` it wrote its figures to
``runs/signoff.csv``, which left the file's slice rows unchanged.

2. The top, stage by stage
==========================

The top repeated make-signoff-2 to the end of the touch-up's first round, and
the second and third rounds repeated top-touchup-2, which had run them by hand
on that database. The flow's own extraction after each stage is listed below.

========================  ===================================================  =====================
Stage                     Result                                               Setup SS / hold FF
========================  ===================================================  =====================
Clock tree                38 register trees at 535 to 584 ps against 547       --
Global route              no overflow; slice pins 310.7 to 313.3 ps            --
First detailed route      end iteration 1, 2,348 markers                       +41.5 / -3.8 ps
Repair (8_eco.tcl)        106 SE nets behind 346 buffers; 362 hold buffers;    +43.4 / +1.9 ps
                          whole route, 0 markers
Touch-up, round 1         471 hold buffers; 0 markers                          -27.1 / +10.0 ps
Touch-up, round 2         retire_spine[30] clock pin split (113.1 ps); 13      -2.7 / +10.0 ps
                          buffers upsized; 2 hold buffers; 0 markers
Touch-up, round 3         the same pin split again (57.2 ps); 1 upsized; 2     +84.9 / +7.7 ps
                          load splits; 1 hold buffer; 0 markers
========================  ===================================================  =====================

3. The top's sign-off (signoff-top, then top-so-9)
==================================================

::

    SIGNOFF FAIL binner (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

With ``--record`` the record group writes the figures instead of comparing
them, so nothing failed under the pending row binner:record any more, and the
tool failed the group on that row (``nothing fails under the pending row
binner:record: remove the row``). Commit 3477e7e holds the written file and
removes the row. Run top-so-9 judged the same databases again on that commit,
without ``--record``:

::

    SIGNOFF OPEN binner (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure lay within its band (record, 20 of 20), and all that
fails is the mutant score on its pending row. The run took 49 minutes at 10
jobs (drc 49 of them), from 23:19:55 to 00:08:51 UTC.

The groups of the release run are listed below.

=============  ==================================================================
Group          Result
=============  ==================================================================
slack          PASS: setup +65.6 ps at SS (prim_valid to u_prim_in), hold +7.7 ps
               at FF (+15.9 ps at TT, +23.7 ps at SS), both modes
electrical     PASS: worst slew 309.2 ps at SS (limit 320), worst capacitance
               19.35 fF at FF (limit 23.04)
clocks         PASS: clock slew 35.2 ps at TT (limit 60), port skew 41.9 ps at
               SS (limit 62.5)
ir             PASS: 1.77% on VDD, 1.84% (11.6 mV) on VSS (limit 1.9%)
drc            PASS: 0 markers in the judged rules, on 518 of the 2,590
               windows that the tool samples (44 minutes at 10 jobs)
mutants        OPEN on its pending row: 25 of 30 (control 16 of 20 passes)
record         FAIL on its pending row, as above
25 groups      PASS, among them lock, equiv, rtl, gatesim, bench (16 of 16),
               coverage, crossings (9 of 9), lvs, routing, levels, goals
=============  ==================================================================

Figures of the run: power 612.90 mW on the workload at SS, clock latency
589.3 ps at SS, 30,802 placed cells, cell area 4,949.0 um2, wire 545,048 um,
0 router violations. The lowest free memory on the machine during the run was
13.9 GB of 47 at 10 jobs.

4. Hand-off views
=================

``make views`` ran in the same clone after top-so-9, from 00:13:17 to 00:14:51
UTC: ``make top-views`` wrote the top's LEF and its Liberty at SS, TT and FF,
one session a corner, and ``flow/views.py`` collected 28 files in
``build/handoff``, each level's from its sign-off run (the slice's of
make-signoff-3, the top's of top-so-9), with a manifest of sources and
checksums. The cell-list report is clean on both hand-off netlists and both
routed databases::

    cell_list PASS 2 of 2 files clean (limit 0 instances outside the list) build/handoff/binner_slice/binner_slice.v:PASS build/binner_slice/final.odb:PASS
    cell_list PASS 2 of 2 files clean (limit 0 instances outside the list) build/handoff/binner/binner.v:PASS build/binner/final.odb:PASS
    views: PASS build/handoff holds 28 files

The manifests give the verdicts PASS (slice) and OPEN (top). None of the views
is committed.

5. top-so-8
===========

Before this run, top-so-8 was ``signoff run signoff/binner.toml -j 10
--record`` on top-touchup-2's database at commit 53de28f, alone on the
machine, to write the figures that top-so-7 had not. Every group that had
reported after 44 minutes passed except the mutant score (open, 25 of 30),
the lowest free memory was about 10 GB, and drc was still running when the
machine was shut down. Its build and log were lost with the machine, so it
wrote no record; the Makefile's 10 jobs for the top's sign-off come from it.

Each level's ``picture.tcl`` drew its final database again. Both pictures
are the same, byte for byte, as those of earlier runs already in runs/:
top_touchup_2.png for the top and slice_route_3.png for the slice, so they
are not committed twice.

6. What failed or was not run
=============================

- Clock insertion, 673.2 ps from the core port against 595 ps, as in
  make-signoff-2: the slice clock pins come at 379.2 to 390.0 ps routed
  against 310.7 to 313.3 ps on global routes (cause and attempts in
  signoff/pending).
- Slice utilization, 53.18% of the core at placement against 53% (cause and
  trials in runs/slice_util_1.rst).
- The top's mutant score, 25 of 30 against 26 (signoff/pending).
- ``signoff run --release`` was not run: the top is not signed off.
- The slice's sign-off wrote its record and did not compare it; its rows of
  ``runs/signoff.csv`` did not change.
