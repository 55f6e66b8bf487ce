======================================================================
make signoff from a clean clone in 139 minutes (make-signoff-1 and -2)
======================================================================

Both runs were ``make signoff`` in a fresh clone of commit cc561b3, whose
build folder was empty at the start: nothing of an earlier build was reused.
cc561b3 plans the top on the early views of the globally routed slice while
the slice routes, stops the top's first detailed route after the router's
first iteration (``7_route.tcl``), gives the top's sign-off 14 cores alone and
runs the project checks side by side. The clone's folder had no copy of the
locked limits within reach, so the slice's sign-off reported ``lock`` as not
applicable; ``signoff run signoff/binner_slice.toml --only lock`` in the same
clone with the limits in reach passed it (2 of 2 items), and the top's
sign-off, started after that, compared the lock and passed it.

1. make-signoff-1: stopped by the kernel
========================================

Started at 13:32 UTC while CI ran on the same machine (``.ci/run`` on a clone
of cc561b3, at the lowest priority). 15 minutes in, the kernel ran out of
memory and killed the slice's detailed route (``Out of memory: Killed process
... openroad.bin``, 8.0 GB resident); ``slice-gds`` failed with it. The run was
stopped and not counted. CI itself passed (10 passed, 0 failed, 16 minutes).
CI's function checks and a ``make signoff`` do not fit the machine together.

2. make-signoff-2
=================

Started at 13:58:13 UTC, ended at 16:17:02 UTC: 139 minutes of wall time
(user time 1,169 minutes), with the machine to itself.

==================  =======  =====  ===============================================
Step                Result   Min.   Verdict or result line
==================  =======  =====  ===============================================
slice-early-views   passed   9      slice to global route, early views
slice-gds           passed   37     slice routed, repaired, GDS (beside binner-plan)
slice-views         passed   2      the slice's own LEF and Liberty
binner-plan         passed   38     the top to its first detailed route
signoff-slice       passed   21     SIGNOFF PASS binner_slice: 28 passed
binner-gds          passed   43     same_abstract PASS; repair, touch-up, GDS
signoff-top         FAILED   46     SIGNOFF FAIL binner: 25 passed; failed:
                                    slack, clocks, electrical, record; open:
                                    mutants
check-flat          FAILED   5      func SS setup -39.8 ps; func FF hold +4.5,
                                    shift SS and FF pass
check-clock         FAILED   4      insertion 673.2 ps (595); skew 88.4 ps passes
check-cells-all     passed   1      6 of 6 files clean
check-area          FAILED   1      utilization 53.18% (53); SLVT 17.1% and
                                    4.1%, channels 10.84 um pass
check-scan          passed   5      both levels' chains shift; scan ports pass
check-reset         passed   1      no unknown sample in 600 cycles
==================  =======  =====  ===============================================

The slice repeated slice-route-5 figure for figure (34 resized cells, 84 hold
buffers, the same 130 markers cleared) and signed off as in slice-so-6:
setup +7.9 ps at SS, hold +7.6 ps at FF, 28 groups passed.

