==========================================================================
Clock trees mended at both levels, both levels rebuilt (make-signoff-7)
==========================================================================

make-signoff-6 widened the clock spread: the project's clock check failed on
skew for the first time, and insertion and the slice's internal skew were worse
than in make-signoff-4. This record gives the trace of that regression, the two
mends and the rebuild that carries them.

1. The regression
=================

The clock check (``make check-clock``) on the routed databases of each build:

==========================================  ==================  ==================
Figure                                      make-signoff-4      make-signoff-6
                                            (e0f1b73)           (e75479a)
==========================================  ==================  ==================
Skew over all sinks (limit 100 ps)          86.7 ps             114.4 ps
Insertion from the core port (limit 595)    674.9 ps            698.2 ps
Skew inside a slice (budget 60, limit 80)   67.1 ps             80.0 ps
Top register trees after the clock tree     525 to 583 ps       543 to 587 ps
                                            against 535 ps      against 547 ps
==========================================  ==================  ==================

make-signoff-6's check printed::

    core_clk                  70581      583.8      698.2      114.4
    g_slice[5].u_slice         7903      596.1      676.1       80.0  pin 390.1  insertion 286.0
    clock_insertion FAIL insertion_ps 698.2 (limit 595) skew_ps 114.4 (limit 100) slice_insertion_ps 286.0 (limit 350) slice_skew_ps 80.0 (limit 80)

2. Trace
========

The new diagnostic ``make check-clock-trace`` (flow/check/clock_trace.tcl and
clock_trace.py, commit 25358cc) writes every core clock sink's arrival in the
flat sign-off timing at SS and prints the chain of clock cells above the
earliest and latest sinks. It was run on make-signoff-6's sign-off outputs
(run clock-trace-6). The check counts the 112 memory clock pins twice in its
sink total (70,581); the trace counts each sink once (70,469).

2.1 The top
-----------

Eight top registers were the block's latest sinks, 690.8 to 698.2 ps, while
every other top register came at 605.0 to 649.5 ps::

    698.2 u_ahb_regs.cfg_release_span[4]$_SDFFE_PP0P_/CLK
          split_314656 BUFx4 fo1 649>692 | 4_12_0_registers2_net_regs BUFx12 fo8 602>638 | ...

They are six configuration bits of ``u_ahb_regs`` and two bits of
``u_release_min.column_seq``, all on the column-2 register tree. In
make-signoff-6's clock-tree database (5_cts.odb) they sat at x = 382 to 393 um
and hung on two level-4 buffers of that tree at x = 465 to 466 um, 80 to 86 um
away (a ninth, ``u_flush_merge.release_spine[2]``, 62 um away). After routing
their pins had 56.9 to 106.7 ps of clock slew at SS, so touch-up rounds 2 and
3 split each behind a BUFx4 (FLW 930), which clocked them about 43 ps after
their tree.

The tree builder's own log gives the cause. In make-signoff-4 the column-2
register tree had 271 registers, and the builder clustered them into 30 leaf
buffers (CTS-0206, CTS-0019). In make-signoff-6's placement column 1 took more
of the top's registers (1,567 against 1,432) and column 2 kept 130; at that
count the builder did not cluster and hung the registers straight on the
H-tree's level-4 buffers over a region 127 um wide. e0f1b73 was built again to
the top's clock tree (run ms4-cts: same placements as make-signoff-4, since the
flow repeats at a fixed thread count): no register there is over 35 um from its
buffer. The delay buffers were alike in both builds (145 and 157) and the
targets (535 and 547 ps) differ by the slice view's tree delay.

2.2 The slice
-------------

In every slice the earliest sinks were the memories of bank 4 (root, centre,
trunk, branch, memory buffer; 205 to 206 ps after the slice pin) and the latest
were the registers below ``u_coverage/u_s3_gate.u_icg_1``, 286 ps after it::

    676.1 g_slice[5].u_slice/u_coverage/g_sum[2].offset_x_part[9]$_DFF_P_/CLK
          leaf_118 BUFx8 fo15 629>675 | u_s3_gate.u_icg_1 ICGx4 fo8 570>618 | branch_2 BUFx12f fo6 530>568 | trunk_0 BUFx16f fo8 474>514 | ...

