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

![Routed slice, run slice-route-2](runs/slice_route_2.png)

![Routed top, run top-route-3](runs/top_route_3.png)

## Status

The design is **not signed off**. RTL freeze is declared at commit e350278.
After it, an RTL change needs a reason from a report, a review or a failing
test, and coverage runs in CI (lines 99.2% and branches 99.4% of the RTL in the
top's configuration). The specification, the reference and protocol models,
the testbench and the flows of both levels are in.

Both levels have now been taken through detailed routing from an empty build
folder. The top (run top-route-3, commit f066a51) was placed and routed on
interim slice views, written from the slice's clock-tree database, and ended
with 3 router violations at its clock port, -108.6 ps setup on the scan-out
ports and -21.8 ps hold in the release minimum on its own extraction. The
slice (run slice-route-2) is described below with its sign-off state. No
`signoff run` has been run whole at either level yet, so every check stands
open in `signoff/pending`, with the project's own checks under keys without
a colon.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run and commit that produced it (runs/runs.rst
lists them). Slack is at the SS corner (0.63 V, 100 C) with 5% derates. Figures
from a run on interim slice views are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 1.25 ns | -53.3 ps at global route (live tracker paths), TNS -3.93 ns; hold -9.7 ps at FF | slice-route-1, f48805e |
| Core clock, top | 1.25 ns | -100.9 ps at global route, interim slice views (estimate) | top-route-2, e350278 |
| Fabric clock | 2.5 ns | +378.8 ps after the top's clock tree (estimate) | top-cts-1, aee3ef1 |
| Slice cells | 26,000 planned, 52,000 ceiling | 39,710 synthesized (LANES = 2) | slice-route-1, f48805e |
| Top cells | 12,000 planned, 24,000 ceiling | 24,162 synthesized, slices as black boxes (over the ceiling by 162) | top-route-2, e350278 |
| SRAMs | 112 | 14 per slice, 112 in all | RTL |
| Slice utilization | 53% | 53.0% placed, 56% after the clock tree and hold repair (open) | slice-route-1, f48805e |
| SLVT share per level | at most 35% | slice 15.4%, top 3.4% of placed cells | check-area on slice-cts-2 and top-place-1 databases |
| `prim_rate_pct` | at least 95 | 100 | bench run workload, e350278 |
| `append_rate_pct` | at least 95 | 100 | bench run append_burst, e350278 |
| `flush_rate_pct` | at least 95 | 99.5 | bench run frame_drain, e350278 |
| `flush_latency_cycles` | at most 17 | 9 | bench run cap_latency, e350278 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 15 of 20 | function check, e350278 |
| Coverage | 90% of lines and branches | 99.2% of lines, 99.4% of branches | function check, e350278 |
| Clock insertion | 595 ps from the core port, 350 ps in a slice | slice registers 256 to 321 ps and memories 247 to 310 ps at placement; 285 to 365 ps on global-route estimates (open); top registers 585 to 628 ps and slice registers up to 649 ps from the core port (estimate, open) | slice-route-1, f48805e; top-cts-1, aee3ef1 |
| Clock skew | 100 ps overall, 80 ps in a slice | slice 65 ps at placement, about 80 ps on global-route estimates (open); top register trees within 47 ps (estimate) | slice-route-1, f48805e; top-route-2, e350278 |
| Static IR drop | 2.5% (0.6% slice, 1.9% top) | not measured yet | open |
| Channels between slices | at most 12 um | 10.8 um | check-area on top-place-1 |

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
| `make slice-cts`, `slice-route`, `slice-gds`, `slice-views` | the slice's clock tree, routing, GDS, LEF and Liberty |
| `make binner-place`, `binner-cts`, `binner-grt`, `binner-route`, `binner-gds` | the top's floorplan to GDS, on the slice views named by `SLICE_VIEWS` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then the project's checks (hours, outside CI) |
| `make checks`, `check-selftest` | the project's own checks (flat timing, clock insertion and skew, cell list, area, scan shift, four-state reset), and each shown failing on a bad input |
| `make views` | the hand-off views of both levels in `build/handoff` |
| `make binner-synth` | top synthesis with the slices as black boxes |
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
