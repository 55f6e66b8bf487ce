================================================================
Slice utilization cut built and signed off (make-signoff-4)
================================================================

make-signoff-4 was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit e0f1b73, with an empty build folder. That commit applies the three cuts of
trial slice-util-2 (runs/slice_util_1.rst, section 3): the slice registers only
the valid flags and epochs of sent references, one tie cell drives each register
file's write mask, and constants are folded across kept module boundaries. The
function checks of both levels ran beside the slice's build at the lowest
priority on three threads, on the same commit.

1. Steps
========

Started at 01:41 UTC, ended at 05:00 UTC. The steps are listed below with their
results.

==================  =======  =====  ===============================================
Step                Result   Min.   Verdict or result line
==================  =======  =====  ===============================================
slice-early-views   passed   9      slice to global route, early views
slice-gds           passed   36     slice routed, repaired, GDS (beside binner-plan)
slice-views         passed   2      the slice's own LEF and Liberty
binner-plan         passed   47     the top to its first detailed route
signoff-slice       passed   24     SIGNOFF PASS binner_slice: 28 passed
binner-gds          passed   79     same_abstract PASS; repair, three touch-up
                                    rounds, GDS
signoff-top         FAILED   50     SIGNOFF FAIL binner: 27 passed; failed:
                                    routing; open: mutants
check-flat          passed   4      func SS setup +18.2 ps; func FF hold +5.3 ps;
                                    shift passes at SS and FF
check-clock         FAILED   4      insertion 674.9 ps (595); skew 86.7 ps passes
check-cells-all     passed   1      6 of 6 files clean
check-area          passed   1      utilization 52.89% (53); SLVT 17.5% and
                                    4.2%, channels 10.84 um pass
check-scan          passed   4      both levels' chains shift; scan ports pass
check-reset         passed   1      no unknown sample in 600 cycles
==================  =======  =====  ===============================================

2. The slice
============

The placement input came to 6,056 um2 of cells and 7,444 um2 of memories over
the 25,524 um2 core, 52.89% against 53%, the figure of the trial. Routed, the
slice holds 6,301 um2 of cells (54.16% with taps, 1.27 points over the
placement input). Its figures are compared below with those of make-signoff-3.

=========================  ================  ================
Figure                     make-signoff-3    make-signoff-4
=========================  ================  ================
Utilization, placement     53.18%            52.89%
Synthesized cells          39,918            39,574
Placed cells               42,476            41,597
Cell area, routed          6,390.0 um2       6,301.4 um2
Setup at SS (sign-off)     +7.9 ps           +7.5 ps
Hold at FF (sign-off)      +7.6 ps           +9.5 ps
Clock slew at TT           29.7 ps           34.6 ps
Static IR drop             0.32%             0.32%
Power (workload, SS)       75.35 mW          75.27 mW
Mutants, all / control     26/30, 19/20      26/30, 19/20
=========================  ================  ================

The worst setup path is now the input port bc_data[246] into the slice's input
register (+7.5 ps), and the flow's own extraction after the repair read +11.3 ps
setup and +9.5 ps hold. The sign-off run wrote its figures to
``runs/signoff.csv``.

The new RTL gives the mutant check a new draw. The slice catches 26 of 30 and 19
of 20, the top 25 of 30 and 16 of 20, with survivor 12 (bit 20 of a link SRAM's
read data, which the allocator writes as 0 and never reads) in place of the
earlier draw's 11, of the same kind.

3. The top
==========

The top's stages are listed below with the flow's own extraction after each.

========================  ===================================================  =====================
Stage                     Result                                               Setup SS / hold FF
========================  ===================================================  =====================
Clock tree                slice registers at 535 ps; 38 register trees at      --
                          525 to 583 ps, 145 delay buffers
Global route              no overflow; slice pins 307.7 to 310.8 ps            +36.7 / +7.7 ps
First detailed route      end iteration 1, 2,422 markers                       +24.6 / -7.2 ps
Repair (8_eco.tcl)        104 SE nets behind 346 buffers; 470 hold buffers;    -9.3 / -2.1 ps
                          whole route, 0 markers
Touch-up, round 1         483 hold buffers; 0 markers                          -9.4 / +9.9 ps
Touch-up, round 2         no clock pin split; 12 buffers upsized; 2 hold       +30.7 / +10.0 ps
                          buffers; 0 markers
Touch-up, round 3         1 buffer upsized; 0 markers                          +30.7 / +10.0 ps
========================  ===================================================  =====================

The top's sign-off::

    SIGNOFF FAIL binner (not signed off): 27 passed; failed: routing; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The groups are listed below.

=============  ==================================================================
Group          Result
=============  ==================================================================
slack          PASS: setup +27.2 ps at SS (flush_ready to retire_spine[28]), hold
               +10.0 ps at FF (+17.3 ps at TT, +17.5 ps at SS), both modes
electrical     PASS: worst slew 315.7 ps at SS (limit 320), worst capacitance
               19.95 fF at FF (limit 23.04)
clocks         PASS: clock slew 21.6 ps at TT (limit 60), port skew 36.8 ps at
               FF (limit 62.5)
ir             PASS: 1.77% on VDD, 1.84% (11.6 mV) on VSS (limit 1.9%)
drc            PASS: 0 markers in the judged rules, on 518 of the 2,590 windows
               that the tool samples
routing        FAIL: 6 Metal Spacing markers on M6, each between a wire of the
               clock trunk's rule and another net, in one place near the trunk's
               centre (x 286 to 289 um, y 170.8 to 175.9 um)