That clone of the S3 stage gate held 58 registers within the 50 um limit of a
gate's part, which the 24 um limit of a leaf split into eight leaves of 1 to
15 registers. An ICGx4 takes 23 to 25 ps into one leaf and 42 to 48 ps into
eight (slice 5, sign-off timing), and the leaf below it another 45 ps. The
same gate was the latest in make-signoff-4's placement, with seven leaves: the
slice's tree script alone, run on ms4-cts's placement, estimates 225.7 to
283.2 ps (57.5 ps) with ``u_s3_gate.u_icg_1`` at seven leaves, and on
make-signoff-6's placement 223.9 to 289.4 ps (65.5 ps) with eight. The cause is
the same at both levels: a clock cell's load was left unbounded where its sinks
lie sparse or spread, and a placement that spreads them more makes the spread.

3. Mends (commit 362aefc)
=========================

- Slice (flow/slice/5_cts.tcl): a clock gate or group buffer drives at most two
  leaves; leaves beyond two go to clones of the gate or buffer, each at the
  centre of its leaves (FLW 776).
- Top (flow/binner/5_cts.tcl): after the tree builder, a register over 40 um
  from its buffer moves to the nearest buffer of the same tree and depth that
  is at most half as far (FLW 880, FLW 881).

Both were judged at the clock tree on make-signoff-6's placements (run
slice-tree-1, the slice's tree script without its repair; and the top's clock
tree stage on make-signoff-6's placement with its early views):

===========================================  ==================  =================
Variant (slice, estimated arrivals at SS)    Arrivals            Spread
===========================================  ==================  =================
Before                                       223.9 to 289.4 ps   65.5 ps
Gates at most 3 leaves                       220.0 to 283.4 ps   63.4 ps
Gates and group buffers at most 3 leaves     220.7 to 274.1 ps   53.4 ps
Gates at most 2 leaves                       221.1 to 267.9 ps   46.8 ps
Gates and group buffers at most 2 leaves     222.2 to 265.5 ps   43.2 ps
===========================================  ==================  =================

The last row is the mend. At the top, the nine far registers moved to buffers
1.3 to 24.0 um away, and the register trees came out at 543 to 587 ps against
547 ps as before.

4. The build
============

make-signoff-7 was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit 362aefc, with an empty build folder, on the machine of make-signoff-6
(15 cores, 47 GB), with nothing else running beside the top's sign-off. Later
commits change comments, documents, run records, the diagnostic and the
top sign-off's default job count only.

Started at 05:39 UTC. Times are whole minutes.

==================  =========  =====  ===============================================
Step                Result     Min.   Verdict or result line
==================  =========  =====  ===============================================
slice-early-views   passed     8      slice to global route, early views
slice-gds           passed     45     slice routed, repaired, GDS (beside binner-plan)
slice-views         passed     2      the slice's own LEF and Liberty
binner-plan         passed     37     the top to its first detailed route
signoff-slice       passed     25     SIGNOFF PASS binner_slice: 28 passed
binner-gds          passed     85     repair, three touch-up rounds, GDS
signoff-top, first  killed     10     by the kernel for memory (section 7)
signoff-top         passed     61     SIGNOFF OPEN binner: 28 passed; open: mutants
                                      (run again at 6 jobs)
project checks      1 failed   3      clock_insertion FAIL on insertion only; flat
                                      timing, cell list, area, scan and reset PASS
==================  =========  =====  ===============================================

The slice's repair took 18 minutes longer than in make-signoff-6: its first
detailed route of the repair met a pin without an access point (DRT-1231),
which the flow's retry routed again, and left 407 markers that the clean-up
stage routed to none.

5. The slice
============

The slice's placement is make-signoff-6's (the same inputs up to the clock
tree). Its clock tree has 164 clones of gates and group buffers more, 8 trunks
and 64 branches in place of 4 and 32, and the same 652 leaves.

===========================  ==================  ==================
Stage (the flow's own        make-signoff-7      make-signoff-6
extraction or estimate)
===========================  ==================  ==================
Clock tree, arrivals         222.2 to 265.5 ps   223.9 to 289.4 ps
Clock tree, setup / hold     -8.2 / +7.6 ps      -0.7 / +8.1 ps
Hold buffers at the tree     1,493               1,349
Global route, setup          -34.1 ps            -3.9 ps
Detailed route, setup        -16.6 ps            +9.7 ps
Repair, arrivals             209.7 to 276.2 ps   216.4 to 296.4 ps
Repair, setup / hold         +7.4 / +6.5 ps      +10.1 / +6.7 ps
===========================  ==================  ==================

