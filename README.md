# Boxtel-BIN primitive binner

Boxtel-BIN is the primitive binner of a phone GPU, placed between the setup
unit and the rasterizer. It takes one 256-bit primitive word per core cycle,
finds the 32x32-pixel tiles of a 2560x1600 target that the primitive may cover,
and appends a 32-bit reference to the bin of each tile. Bins leave on the east
port in 144-bit beats of four references when they reach their cap, when free
storage falls below a watermark, and at frame end. The block reports the oldest
sequence number it still references, and carries an AHB-Lite slave for
configuration and status.

The design has two levels on ASAP7 with the yield-approved cell list. The slice
(`binner_slice`) owns 512 of the 4,096 tiles and is hardened once and placed
eight times. The top (`binner`) holds the eight slices and a central spine with
the broadcast, flush merge, release minimum and AHB registers. The core clock
runs at 800 MHz and the fabric clock at 400 MHz, asynchronous to it.

![Routed top, run make-signoff-7](runs/make_signoff_7_top.png)

## Status

The design is **not signed off**. The latest build of main is run
make-signoff-7, one `make signoff` in a clean clone of commit 362aefc with an
empty build folder, which rebuilt both levels with the clock trees mended at
both levels: no clock gate or group buffer of the slice drives more than two
leaves, and the top moves registers that the tree builder hung far from their
buffer. The top's sign-off ran out of memory at 10 jobs and was run again on
the same databases at 6 (runs/make_signoff_7.rst). Later commits change
comments, documents, run records, a diagnostic and the top sign-off's job
count only. Release 1.0 (commit
3477e7e, run make-signoff-3) stays the hand-off.

- The slice (`binner_slice`) is signed off: **SIGNOFF PASS** in the func and shift
  modes, 28 groups, with setup +3.1 ps at SS (an input port path), hold
  +9.4 ps at FF, `scan_en` timed in the shift mode (+8.2 ns at the 10 ns shift
  period), clock slew 31.8 ps at TT, static IR drop 0.29% and no DRC marker.
- The slice's placement input is 52.85% of the core against 53%; CI's
  floorplan check holds that figure to 53%.
- The top (`binner`) gives **SIGNOFF OPEN**: 28 groups pass, among them slack
  (setup +44.6 ps at SS, hold +10.0 ps at FF, both modes, `scan_en` timed in
  shift), routing (no marker, short or open), DRC, LVS, IR drop (1.85%),
  equivalence and the gate-level bench. Only the mutant score is open, 25 of
  30 caught against 26, with the same five survivors as before.