mutants        OPEN on its pending row: 25 of 30 (control 16 of 20 passes)
record         N/A: 18 figures written to ``runs/signoff.csv``
26 groups      PASS, among them lock, equiv, rtl, gatesim, bench (16 of 16),
               coverage, crossings (9 of 9), lvs, levels, goals
=============  ==================================================================

Figures of the run: power 612.25 mW on the workload at SS, clock latency
595.0 ps at SS, 30,619 placed cells, cell area 4,933.0 um2, wire 543,336 um.
The lowest free memory on the machine was 13.5 GB of 47.

4. Routing markers beside the clock trunk
=========================================

The routing group's lines::

    fail rules/Metal_Spacing/M6: 6 in build/signoff_top/routing/violations.txt: _06715_ and clknet_delay_4111936 at 288.576 171.680 um, _12583_ and clknet_delay_11112006 at 286.321 171.360 um, _12583_ and clknet_delay_11112006 at 288.168 171.232 um and 3 more
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The trunk and its delay nets run on M6 and M7 under the rule ``clock_trunk``
(flow/binner/5_cts.tcl): three times the width (96 nm) and twice the spacing
(64 nm). The layer's spacing table asks 72 nm beside any wire wider than 32 nm.
Each of the six markers is a signal wire 128 nm from a trunk wire's centre, so
64 nm from its edge. The flow's router holds the rule's own 64 nm beside the
rule's wires and reported no marker, while sign-off reads the trunk's wires as
plain rectangles and holds them to the table. make-signoff-3 routed the same
trunk without such a case, so the markers come from where this build's signal
wires happened to fall.

Two trials on the routed database, not in the flow, tested a fix (section 5).

5. Trials ndr-spacing-1 and -2
==============================

ndr-spacing-1 set the rule's spacing on M6 and M7 to the table's 72 nm on
make-signoff-4's final database, took the wires off the four signal nets of the
markers and routed in detail again (10 minutes at eight threads, 0 markers).
``signoff run --only routing`` on it found two of the six left, both where a
signal wire meets a trunk wire at the trunk segment's end::

    fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: _06715_ and clknet_delay_4111936 at 288.576 171.680 um, clkbuf_trunk_centre_repeater1_net and net14759 at 287.448 175.840 um

The router put both nets back on the same tracks. ndr-spacing-2 took the wires
off the two trunk nets of those markers instead, on ndr-spacing-1's database,
with the rule's spacing still at 72 nm, and routed again (11 minutes, 0
markers). The routing group then passed on it::

    PASS  routing      6 of 6 items passed, 332 s

With the rule's spacing at the table's value, the router keeps 72 nm on both
sides: from the rule's wires when it routes a signal net, and from the signal
wires when it routes a trunk net. Neither trial is in the flow, and no other
group judged their databases.

6. Trial top-spacing-1: every trunk net routed again
====================================================

A draft stage after the touch-up's third round, not committed, did the same for
the whole trunk on make-signoff-4's final database, as an ECO that needs no list
of nets: the rule's spacing on M6 and M7 raised to the table's 72 nm, the wires
of all 158 nets of the rule taken off, a detailed route (621 markers after the
first iteration, 0 after the sixth), fill and extraction. The flow's extraction
of the result is compared below with that of the database it started from.

==========================  ================  ================
Figure (flow's extraction)  make-signoff-4    top-spacing-1
==========================  ================  ================
Router markers              0                 0
Setup at SS                 +30.7 ps          -4.6 ps
Hold at FF                  +10.0 ps          -22.1 ps
Hold TNS at FF              0.0 ns            -0.954 ns
==========================  ================  ================

The trunk's new routes move the clock arrivals that the touch-up's rounds had
balanced the data paths against, so a spacing fix after the touch-up costs the
timing that the rounds closed. The databases were not judged by sign-off. The
fix belongs where the rule is made: commit c4bbe17 (flow/binner/5_cts.tcl)
gives the rule the larger of twice the minimum spacing and the table's value
from the start, so that every later route keeps 72 nm beside the trunk. It was
judged at global route only (section 7).

7. The rule's spacing at the clock tree (top-grt-7)
===================================================

Commit c4bbe17 took the top of make-signoff-4 from its placement through the
clock tree and global route again, in a clone with that run's slice views. The
clock tree came out as before (38 register trees at 525 to 583 ps, 145 delay
buffers), and the global route is compared below.

==========================  ================  ================
Figure (global route)       make-signoff-4    top-grt-7
==========================  ================  ================
Overflow                    0                 0
M6 usage                    14.34%            15.02%
Slice clock pins            307.7 to 310.8    305.7 to 308.2
Setup at SS after repair    +36.7 ps          +11.7 ps
Hold at FF after repair     +7.7 ps           +6.7 ps
==========================  ================  ================

The worst setup path in both is the flush_ready input port into
retire_spine[28], the sign-off's worst path too (+27.2 ps in make-signoff-4).
The top was not routed in detail on this commit, so whether the markers are
gone is still open, and so is the 25 ps that the port path lost.

8. What failed or was not run
=============================

- The top's routing group, 6 markers (section 4; signoff/pending). The fix of
  commit c4bbe17 was judged at global route only (section 7).
- Clock insertion, 674.9 ps from the core port against 595 ps: the slice clock
  pins come at 389.3 to 408.3 ps routed against 307.7 to 310.8 ps on global
  routes. The best figure stays 673.2 ps (make-signoff-3).
- The top's mutant score, 25 of 30 against 26 (signoff/pending).
- ``make views`` was not run on this build, and no release was made from it:
  release 1.0 (make-signoff-3) stays the hand-off.
- ``signoff run --release`` was not run.

The pictures of the final databases are runs/make_signoff_4_top.png and
runs/make_signoff_4_slice.png.
