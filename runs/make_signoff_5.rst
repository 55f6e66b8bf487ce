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

The top's sign-off was stopped at 14:34 UTC, 30 minutes in, when the session's
time ran out, and the project checks did not run. By then it had failed the
routing group again: the fix of commit c4bbe17 did not clear the markers beside
the trunk, and 3 shorts now stand among them (section 4).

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
binner-gds          passed     184    repair, three touch-up rounds, GDS
signoff-top         stopped    30     stopped with the session; groups
                                      reported by then in section 4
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
Touch-up, round 3         1 cell resized; 0 markers            +32.7 / +10.0 ps       +30.7 / +10.0 ps
========================  ===================================  =====================  =====================

The global route repeats top-grt-7 (commit c4bbe17 on make-signoff-4's
placement): setup +11.7 ps and hold +6.7 ps, with the flush_ready input port
into retire_spine[28] as the worst setup path.

4. The top's sign-off, stopped
==============================

``signoff run`` on the top started at 14:04 UTC at 10 jobs and was stopped at
14:34 UTC with the session, so it gave no verdict. The groups that it had
reported by then are listed below, as the tool printed them; the others had not
ended.

=============  ==================================================================
Group          Result
=============  ==================================================================
slack          PASS, 30 of 30: setup +19.2 ps at SS (flush_ready to
               retire_spine[28], +27.2 ps in make-signoff-4), hold +10.0 ps at
               FF, both modes
electrical     PASS, 13 of 13
clocks         PASS, 16 of 16
routing        FAIL, 4 of 8: 12 markers on M6 beside the trunk's delay net
               clknet_delay_3711932 and its neighbours (x 286.5 to 302.7 um, y
               170.6 to 172.0 um): 6 Short, 5 Metal Spacing, 1 EOL keep-out, and
               3 shorts in the connectivity check
mutants        OPEN on its pending row: 25 of 30 (83.3% against 85%)
ir             PASS, 2 of 2
19 groups      PASS: lock, size, structure, equiv, bench (16 of 16), design,
               coverage, rtl, gatesim, grid, parasitics, placement, macros,
               corners, crossings (9 of 9), power, constrained, exceptions, sdc
frozen,        N/A
antenna,
rebuilt
not ended      drc, levels, goals and the rest of the run
=============  ==================================================================

The routing group's lines::

    FAIL  routing      4 of 8 items passed, 2066 s
    fail rules/Lef58EolKeepOut/M6: 1 in build/signoff_top/routing/violations.txt: _00751_ and clknet_delay_3711932 at 287.476 172.032 um
    fail rules/Metal_Spacing/M6: 5 in build/signoff_top/routing/violations.txt: _06715_ and clknet_delay_3711932 at 286.480 171.904 um, _06715_ and clknet_delay_3711932 at 286.483 171.904 um, _06715_ and clknet_delay_3711932 at 288.456 171.776 um and 2 more
    fail rules/Short/M6: 6 in build/signoff_top/routing/violations.txt: _00751_ and clknet_delay_3711932 at 287.392 172.032 um, clkbuf_registers1_net and clknet_delay_3711932 at 295.440 171.648 um, clkbuf_registers1_net and clknet_delay_3711932 at 302.676 171.648 um and 3 more
    fail shorts: 3 shorts: clknet_delay_12112016 to net14911 on M6 at 289.060 170.592 um, clkbuf_registers1_net to clknet_delay_3711932 on M6 at 295.436 171.648 um, _00751_ to clknet_delay_3711932 on M6 at 287.390 172.032 um

The flow's router reported 0 markers after every touch-up round, so, as in
make-signoff-4, the router and sign-off disagree about the wires of the trunk's
rule in the same place near the trunk's centre; with the rule's spacing at 72 nm
the disagreement now shows as shorts as well. Its cause was not found in this
session.

5. What failed or was not run
=============================

- The top's routing group fails on commit c4bbe17 (section 4); its pending row
  is back with this run's figures.
- The top's sign-off gave no verdict, and the project checks (flat timing, clock
  insertion and skew, cell list, area, scan, reset) did not run on this build.
- No picture was made in the session's time.
- ``make views`` and ``signoff run --release`` were not run.
