===================================================================
Slice utilization: cause and trials (slice-util-1 and slice-util-2)
===================================================================

The project's area check holds the slice's placement input (database
3_scan: scan-swapped synthesized cells and the 14 memories over the
25,524 um2 core, without taps, fill or decap) to 53%. Every build since the
RTL changes after the freeze gives 53.18%, about 46 um2 of cells too many
(cells 6,129 um2, macros 7,443.7 um2). The trials below ran in a clone of
commit 28b71e6 at two threads, each judged at placement (SS, ideal clocks);
none was routed. The changes of section 2 were drafts and are not committed;
the combined change of section 3 is commit e0f1b73, which run make-signoff-4
built from a clean clone (runs/make_signoff_4.rst).

1. Cause
========

The placement input by unit is listed below (um2).

====================  =============
Unit                  Area
====================  =============
u_coverage            1,423.1
u_slice_in            1,419.4
u_live_tracker        1,040.6
u_flush_engine        644.7
lanes 1 and 0         606.2, 603.3
slice's own logic     348.1
link queues           21.8 each
====================  =============

The same area by cell class follows.

===============================  =======
Cell class                       Area
===============================  =======
scan flops (7,933 SDFHx1)        2,891.6
logic                            2,703.5
synthesis buffers (2,927)        244.6
inverters (3,711)                163.0
adders (MAJ)                     93.0
tie cells (484)                  21.2
clock gates                      12.3
===============================  =======

The outline was sized at commit e34271d on 6,061 um2 (the floorplan's FLW-711
figure). The freeze at e350278 gave 6,091 um2 (+24.6 in the flush engine), and
f7cd59b, which picks the live tracker's retiring entry a cycle ahead, added
18 um2 more (the tracker +41.3, the rest -25.6). The tie cells that the
floorplan fans out add 20 um2 that the sizing never counted. ABC's drive
choices are not the cause: cells above their family's smallest approved drive
add about 5 um2. The only dead logic found is 60 flops of the slice's
``beat_refs`` register that the live tracker never reads (21.9 um2 scanned).

2. Attempts
===========

The figures of each trial are listed below. WNS and TNS are placement's own
report at SS; "reg-to-reg" is the worst register-to-register slack.

===========================  ======  =====  ==============  ==========  ===========
Trial                        Util.   Cells  WNS / TNS       Reg-to-reg  Verdict
===========================  ======  =====  ==============  ==========  ===========
baseline, 28b71e6            53.18%  6,129  -18.4 / -0.018  +37.7       FAIL
1. buffers removed at entry  52.22%  5,885  -2.4 / -0.002   +94.6       see below
2. unread beat fields        53.05%  6,096  -10.1 / -0.010  +77.2       FAIL
3. flat synthesis            52.38%  5,925  +14.3 / 0       +37.9       timing cost
1 and 2 together             52.08%  5,850  +5.8 / 0        +55.4       see below
===========================  ======  =====  ==============  ==========  ===========

1. Placement's first step removes every synthesis buffer (2,927, 244.6 um2),
   so the first trial removed them in the floorplan stage, before the figure
   is taken. The placed slice is the same size (13,615 against 13,612 um2).
   The outline was sized with those buffers counted, so this trial moves the
   point of measurement rather than the slice, and it is not taken as a fix.
2. The slice registers only the valid flag and the epoch of each sent
   reference (``beat_valid``, ``beat_epoch``) instead of all 128 bits. A Yosys
   equivalence check of the slice against 28b71e6 proved all 25,954 points,
   the bench gave the same figures (100, 100, 98.2, latency 9) and the slice's
   mutants 26 of 30 and 19 of 20. It saves 33 um2, 12 um2 short of the limit.
3. Flat synthesis saves 191 um2 placed, but the lane-to-lane loop, which sets
   the routed slice's worst paths, loses about 40 ps at placement (490 register
   endpoints under 100 ps against 118). A variant that keeps the lanes
   hierarchical left every listed endpoint under 100 ps (-1.3 ps worst).

The same netlist with another scan order moved the worst register-to-register
slack by 57 ps (baseline against trial 1), so placement figures this close
are within that noise.

3. Three real cuts together (slice-util-2)
==========================================

The second trial's register cut was combined with the two savings that the
cause had shown, in a clone of commit b654c53 (whose slice is that of 28b71e6)
at four threads. The change was later applied unaltered as commit e0f1b73:

- the second trial's RTL change (33 um2);
- one tie cell for each register-file write mask: after the floorplan's tie
  repair, every mask pin of a register file joins the net of its
  ``wmask_in[0]`` and the other 63 tie cells go (11.0 um2, TIEHI cells 266 to
  14). The pins of one mask stand within 9 um of each other, and TIEHIx1 has
  no capacitance or fanout limit and no timing arc;
- constants folded across kept module boundaries (the flow's
  ``SYNTH_OPT_HIER = 1``), which reaches the link queues' tied ports and high
  data bits (29 um2 at 3_scan; the link queues 21.8 to 14.7 um2 each).

The results are listed below against the baseline.

==============================  ===========  ===========
Item                            Baseline     Combined
==============================  ===========  ===========
Utilization (placement input)   53.18% FAIL  52.89% PASS
Cells at 3_scan                 6,129 um2    6,056 um2
Placement WNS / TNS at SS       -18.4 ps     -5.8 ps / -0.008 ns
Worst register-to-register      +37.7 ps     +32.3 ps
Register endpoints under 100    118          152
==============================  ===========  ===========

The slice is 28 um2 under the limit. A Yosys equivalence check of the RTL
against the clone's HEAD proved 25,954 of 25,954 points, the bench passed
(15 of 15, the same figures), the design checks and the floorplan check
passed, and ``signoff run --early`` on the placed slice passed its checks. The
two failing endpoints at placement are output ports (``st_idle``, ``fl_valid``),
of the same shape as the baseline's worst path. Equivalence, rtl and gatesim
were also run with the placed database standing in for a routed one, as early
evidence only, and passed.

4. What follows
===============

The combined change passes at placement but was not routed, and the register
endpoints under 100 ps rose from 118 to 152, within the 57 ps of noise that
the scan order alone gave. It changes the slice after the freeze, so it needs
both levels rebuilt and signed off again (about three hours with ``make
signoff``), and the mutants and coverage run on the new RTL. That was not done
in release 1.0's session, and the release keeps the slice of 28b71e6.
