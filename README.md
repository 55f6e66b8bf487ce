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

![Placed slice, run slice-place-3](runs/slice_place_3.png)

## Status

The design is **not signed off**. The RTL of both levels, the specification,
the reference and protocol models, the testbench and the slice flow through
placement are in, and the slice meets setup at placement. The slice's clock
tree and global route have run once (slice-cts-1) and miss insertion, skew and
setup; its detailed routing, GDS and views, and the whole top-level physical
design, are not built yet. Every layout, timing and power check of `signoff`
therefore stands open in `signoff/pending`.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run and commit that produced it. Slack figures
are at the SS corner (0.63 V, 100 C) with 5% derates and ideal clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.25 ns | slice placed, worst setup slack +8.3 ps, TNS 0 | slice-place-3, e34271d |
| Fabric clock | 2.5 ns | not placed yet | open |
| Slice cells | 26,000 planned, 52,000 ceiling | 39,518 synthesized (LANES = 2; 56,678 at LANES = 4) | slice-place-3, e34271d |
| Top cells | 12,000 planned, 24,000 ceiling | 23,771 synthesized, slices as black boxes | top synthesis, e34271d |
| SRAMs | 112 | 14 per slice, 112 in all | RTL |
| Slice utilization | 53% | 53.0% placed | slice-place-3, e34271d |
| SLVT share per level | at most 35% | slice 24.2%, top 7.0% of synthesized cells | slice-place-3 and top synthesis, e34271d |
| `prim_rate_pct` | at least 95 | 100 | bench run workload, e34271d |
| `append_rate_pct` | at least 95 | 100 | bench run append_burst, e34271d |
| `flush_rate_pct` | at least 95 | 99.5 | bench run frame_drain, e34271d |
| `flush_latency_cycles` | at most 17 | 9 | bench run cap_latency, e34271d |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 15 of 20 | function check, 07a198e |
| Clock insertion | 595 ps from the core port, 350 ps in a slice | slice 300 to 400 ps at SS, about 2,300 pins over 350 ps (open) | slice-cts-1, 3a9ae7d |
| Clock skew | 100 ps overall, 80 ps in a slice | slice about 100 ps (open) | slice-cts-1, 3a9ae7d |
| Static IR drop | 2.5% (0.6% slice, 1.9% top) | no routed grid yet | open |
| Channels between slices | at most 12 um | top not floorplanned yet | open |

## Running

The project's test command is `make ci`, which `.ci/run` calls on a clean
checkout. It runs the model's unit tests, the cell-list self-test, the
function checks of `signoff` (lock, design, bench and mutants), the slice
flow from synthesis through placement with its floorplan check, the top's
synthesis, the cell-list report on both levels, and `signoff run --early` on
the placed slice and on the top's netlist. It ends with a line counting the
steps that passed and failed.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs, about 30 minutes with the mutants beside the slice flow |
| `make test` | model tests, cell-list self-test and the function checks |
| `make slice-place` | slice synthesis, floorplan, grid, scan, placement and picture |
| `make slice-cts`, `slice-route`, `slice-gds`, `slice-views` | the slice's clock tree, routing, GDS, LEF and Liberty (first pass, not yet clean) |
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
| `doc/` | specification, interface, design review and protocol models |
| `flow/` | cell list, constraints, synthesis and the slice's Tcl stages |
| `signoff/` | `signoff` configurations, locked limits and the pending list |
| `tests/cases/` | test inputs written by the project |
| `runs/` | the run table, run records and layout pictures |
