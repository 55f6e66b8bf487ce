=============================================================================
Three RTL mends and two restored checks, both levels rebuilt (make-signoff-6)
=============================================================================

make-signoff-6 was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit e75479a, with an empty build folder, on a machine of the same size (15
cores, 47 GB) that ran each step about three times as fast as the one of
make-signoff-5. That commit holds the three mends of this round and the
restored checks:

- coverage: a bounding box whose first tile column is above 79 or whose first
  row is above 49 is empty. The 7-bit sums of the first local tile wrapped to
  tile 0 for first columns 125 to 127 and first row 127, so such boxes covered
  on-screen tiles. The other range and step sums of the unit (last tiles,
  window steps, origin tile, edge offsets) stay within their widths for every
  clamped range and were left as they are;
- live tracker: a second re-arm rule for the release-span walk, by cycles since
  the last walk (specification 6.3, design review R19 to R21);
- AHB registers: the status snapshot loads only outside a core reset and its
  acknowledge follows the request alone (design review R22); the qualified
  crossing in ``signoff/binner.toml`` names the five snapshot registers only;
- both SDCs: ``scan_en`` is timed in the shift mode and held at 0 in the func
  mode only;
- the slice floorplan removes cells that drive nothing and shares one tie cell
  of each kind among a macro's tied pins; CI's floorplan check holds the
  placement input to 53%.

Commits that changed only the bench, the documents and the floorplan check's
selftest (5129e6a to 6d546d2) and the pending list (05ee5cf) were pulled into
the clone before the sign-off steps; none is an input of a layout step. The
first sign-off of the top failed setup in the shift mode on a constraint fault
(section 4), so the build was stopped there. Commits de18227 and fb51f97 mended
the top's SDC in the shift mode, a branch that the flow does not read, and
commits 94859d5 and a26c615 added a bench case (section 4). The clone was
brought to a26c615, and the top's sign-off (``make signoff-top
SIGNOFF_RECORD=--record``) and the project checks were run again on the same
databases. A second attempt at that sign-off, on fb51f97, was killed by the
kernel for memory when a function run of the top's mutants was started beside
it; its groups up to IR had passed.

1. Steps
========

Started at 23:49 UTC. Times are whole minutes.

==================  =========  =====  ===============================================
Step                Result     Min.   Verdict or result line
==================  =========  =====  ===============================================
slice-early-views   passed     7      slice to global route, early views
slice-gds           passed     27     slice routed, repaired, GDS (beside binner-plan)
slice-views         passed     2      the slice's own LEF and Liberty
binner-plan         passed     29     the top to its first detailed route
signoff-slice       passed     22     SIGNOFF PASS binner_slice: 28 passed
binner-gds          passed     70     repair, three touch-up rounds, GDS
signoff-top, first  stopped    38     slack FAILED in the shift mode (section 4),
                                      stopped during drc
signoff-top         passed     43     SIGNOFF OPEN binner: 28 passed; open: mutants
project checks      1 failed   3      clock_insertion FAIL; flat timing, cell list,
                                      area, scan and reset PASS
==================  =========  =====  ===============================================

2. The slice
============

The floorplan removed 158 cells that drive nothing (``FLW-0719``), buffers and
tie cells on output ports of kept modules that no parent reads, and the tied
write-data pins of the two link memories now share one tie cell each (TIELO
cells at the placement input 202 to 14). The placement input is 52.85% of the
core against 53% (CI's floorplan check on this run's placed slice; 53.06% at
commit 280a041 before these two cuts and the cycle count).

The slice's sign-off::

    SIGNOFF PASS binner_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =====================  =====================
Figure                      make-signoff-6         make-signoff-4
==========================  =====================  =====================
Setup at SS                 +9.8 ps                +7.5 ps
Hold at FF                  +4.7 ps                +9.5 ps
Setup in shift at SS        +8,224 ps              not timed
Timed endpoints             42,109                 34,018
Synthesized cells           39,521                 39,574
Cell area                   6,294.5 um2            6,301.4 um2
Power                       75.28 mW               75.27 mW
Mutants                     26 of 30, 19 of 20     26 of 30, 19 of 20
==========================  =====================  =====================