The worst setup paths after routing were input ports into their port
registers, ``bc_data[12]`` to ``u_slice_in/word[12]`` at -16.6 ps, behind four
hold buffers that the clock-tree stage had put there. The port budgets count
from a register at the mean clock arrival; in the new tree that register sits
behind a trunk whose wire from the centre is longer, so it is 40 ps later than
the port register at SS but 24 ps earlier at FF, and the port path must hold
at FF and set up at SS across that difference. The repair stage met setup by
149 threshold-voltage swaps and 9 upsizes (+10.2 ps on its estimate).

The slice's sign-off::

    SIGNOFF PASS binner_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =====================  =====================
Figure                      make-signoff-7         make-signoff-6
==========================  =====================  =====================
Setup at SS                 +3.1 ps                +9.8 ps
                            (bc_data[89] to its
                            port register)
Hold at FF                  +9.4 ps                +4.7 ps
Setup in shift at SS        +8,163 ps              +8,224 ps
Clock skew (registers)      55.8 ps                70.2 ps
Mean clock arrival at SS    233.8 ps               231.9 ps
Port skew at SS             34.5 ps                42.2 ps
Clock slew at TT            31.8 ps                31.2 ps
Cell area                   6,372.0 um2            6,294.5 um2
Placed cells                41,741                 41,274
Utilization, routed         54.44%                 54.14%
Power                       75.77 mW               75.28 mW
Mutants                     26 of 30, 19 of 20     26 of 30, 19 of 20
==========================  =====================  =====================

6. The top
==========

The top was planned on the slice's early views, whose clock tree delay moved
the top's target from 547 to 535 ps. Its placement therefore differs from
make-signoff-6's, and the tree builder again hung nine registers of the
column-2 tree 60 to 88 um from their buffers; the new step moved each to a
buffer of the same tree and depth 2.5 to 25.9 um away (FLW 880). No touch-up
round split a clock pin (FLW 931: 0 in rounds 2 and 3, against 7 and 1 in
make-signoff-6).

========================  ===================================  =====================
Stage                     make-signoff-7                       Setup SS / hold FF
========================  ===================================  =====================
Clock tree                9 registers moved nearer; 38         +1.7 / +7.9 ps
                          register trees at 524 to 577 ps
                          against 535 ps, 140 delay buffers
Global route              no overflow; slice pins 307.7 to     -40.8 / -4.0 ps
                          311.9 ps
First detailed route      on the early views                   +18.4 / -35.6 ps
Repair (8_eco.tcl)        627 hold buffers, 1,016 new or       +13.8 / +2.5 ps
                          resized cells; 0 markers
Touch-up, round 1         466 hold buffers; 56 markers,        -6.4 / +8.1 ps
                          routed again to 0
Touch-up, round 2         no clock pin split, 12 buffers       -17.4 / +9.7 ps
                          upsized, 5 hold buffers; 0 markers
Touch-up, round 3         1 buffer upsized, 3 hold buffers;    +30.3 / +10.0 ps
                          0 markers
========================  ===================================  =====================

7. The top's sign-off
=====================

The top's sign-off at 10 jobs (``SIGNOFF_TOP_JOBS``), with nothing else
running, was killed by the kernel 517 s in, after the sdc group: one of its
Python processes held 12.4 GB and the machine's free memory had fallen to
7 GB. It was run again on the same databases at 6 jobs (``make signoff-top
SIGNOFF_RECORD=--record SIGNOFF_TOP_JOBS=6``), which left at least 12.4 GB
free and took 61 minutes; the project checks were then run again on its
outputs. The Makefile's default ``SIGNOFF_TOP_JOBS`` is now 6.