- Clock skew passes the project's clock check: 80.5 ps against 100 ps, 66.6 ps
  inside a slice over its registers and memories (55.8 ps over its registers
  alone in the slice's sign-off). Clock insertion still fails: 670.7 ps from
  the core port against 595 ps. The routed trunk leaves M6 under the supply
  grid's via stacks, so the slice clock pins come at 391 to 405 ps against the
  trunk's 330 ps budget.
- Flat timing in both modes, the cell list, area, scan shift and scan ports,
  and the four-state reset check pass.
- The release-span walk bound of the interface holds for a walking slice alone
  at the east port; other slices that keep the port busy stretch it (design
  review R20, no design change, no bench run).

Each open item stands in `signoff/pending` with its figure, run and cause; the
project's own checks are listed there under keys without a colon. The runs that
led here are listed in runs/runs.rst, each with its record.

## Targets and results

The table compares the specification's targets with the latest measured
figures, each with the run and commit that produced it (runs/runs.rst lists
the runs). Slack is at the SS corner (0.63 V, 100 C) with 5% derates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 1.25 ns | setup +3.1 ps at SS, hold +9.4 ps at FF (sign-off, both modes) | make-signoff-7, 362aefc |
| Core clock, top | 1.25 ns | setup +44.6 ps at SS, hold +10.0 ps at FF (sign-off, both modes) | make-signoff-7, 362aefc |
| Fabric clock | 2.5 ns | setup and hold met at every corner | make-signoff-7, 362aefc |
| Slice cells | 26,000 planned, 52,000 ceiling | 39,521 synthesized, 41,741 placed (LANES = 2) | make-signoff-7, 362aefc |
| Top cells | 12,000 planned | 23,828 synthesized, slices as black boxes (sign-off's size check passed) | make-signoff-7, 362aefc |
| SRAMs | 112 | 14 per slice, 112 in all | RTL |
| Slice outline | 26,221 um2 at most | 175.9 x 149.0 um = 26,221 um2 | make-signoff-7, 362aefc |
| Top outline | 253,000 um2 at most | 738.3 x 340.7 um = 251,583 um2 | make-signoff-7, 362aefc |
| Slice utilization | 53% of the core at placement | 52.85% (placement input), 54.44% routed | check-area in make-signoff-7, 362aefc |
| SLVT share per level | at most 35% | slice 17.6%, top 4.4% of cells | check-area in make-signoff-7, 362aefc |
| `prim_rate_pct` | at least 95 | 100 | make-signoff-7, 362aefc |
| `append_rate_pct` | at least 95 | 100 | make-signoff-7, 362aefc |
| `flush_rate_pct` | at least 95 | 98.2, the lower of two drains | make-signoff-7, 362aefc |
| `flush_latency_cycles` | at most 17 | 9 | make-signoff-7, 362aefc |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | slice 26 of 30 and 19 of 20; top 25 of 30 (open) and 16 of 20 | make-signoff-7, 362aefc |
| Coverage | 90% of lines and branches | slice 99.8% of lines, 99.7% of branches; top 99.5% and 99.6% | make-signoff-7, 362aefc |
| Clock insertion | 595 ps from the core port (trunk 330 ps, slice 255 ps) | 670.7 ps from the core port (open; best so far), 265.9 ps inside the slice; slice clock pins at 391.3 to 404.8 ps | check-clock in make-signoff-7, 362aefc |
| Clock skew | 100 ps overall, 60 ps in a slice | 80.5 ps overall; 66.6 ps over the slice's registers and memories in check-clock (open against 60), 55.8 ps over its registers in the slice's sign-off | check-clock and slice sign-off in make-signoff-7, 362aefc |
| Static IR drop | 2.5% (0.6% slice, 1.9% top) | slice 0.29% (1.84 mV); top 1.85% (11.7 mV) | make-signoff-7, 362aefc |
| Channels between slices | at most 12 um | 10.84 um | check-area in make-signoff-7, 362aefc |

## Running

The project's test command is `make ci`, which `.ci/run` calls on a clean
checkout. It runs the model's unit tests, the self-tests of the cell list and
of the project's own checks, the function checks of `signoff` (lock, design,
bench, mutants and coverage), the slice
flow from synthesis through placement with its floorplan check, the top's
synthesis, the cell-list report on both levels, and `signoff run --early` on
the placed slice and on the top's netlist. It ends with a line counting the
steps that passed and failed.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs, about 30 minutes with the mutants and coverage beside the slice flow |
| `make test` | model tests, cell-list self-test and the function checks |
| `make slice-place` | slice synthesis, floorplan, grid, scan, placement and picture |
| `make slice-cts`, `slice-route`, `slice-gds`, `slice-views` | the slice's clock tree, routing with the repair stage on the routed database, GDS, LEF and Liberty |
| `make binner-place`, `binner-cts`, `binner-grt`, `binner-route`, `binner-gds` | the top's floorplan to GDS, on the slice views named by `SLICE_VIEWS` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then the project's checks (hours, outside CI): the top is planned to its first detailed route on the early views of the globally routed slice while the slice routes, and repaired, touched up and streamed on the slice's own views; with `SIGNOFF_RECORD=--record` both sign-off runs rewrite `runs/signoff.csv` with their figures, as a release run does |
| `make slice-early-views`, `binner-plan SLICE_PLAN_VIEWS=build/binner_slice_early` | the two halves of that overlap: the globally routed slice's abstract and Liberty in `build/binner_slice_early`, and the top from its floorplan to its first detailed route on them |
| `make checks`, `check-selftest` | the project's own checks (flat timing, clock insertion and skew, cell list, area, scan shift, scan-port structure, four-state reset), and each shown failing on a bad input |
| `make check-clock-trace` | a diagnostic beside the clock check, not a check: every core clock sink's arrival in the flat sign-off timing, and the chain of clock cells (master, fan-out, input and output arrival) above the latest and earliest sinks of the block, the top and each slice, in `build/check/clock` |
| `make views` | the hand-off views of both levels in `build/handoff`, found from each level's sign-off run, with the cell-list report on every netlist and routed database |
| `make top-views` | the top's LEF and Liberty at SS, TT and FF, one session a corner |
| `make binner-synth` | top synthesis with the slices as black boxes |
| `make binner-trunk-report TRUNK_DB=6_grt` (or `droute`), `binner-trunk-trial TRUNK_TRIAL=spacing` (or `width`) | diagnostics of the top's clock trunk: arrivals stage by stage on global or routed wires, and the trunk routed again at the layers' own spacing or at the minimum width |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make platform` | the yield-approved copy of the ASAP7 platform under `build/platform` |

`build/` holds every generated file. It may be a link to a cache folder.

The trunk diagnostics (`binner-trunk-report`, `binner-trunk-trial`) stay
outside the build and CI. Their recorded runs were made on the routed tops of
commit 2b10695 (trunk-width-1) and commit e0f1b73 (top-spacing-1), and they run
on the routed top of any later commit.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` counts as signed off. It also needs OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3.11 with pytest, and rumur
for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `flow/` | cell list, constraints, synthesis, the Tcl stages of both levels (`flow/slice`, `flow/binner`) and the project's own checks (`flow/check`) |
| `signoff/` | `signoff` configurations, locked limits and the pending list |
| `tests/cases/` | test inputs written by the project |
| `runs/` | the run table, run records and layout pictures |

## Release 1.0

Release 1.0 is commit 3477e7e: the design, flow and checks of commit 28b71e6,
which run make-signoff-3 built from a clean clone, with that run's figures
recorded in that commit's `runs/signoff.csv` (main's now holds those of
make-signoff-7). It is not signed off: the slice passes
`signoff run`, the top gives SIGNOFF OPEN on the mutant score (top-so-9), and
the project's clock-insertion and utilization checks fail, each listed in
`signoff/pending` with its best figure, cause and attempts. `signoff run
--release` was not run, since the top is not signed off. Main has met the
utilization target since commit e0f1b73 (make-signoff-4), but that build's top
fails its routing group, so no release was made from it. make-signoff-7's top
gives SIGNOFF OPEN on the mutant score, as release 1.0 did, and its clock check
fails on insertion only; no release was cut from it.

The release contains, for each level, the hand-off views that `make views`
writes into `build/handoff` from the databases of make-signoff-3 and the
sign-off runs that judged them: GDS with fill, LEF abstract, Liberty at SS, TT
and FF, the final netlist, SPEF for each corner, the SDC of the func and shift
modes, a clean cell-list report and a manifest of sources and checksums. The
views are rebuilt from the committed files with `make signoff` and `make
views`; none of them is committed. The integration notes (doc/integration.rst)
describe the block to the chip team with the figures of the same runs.

The release run needs the machine to itself (15 cores, 47 GB): beside CI's
function checks a build ran out of memory (make-signoff-1), and the top's
sign-off runs at 6 jobs, since at 10 it ran out of memory alone
(make-signoff-7).