The shift mode now times ``scan_en`` at the 10 ns shift period, which adds the
paths to every scan enable and clock-gate test enable and, with ``scan_en``
free, the functional paths at that period (8,091 more endpoints). Hold at FF is
the same in both modes (+4.7 ps).

3. The top
==========

The top's stages are listed below with the flow's own extraction after each.

========================  ===================================  =====================
Stage                     make-signoff-6                       Setup SS / hold FF
========================  ===================================  =====================
Clock tree                38 register trees at 543 to 587 ps   --
                          against 547 ps, 157 delay buffers
Global route              no overflow, after repair            +3.9 / +7.5 ps
First detailed route      on the early views                   +20.1 / -37.4 ps
Repair (8_eco.tcl)        448 hold buffers, 26 buffers, 831    +13.4 / +2.9 ps
                          new or resized cells; whole route,
                          0 markers
Touch-up, round 1         387 hold buffers, 9 buffers; 0       +13.6 / +9.4 ps
                          markers
Touch-up, round 2         5 hold buffers, 25 cells; 0 markers  +36.1 / +4.1 ps
Touch-up, round 3         3 buffers upsized, 2 hold buffers;   +36.1 / +10.0 ps
                          0 markers
========================  ===================================  =====================

The routing group was run on its own on three databases of this build before
the sign-off, each with ``signoff run signoff/binner.toml --only routing`` on a
folder whose ``final.odb`` was that database: the repaired top
(``repaired.odb``), and the top after touch-up rounds 1 and 2 (``touched.odb``,
``touched2.odb``). Each had no marker, no short and no open, and failed only on
the pending row left from make-signoff-5::

    fail pending/*: nothing fails under the pending row binner:routing: remove the row

so commit 05ee5cf removed that row before the top's sign-off. The markers that
make-signoff-4 and -5 had beside the trunk's delay nets did not appear in this
build, whose placement differs from theirs. Their cause was not found. In both
builds the clock_trunk rule also reaches the 157 delay nets, because
``insert_buffer`` copies a net's rule to the net it makes, and the touch-up's
incremental routes run beside those wide wires; this is not shown to be the
cause and was not changed.

4. The top's sign-off
=====================

The first run, on the SDC of commit e75479a, failed the slack group in the shift
mode::

    fail setup/shift/SS: -1.9567 ns (at least 0), scan_en to u_prim_in.port_data[65]$_DFF_P_/SE; 7426 of 24464 endpoints miss, by 8961 ns in all

``scan_en`` has an input budget on each clock (625 ps on ``core_clk`` and
1.25 ns on ``fabric_clk``). With ``scan_en`` free in the shift mode, its
arrival on ``fabric_clk`` reached the core flops through the 1.73 ns enable
tree and was held to the 1.25 ns bound between the two clocks. Each clock's
flops take ``scan_en`` from their own clock's budget, so commit de18227 makes
the two cross-clock combinations false paths in the shift mode. The flow reads
the func mode, so no layout step changes. The sign-off's own STA script of
shift/SS, run on the same final top with that SDC, gave worst setup +880 ps and
hold +15 ps. The first run's other groups had ended as listed below before it
was stopped.

=============  ==================================================================
Group          Result in the first run
=============  ==================================================================
routing        PASS, 6 of 6
mutants        OPEN on its pending row: 25 of 30 (83.3% against 85%), control
               15 of 20
slack          FAIL, 27 of 30: shift mode only, as above
22 groups      PASS: lock, size, structure, equiv, bench (16 of 16), rtl,
               design, coverage, gatesim, placement, crossings (11 of 11),
               power, parasitics, electrical, corners, grid, macros,
               exceptions, constrained, clocks, sdc, ir, lvs
not ended      drc, levels, goals
=============  ==================================================================

commit de18227 first made those paths false paths, which the constrained
group rejects (``no bound on the paths to g_slice[0].u_slice/scan_en ... and
7277 more``), so commit fb51f97 bounds them by one shift period (10 ns)
instead. The top's mutant run also left control survivor 100 (the re-arm
compare of ``walk_due`` stuck at 1), which makes walks follow each other back
to back while the report lags; commits 94859d5 and a26c615 add a bench case in
every slice that such a walk would send a late reference before the
specification allows, and a function run of the top on a26c615 caught it.

The final run, on commit a26c615's constraints and bench::

    SIGNOFF OPEN binner (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

===================  ============================================================
Figure               Result
===================  ============================================================
Setup at SS          +47.1 ps (func); +880.4 ps (shift)
Hold at FF           +10.0 ps in both modes
Routing              PASS, 6 of 6: no marker, short or open
DRC                  PASS, 3 of 3
IR drop              1.84% (11.6 mV)
Clock slew at TT     36.3 ps
Power                612.3 mW
Mutants              OPEN on its pending row: 25 of 30 (83.3%), control 16 of 20;
                     the same five survivors as make-signoff-4
Coverage             99.5% of lines, 99.6% of branches
===================  ============================================================

With ``--record`` both sign-off runs rewrote their rows of
``runs/signoff.csv``.

5. Project checks
=================

The project checks ran on the final sign-off's outputs::

    area PASS slvt_pct_binner_slice 17.5 slvt_pct_binner 4.1 (limit 35) utilization_pct 52.85 (limit 53) channel_um 10.84 (limit 12)
    cell_list PASS 6 of 6 files clean (limit 0 instances outside the list)
    clock_insertion FAIL insertion_ps 698.2 (limit 595) skew_ps 114.4 (limit 100) slice_insertion_ps 286.0 (limit 350) slice_skew_ps 80.0 (limit 80)
    flat_timing func SS PASS setup_wns_ps 28.2 setup_tns_ps 0.0 hold_wns_ps 5.8 (limit setup slack >= 0 ps)
    flat_timing shift SS PASS setup_wns_ps 880.4 setup_tns_ps 0.0 hold_wns_ps 5.8 (limit setup slack >= 0 ps)
    reset_four_state PASS checked 600 cycles after release, 0 unknown samples, prim_ready high from cycle 268 (limit 0 unknown samples)
    scan_shift binner PASS 17 of 17 chains shift their listed length with the QN inversion

(the FF lines of flat timing and the scan-port and slice scan lines pass too).
Clock insertion is 23.3 ps worse than make-signoff-4 and the skew of 114.4 ps
is now over its 100 ps limit. The slice pins come at 378.8 to 390.1 ps, the
slices' latest registers at 676.1 ps, and the latest sinks are top registers
at 698.2 ps; the cause of the wider spread was not traced.

6. What failed or was not run
=============================

- Clock insertion (698.2 ps against 595 ps) and now the overall skew (114.4 ps
  against 100 ps) fail the project's clock check; the pending row
  clock_insertion carries both.
- The top's mutant score stays at 25 of 30 against 26; four control survivors
  (92, 106, 107, 108) have no test yet. Both are in the pending row
  binner:mutants.
- The walk bound fails while other slices keep the east port busy (design
  review R20); no bench run covers that case, and the design was not changed.
- The slice's sign-off in the build ran with the bench of commit 84ab87b,
  before the full-buffer and walk-spacing cases. It was run again on the same
  slice with the bench and documents of commit 1ed2190 (``make signoff-slice
  SIGNOFF_RECORD=--record``, 16 minutes): SIGNOFF PASS, 28 groups, with the
  same figures to the last digit, mutants 26 of 30 and 19 of 20, and
  ``runs/signoff.csv`` unchanged.
- The cause of make-signoff-4 and -5's routing markers beside the trunk's
  delay nets was not found; they did not appear in this build.
- ``make views`` and ``signoff run --release`` were not run.