::

    SIGNOFF OPEN binner (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

===================  ==========================================  ===================
Figure               make-signoff-7                              make-signoff-6
===================  ==========================================  ===================
Setup at SS          +44.6 ps (flush_ready to beat_pulse);       +47.1 ps; +880.4 ps
                     +881.1 ps in shift
Hold at FF           +10.0 ps in both modes                      +10.0 ps
Routing              PASS, 6 of 6: no marker, short or open      PASS
DRC                  PASS, 3 of 3                                PASS
IR drop              1.85% (11.7 mV)                             1.84% (11.6 mV)
Clock slew at TT     39.7 ps                                     36.3 ps
Port skew at SS      33.2 ps                                     --
Power                616.2 mW                                    612.3 mW
Mutants              OPEN on its pending row: 25 of 30 (83.3%),  the same
                     control 16 of 20; survivors 7, 9, 12, 28,
                     29 and control 92, 106, 107, 108
Coverage             99.5% of lines, 99.6% of branches           the same
===================  ==========================================  ===================

With ``--record`` both sign-off runs rewrote their rows of
``runs/signoff.csv``.

8. Project checks
=================

The clock check on the sign-off outputs::

    core_clk                  70581      590.2      670.7       80.5
    g_slice[1].u_slice         7903      604.2      670.7       66.6  pin 404.8  insertion 265.9
    clock_insertion FAIL insertion_ps 670.7 (limit 595) skew_ps 80.5 (limit 100) slice_insertion_ps 265.9 (limit 350) slice_skew_ps 66.6 (limit 80)

==========================================  ==============  ==============  ==============
Figure                                      make-signoff-4  make-signoff-6  make-signoff-7
==========================================  ==============  ==============  ==============
Skew over all sinks (limit 100 ps)          86.7 ps         114.4 ps        80.5 ps
Insertion from the core port (limit 595)    674.9 ps        698.2 ps        670.7 ps
Skew inside a slice (budget 60, limit 80)   67.1 ps         80.0 ps         66.6 ps
Insertion inside a slice (limit 350)        --              286.0 ps        265.9 ps
Slice clock pins                            389.3 to        378.8 to        391.3 to
                                            408.3 ps        390.1 ps        404.8 ps
==========================================  ==============  ==============  ==============

The skew passes and both other figures are back under make-signoff-4's. The
latest sinks are slice registers (670.7 ps); no top register is later. The
insertion still fails on the trunk: the slice clock pins came 13 to 15 ps
later than in make-signoff-6 on a trunk that the script places the same way,
and 61 to 75 ps after its 330 ps budget. The slice's internal skew, 66.6 ps, is
still over the specification's 60 ps budget.

The clock trace on the same outputs (run clock-trace-7) puts the top's
registers at 597.0 to 660.3 ps (605.0 to 698.2 ps in make-signoff-6), the
latest slice registers below clones of a lane's entry gate that drive two
leaves each, and the earliest sinks at a memory of the chunk allocator.

The other checks::

    area PASS slvt_pct_binner_slice 17.6 slvt_pct_binner 4.4 (limit 35) utilization_pct 52.85 (limit 53) channel_um 10.84 (limit 12)
    cell_list PASS 6 of 6 files clean (limit 0 instances outside the list)
    flat_timing func SS PASS setup_wns_ps 12.1 setup_tns_ps 0.0 hold_wns_ps 10.5 (limit setup slack >= 0 ps)
    flat_timing shift SS PASS setup_wns_ps 881.1 setup_tns_ps 0.0 hold_wns_ps 10.5 (limit setup slack >= 0 ps)
    reset_four_state PASS checked 600 cycles after release, 0 unknown samples, prim_ready high from cycle 268 (limit 0 unknown samples)
    scan_shift binner PASS 17 of 17 chains shift their listed length with the QN inversion

(the FF lines of flat timing and the scan-port and slice scan lines pass too).

9. What failed or was not run
=============================

- Clock insertion, 670.7 ps against 595 ps (pending row clock_insertion); the
  slice's internal skew, 66.6 ps against its 60 ps budget.
- The top's mutant score, 25 of 30 against 26 (pending row binner:mutants);
  four control survivors have no test yet.
- The first sign-off of the top ran out of memory at 10 jobs (section 7).
- The slice's setup slack fell from +9.8 to +3.1 ps on its input ports
  (section 5).
- ``make views`` was not run on this build and no release was made from it;
  release 1.0 stays the hand-off. ``signoff run --release`` was not run.

The pictures of the final databases are runs/make_signoff_7_top.png and
runs/make_signoff_7_slice.png.
