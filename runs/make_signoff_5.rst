================================================================
The trunk's spacing fix built to its touch-up (make-signoff-5)
================================================================

make-signoff-5 was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit 2fe92a0, with an empty build folder, on a machine of the same size (15
cores, 47 GB). That commit holds commit c4bbe17, which gives the top's clock-trunk
rule the larger of twice the minimum spacing and the layer's spacing table (72 nm
on M6 and M7) from the clock tree on, and it has no pending row for the top's
routing group, so that the group is judged with nothing under it. A first start
of this run on another machine was lost with that machine after the slice's
sign-off.

The run was stopped at 14:25 UTC, during the top's third touch-up round, when the
session's time ran out. The top's sign-off and the project checks did not run,
so the routing group is still not judged on commit c4bbe17 (section 4).

1. Steps
========

Started at 08:57 UTC. Every step took 1.9 to 2.7 times as long as in
make-signoff-4 (slice-gds 98 minutes against 36); the flow's results of the
stages that both runs share came out the same (sections 2 and 3).

==================  =========  =====  ===============================================
Step                Result     Min.   Verdict or result line
==================  =========  =====  ===============================================
slice-early-views   passed     18     slice to global route, early views
slice-gds           passed     98     slice routed, repaired, GDS (beside binner-plan)
slice-views         passed     4      the slice's own LEF and Liberty
binner-plan         passed     80     the top to its first detailed route
signoff-slice       passed     46     SIGNOFF PASS binner_slice: 28 passed
binner-gds          stopped    --     repair and touch-up rounds 1 and 2 done;
                                      stopped in round 3
signoff-top         not run    --     --
project checks      not run    --     --
==================  =========  =====  ===============================================

2. The slice
============

The slice's sign-off::

    SIGNOFF PASS binner_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of make-signoff-4 to the last digit: setup +7.5 ps at SS
(``setup_slack_ns=0.007529``), hold +9.5 ps at FF (``hold_slack_ns=0.009477``),
75.27 mW, 6,301.4 um2 of cells, 39,574 synthesized cells, mutants 26 of 30 and 19
of 20. With ``--record`` the run rewrote the slice's rows of ``runs/signoff.csv``,
and the file did not change.

3. The top
==========

The top's stages are listed below with the flow's own extraction after each,
beside make-signoff-4 (commit e0f1b73, the trunk rule's spacing at 64 nm).

========================  ===================================  =====================  =====================
Stage                     make-signoff-5                       Setup SS / hold FF     make-signoff-4
========================  ===================================  =====================  =====================
Clock tree                slice registers at 535 ps; 38        --                     the same
                          register trees at 525 to 583 ps,
                          145 delay buffers
Global route              no overflow                          +11.7 / +6.7 ps        +36.7 / +7.7 ps
First detailed route      end iteration 1, 2,393 markers       +24.1 / -11.6 ps       +24.6 / -7.2 ps
Repair (8_eco.tcl)        104 SE nets behind 345 buffers;      -8.5 / +3.1 ps         -9.3 / -2.1 ps
                          8 hold buffers; whole route, 0
                          markers
Touch-up, round 1         244 hold buffers; 540 markers after  -8.5 / +9.8 ps         -9.4 / +9.9 ps
                          the route, 273 nets routed again,
                          0 markers
Touch-up, round 2         no clock pin split; 14 buffers       +32.7 / +10.0 ps       +30.7 / +10.0 ps
                          upsized; 2 hold buffers; 0 markers
Touch-up, round 3         stopped                              --                     +30.7 / +10.0 ps
========================  ===================================  =====================  =====================

The global route repeats top-grt-7 (commit c4bbe17 on make-signoff-4's
placement): setup +11.7 ps and hold +6.7 ps, with the flush_ready input port
into retire_spine[28] as the worst setup path.

4. What failed or was not run
=============================

- The top's GDS, its sign-off and the project checks (flat timing, clock
  insertion and skew, cell list, area, scan, reset) did not run on this build.
  The routing group, which failed in make-signoff-4 on 6 spacing markers beside
  the trunk, is not judged on commit c4bbe17; its pending row stands with
  make-signoff-4's figures.
- No picture was made: the top has no final database, and the slice's is the
  same as make-signoff-4's.
- ``make views`` and ``signoff run --release`` were not run.