The top, stage by stage (flow's own extraction):

========================  =====  ================================================
Stage                     Min.   Result
========================  =====  ================================================
Placement                 7      --
Clock tree                11     38 register trees at 535 to 584 ps against 547
Global route              10     no overflow; slice pins 310.7 to 313.3 ps
First detailed route      15     end iteration 1, 2,348 markers (10 min); setup
                                 +41.5 ps SS, hold -3.8 ps FF
Repair (8_eco.tcl)        26     106 SE nets split (346 buffers), 31 slew
                                 buffers, 17 resized, 362 hold buffers; whole
                                 route 22.6 min at 12 threads, 0 markers
Markers and extraction    4      setup +43.4 ps, hold +1.9 ps
Touch-up (9_touchup.tcl)  9      3 slew buffers, 1 resized, 471 hold buffers;
                                 0 markers
Markers and extraction    3      setup -27.1 ps SS, hold +10.0 ps FF
========================  =====  ================================================

The first detailed route left hold at -3.8 ps at FF where top-route-7's full
route had left -29.2 ps, and the repair needed 362 hold buffers against 498.
The whole top took 91 minutes from its floorplan to GDS, against about 200
minutes before, and make signoff 139 minutes, against an estimate of seven
and a half hours for the flow of 4120049.

3. The top's sign-off (signoff-top)
===================================

::

    SIGNOFF FAIL binner (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

=============  ==================================================================
Group          Result
=============  ==================================================================
slack          setup -43.0 ps at SS in func, flush_ready to
               u_flush_merge.spare_beat[42], 148 of 17,021 endpoints, -3.434 ns
               in all; hold +10.0 ps at FF in both modes
clocks         clock slew 107.44 ps at TT against 60 at
               u_flush_merge.retire_spine[30] (1 of 7,404 pins)
electrical     slew at SS on place11319/Y 338.6 ps and place11300/Y 326.0 ps
               against 320
record         setup slack -0.043 ns against +0.040 recorded; cell area 4,947.1
               um2 against 4,913.9 passes
mutants        OPEN on its pending row: 25 of 30
25 groups      PASS, among them lock, equiv, rtl, gatesim, bench (16 of 16),
               crossings (9 of 9), ir (1.84%, 11.6 mV), lvs, routing, drc (46
               minutes at 14 cores), levels, goals
=============  ==================================================================

Figures of the run: power 612.89 mW, clock latency 589.3 ps at SS, clock
skew 45.3 ps, port skew 21.2 ps, 30,795 placed cells, wire 545,014 um, 0
router violations.

Causes, read on the flow's extraction of the same database:

- setup: the touch-up's hold repair reads the routed top's extraction, which
  knows only the nets that existed. It takes every net it makes as bare wire
  (EST-0027), so it counted about 20 ps for each of two BUFx2 it put behind
  the flush_ready port, and the second one drives 7.1 fF in 77 ps. Setup went
  from +43.4 ps to -27.1 ps in the flow (-43.0 ps in sign-off).
- clocks: the tree builder hung retire_spine[30] straight on a branch net
  (clknet_2_0__leaf_clkbuf_registers3_net_regs, driven by a BUFx12 at
  x = 657 um) 100 um from its other loads; 113.1 ps at SS in the flow. The
  flow's checks hold slew only to the Liberty limit, not to the clock's 60 ps.
- electrical: two BUFx2 placement repeaters drive slice input pins over the
  slices (place11300: 184 um, 47.0 fF of wire, to cfg_release_span[3] of
  slices 3 and 7), where no repeater fits; repair_design left them. The flow
  reads both to the tenth of a picosecond.

4. The touch-up's second and third rounds (top-touchup-2) and top-so-6
======================================================================

Commit bdceab3 gives ``9_touchup.tcl`` two more rounds, each on the
extraction of the round before (``TOUCHUP_ROUND`` 2 and 3, each followed by
``8_eco_clean.tcl``): a clock pin over 55 ps at SS gets a buffer half way to
its driver; a BUFx2 to BUFx4f still over 288 ps becomes the BUFx6f of its
threshold voltage; setup is repaired with a 30 ps margin and every buffer
kept (a hold buffer taken out would reopen hold); hold is repaired only where
setup keeps the same margin. The two rounds ran by hand, at the stage's 12
threads, on a copy of make-signoff-2's build (its final database taken as
``touched``), from the working tree that bdceab3 holds:

=========  ===========================================================  ===================
Round      Changes                                                      Flow after route
=========  ===========================================================  ===================
2          retire_spine[30]/CLK split (113.1 ps); 13 buffers upsized,    setup -2.7 ps SS,
           place11300 among them (326.0 ps); setup repair 3 VT swaps;    hold +10.0 ps FF,
           1 hold endpoint, 2 hold buffers; 44 nets routed again, 0      no slew miss
           markers
3          retire_spine[30]/CLK split again (57.2 ps); 1 buffer          setup +84.9 ps SS,
           upsized; setup repair from -25.3 ps: 47 resized (38 VT, 9     hold +7.7 ps FF,
           up), 2 load splits, 1 pin swap; 1 hold buffer; 105 nets       no slew miss
           routed again, 0 markers
=========  ===========================================================  ===================

The second round's setup repair stopped at +30 ps in its own view and the
extraction of its result read -2.7 ps: it had swapped hold15017 to SLVT, and a
resized cell's nets lose their extracted parasitics in the resizer's view
just as new nets have none (EST-0027). The third round, on the second one's
extraction, saw the path at its real delay and repaired it. The worst hold
after it, +7.7 ps at FF, is the scan input of retire_spine[30], whose clock
the two splits delayed. A first version of the second round was run before
these two and is not in the flow: the same setup and hold repairs without the
split and the upsizing, which read +45.9 ps setup after its route but left
place11300 at 326.0 ps. A try at estimating every net from placement before
reading the extraction, so that the resizer would estimate the nets it
changes, stopped at the first inserted buffer (EST-0104, inconsistent
parasitics state) and is not in the flow; its log replaced the second
round's, whose figures above were read from the session while it ran.

The rounds' wall time: about 10 and 12 minutes, each with 5 to 6 minutes of
marker clearing, fill and extraction after it; the GDS was streamed again
(22 s). A clean clone's ``make signoff`` of bdceab3 runs both rounds in its
chain, about 35 minutes more than make-signoff-2; it has not been run.

top-so-6, ``signoff run signoff/binner.toml -j 14`` on this database with the
slice's sign-off run of make-signoff-2::

    SIGNOFF FAIL binner (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

=============  ==================================================================
Group          Result
=============  ==================================================================
slack          PASS: setup +65.6 ps at SS, hold +7.7 ps at FF (+15.9 ps at TT,
               +23.7 ps at SS), both modes
electrical     PASS: no pin over the slew limit at any corner
clocks         PASS: clock slew 35.2 ps at TT (at most 60)
record         FAIL: setup slack +0.0656 ns against +0.0402 recorded from
               top-so-5, outside the band of 0.025 ns; every other figure
               within it
mutants        OPEN on its pending row: 25 of 30
28 groups      PASS, among them lock, equiv, rtl, gatesim, bench (16 of 16),
               crossings (9 of 9), ir (1.84%, 11.6 mV), lvs, routing, drc (40
               minutes at 14 cores, 518 of 2,590 windows as the tool samples
               them), levels, goals
=============  ==================================================================

Figures of the run: power 612.90 mW, clock latency 589.3 ps at SS, clock
skew 63.1 ps, port skew 41.9 ps, 30,802 placed cells, cell area 4,949.0 um2,
wire 545,048 um, 0 router violations. The run took 40 minutes.

The project's checks on this database and the slice of make-signoff-2
(``make -k check-flat check-clock check-cells-all check-area check-scan
check-reset CHECK_THREADS=4``, 10.5 minutes):

=================  ======  =====================================================
Check              Result  Figures
=================  ======  =====================================================
flat timing        PASS    func: setup +11.1 ps SS, hold +4.5 ps FF; shift:
                           setup +862.3 ps SS, hold +7.7 ps FF
clock insertion    FAIL    673.2 ps from the core port (595); skew 88.4 ps
                           (100), 283.6 ps in the slice (350), slice register
                           skew 77.6 ps (80)
cell list          PASS    6 of 6 netlists and databases clean
area               FAIL    utilization 53.18% (53); SLVT 17.1% slice, 4.3%
                           top (35); channels 10.84 um (12)
scan               PASS    4 slice and 17 top chains shift; scan ports
reset              PASS    no unknown sample in 600 cycles
=================  ======  =====================================================

top-so-7, the same run with ``--record`` (``--out build/signoff_top7``), so
that runs/signoff.csv would hold this database's figures, was killed by the
kernel's out-of-memory killer 12 minutes in, after ir had passed: the
sign-off command's own process held 15.3 GB (top-so-6 had used up to 34 GB of
the machine's 47 at the same point and lived). It was not run again for lack
of time, so runs/signoff.csv still holds top-so-5's figures and the record
group fails on this database's setup slack until a run records them.

5. What was not run
===================

``signoff run --release`` was not run on either level, since the top did not
sign off. A clean clone's ``make signoff`` of bdceab3 has not been run, nor
``make views`` on these databases, nor a sign-off run that records the
figures of top-touchup-2.
