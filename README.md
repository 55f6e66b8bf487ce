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

![Routed top, run top-touchup-2](runs/top_touchup_2.png)

## Status

The design is **not signed off**. The slice passes `signoff run` (runs
slice-so-6 and make-signoff-2). At the top, the latest run, top-so-6 (commit
bdceab3, on the database of top-touchup-2), passes 28 groups, among them
slack (setup +65.6 ps at SS, hold +7.7 ps at FF), electrical, clocks, drc and
lvs, and gives **SIGNOFF FAIL** only on its record: `runs/signoff.csv` holds
top-so-5's setup slack (+40.2 ps), and the run that was to record the new
figures (top-so-7) was killed by the kernel out of memory. Both the record
and the mutant score stand in `signoff/pending`. Two project checks fail: clock insertion, 673.2 ps
from the core port against 595 after four attempts (check-clock on
make-signoff-2), and the slice's utilization, 53.18% of the core against 53%.
Release 1.0 has not been made.

`make signoff` from a clean clone. Run make-signoff-2 (commit cc561b3) built
both levels from an empty build folder, signed them off and ran the project
checks in 139 minutes (runs/make_signoff_2.rst): the top is planned on early
views of the globally routed slice while the slice routes, its first detailed
route stops after the router's first iteration, since the repair routes the
whole top again, and its sign-off has the machine to itself. The slice signed
off as in slice-so-6. The top failed on setup (-43.0 ps at SS behind two hold
buffers that the touch-up's repair had taken as bare wire), on one clock pin's
slew (107.4 ps at TT against 60, a register the tree builder had hung on a
branch 100 um away) and on two repeaters' slew. Commit bdceab3 adds two more
rounds to the touch-up, each on the extraction of the round before; run by
hand on make-signoff-2's database (top-touchup-2) they gave setup +84.9 ps
and hold +7.7 ps in the flow, and top-so-6 judged the result. A clean clone's
`make signoff` of bdceab3 has not been run; it should take about three hours.

The paragraphs below describe the RTL changes after the freeze and the
earlier runs, on the flow of commit 4120049, which would have taken about
seven and a half hours from a clean clone and never ran whole.

The RTL changed after the freeze at e350278, each change with a report behind
it: the slice's port registers lost their reset and the live tracker picks the
retiring entry a cycle ahead (f7cd59b, setup), the top's scan chains run
through the slices in the RTL and two pairs of equal registers are kept apart
(a644596, equiv and rtl), `ahb_hreadyout` comes from one register, and a new
bench check catches a live-tracker mutant (b18deb7).

Slice. Run slice-route-5 built the slice from an empty build folder with the
committed stages (commit 7745fd0) in 101 minutes at 8 threads: synthesis,
floorplan, scan, placement, a clock tree built by hand, routing, and the repair
on the routed database in two sessions (7_eco.tcl, then 7_eco_clean.tcl, which
clears the incremental router's 130 markers). Every figure repeats those of
slice-route-3 and slice-route-4 (runs/slice_route_5.rst). It was signed off in
run slice-so-6 (commit d5fb402): **SIGNOFF PASS** at the slice level, in the
func and shift modes, 29 groups passed, with +7.9 ps setup at SS, +7.6 ps hold
at FF, clock slew 29.7 ps at TT, static IR drop 0.32% and no DRC marker
(runs/signoff_4.rst). The project's area check still fails by 0.18 points: the
placement input fills 53.18% of the core against 53% (54.51% routed).

Top. Run top-route-7 built the top from an empty build folder on the views of
slice-route-5 (commit d5fb402) to its routed database: global routing without
overflow, slice clock pins at 300.6 to 302.1 ps on global routes, detailed
routing in 60 minutes at 12 threads with no violation (runs/top_route_7.rst).
The repair on that routed database runs in two rounds, each followed by a
session that clears the router's markers, fills and extracts
(8_eco_clean.tcl):

- 8_eco.tcl (run top-eco-2, commit 691eb92) splits the SE pins of 107 scan
  enable nets behind 350 buffers, repairs slew and hold on the parasitics of
  the first route (31 buffers, 13 resized drivers, 498 hold buffers) and
  routes the whole top again in detail, 47 minutes at 12 threads, no marker
  (runs/top_eco_1.rst). Its sign-off (top-so-3, runs/signoff_5.rst) found
  slew over the limit on 6 pins that only the new wires had put there, and
  hold -3.3 ps at FF on 18 prim_data input-port paths.
- 9_touchup.tcl (run top-touchup-1, commit 3843336) repairs again on the
  extraction of those new wires: slew (3 resized, 11 buffers), and hold with
  every referenced minimum input delay set 15 ps earlier, since the flow's
  timer reads the reference pin's latency 14 ps later than sign-off does
  (279 hold buffers); it routes only the 583 touched nets, 17 minutes, no
  marker (runs/top_touchup_1.rst).

top-so-4 judged top-touchup-1 (runs/signoff_6.rst): 26 groups passed, among
them slack (setup +40.2 ps at SS, hold +10.0 ps at FF in both modes),
electrical (no slew miss at any corner), lvs, routing, drc on the windows it
samples, ir (1.84% against 1.9%), clocks, crossings, gatesim and rtl. It
reported SIGNOFF FAIL because slack and electrical failed on their pending
rows, which named nothing that fails and are removed, and because the
figures recorded in `runs/signoff.csv` were those of top-so-1 (cell area
outside the 2% band). Run top-so-5, with the rows removed, recorded this
database's figures there and gave SIGNOFF OPEN with only the mutant score
open (runs/signoff_6.rst). The project's flat timing check
passes in both modes on the same database (func: setup +11.1 ps at SS, hold
+10.0 ps at FF), as do the cell-list, scan and reset checks.

Clock insertion. top-route-7 found the cause of the miss: the trunk's 96 nm
wire on M6 does not fit between the M6 pads of the grid's via stacks (the
layer's spacing table asks 72 nm beside any wire over 32 nm), so the trunk
drops to M4 under every M7 supply strap and its long runs take two to three
times their estimated delay. The fourth attempt, a trial with the trunk at
the minimum width (32 nm) on the same routed database (trunk-width-1), brought
the slice clock pins from 384.6-403.2 ps to 369.7-380.4 ps, still 40 to 50 ps
over the trunk's 330 ps budget, with 63 router markers; the narrow trunk still
ran much of its length on M5 and M4, and it is not in the flow. M8 cannot carry it: its spacing table asks 1 um beside the
2 um supply straps, which have 1 um between them.

The RTL changes moved the top's mutant draw, which CI's function checks use:
its bench catches 25 of 30 against 26 (the slice's own draw passes). Of the five
survivors two are equivalent, one needs 4.2 million words and two are masked or
unreachable at the top's ports (specification, section 12.3). The miss stands
in `signoff/pending`.

Open items, each with its figure and run, stand in `signoff/pending`; the
project's own checks are listed there under keys without a colon.

## Targets and results

The table compares the specification's targets with the latest measured
figures, each with the run and commit that produced it (runs/runs.rst lists
the runs). Slack is at the SS corner (0.63 V, 100 C) with 5% derates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 1.25 ns | setup +7.9 ps at SS, hold +7.6 ps at FF (sign-off, both modes) | slice-so-6, d5fb402 |
| Core clock, top | 1.25 ns | setup +65.6 ps at SS, hold +7.7 ps at FF (sign-off, both modes) | top-so-6, bdceab3 (top-touchup-2) |
| Fabric clock | 2.5 ns | setup and hold met at every corner | top-so-6, bdceab3 |
| Slice cells | 26,000 planned, 52,000 ceiling | 39,918 synthesized, 42,476 placed (LANES = 2) | slice-so-6, d5fb402 |
| Top cells | 12,000 planned | 24,163 synthesized, slices as black boxes (sign-off's size check passed) | top-so-6, bdceab3 |
| SRAMs | 112 | 14 per slice, 112 in all | RTL |
| Slice outline | 26,221 um2 at most | 175.9 x 149.0 um = 26,221 um2 | slice-so-6, d5fb402 |
| Top outline | 253,000 um2 at most | 738.3 x 340.7 um = 251,583 um2 | top-route-5, a644596 |
| Slice utilization | 53% of the core at placement | 53.18% (placement input), 54.51% routed (open) | check-area on slice-route-3, which slice-route-5 and make-signoff-2 repeat |
| SLVT share per level | at most 35% | slice 17.1%, top 4.3% of cells | check-area on make-signoff-2 and top-touchup-2 |
| `prim_rate_pct` | at least 95 | 100 | slice-so-6, d5fb402 |
| `append_rate_pct` | at least 95 | 100 | slice-so-6, d5fb402 |
| `flush_rate_pct` | at least 95 | 98.2, the lower of two drains | slice-so-6, d5fb402 |
| `flush_latency_cycles` | at most 17 | 9 | slice-so-6, d5fb402 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | slice 26 of 30 and 19 of 20; top 25 of 30 and 16 of 20 (open, see Status) | slice-so-6, d5fb402; function checks, b18deb7; top-so-6, bdceab3 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches (slice) | slice-so-6, d5fb402 |
| Clock insertion | 595 ps from the core port (trunk 330 ps, slice 255 ps) | 673.2 ps from the core port, 283.6 ps inside the slice (open after four attempts, see Status); before: 688.5 ps (top-so-4), 686.7 ps (top-so-2) | check-clock in make-signoff-2, cc561b3, and on top-so-6, bdceab3 |
| Clock skew | 100 ps overall, 60 ps in a slice | 88.4 ps overall; 77.6 ps over the slice's registers in check-clock, 70.7 ps in the slice's sign-off (open against 60) | check-clock on top-so-6, bdceab3; slice-so-6 |
| Static IR drop | 2.5% (0.6% slice, 1.9% top) | slice 0.32%; top 1.84% (11.6 mV) | slice-so-6; top-so-6, bdceab3 |
| Channels between slices | at most 12 um | 10.84 um | check-area on top-touchup-2 |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then the project's checks (hours, outside CI): the top is planned to its first detailed route on the early views of the globally routed slice while the slice routes, and repaired, touched up and streamed on the slice's own views |
| `make slice-early-views`, `binner-plan SLICE_PLAN_VIEWS=build/binner_slice_early` | the two halves of that overlap: the globally routed slice's abstract and Liberty in `build/binner_slice_early`, and the top from its floorplan to its first detailed route on them |
| `make checks`, `check-selftest` | the project's own checks (flat timing, clock insertion and skew, cell list, area, scan shift, scan-port structure, four-state reset), and each shown failing on a bad input |
| `make views` | the hand-off views of both levels in `build/handoff`, found from each level's sign-off run, with the cell-list report on every netlist and routed database |
| `make top-views` | the top's LEF and Liberty at SS, TT and FF, one session a corner |
| `make binner-synth` | top synthesis with the slices as black boxes |
| `make binner-trunk-report TRUNK_DB=6_grt` (or `droute`), `binner-trunk-trial TRUNK_TRIAL=spacing` (or `width`) | diagnostics of the top's clock trunk: arrivals stage by stage on global or routed wires, and the trunk routed again at the layers' own spacing or at the minimum width |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make platform` | the yield-approved copy of the ASAP7 platform under `build/platform` |

`build/` holds every generated file. It may be a link to a cache folder.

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

Release 1.0 has not been made. It is to be the commit of one `make signoff`
run from a clean clone that rebuilds both levels, runs `signoff` on each and
the project's own checks, and `make views` then writes the hand-off views from
that run's databases. Until both levels sign off, the release goes on from the
best routed databases, with the misses listed in `signoff/pending`.

`make views` last ran on the databases of runs slice-so-6 and top-so-4 (28
files in `build/handoff`, the cell-list report clean on both hand-off netlists
and both routed databases; runs/signoff_6.rst). A clean clone's `make signoff`
took 139 minutes on this machine at commit cc561b3 (run make-signoff-2), and
should take about 35 minutes more at bdceab3, whose touch-up has two more
rounds. The run must have the machine to itself: beside CI's function checks
it ran out of memory (make-signoff-1).
