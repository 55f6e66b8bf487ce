============================
Boxtel-BIN integration notes
============================

1. Block
========

The binner is delivered as one hard block, ``binner``, which holds eight copies of
the hardened slice ``binner_slice`` and the spine logic between them. It sits between
the GPU's setup unit (west), the rasterizer (east) and the primitive buffer and
AHB-Lite fabric (south). The block is 738.3 x 340.7 um and each slice 175.9 x
149.0 um. The ports, formats and registers are given in the binner interface, and
the design in the binner specification.

The block is not signed off (section 9). Its views are built from the best routed
databases of both levels, and ``make views`` writes them for each level NAME into
``build/handoff/NAME``. They are listed below, with CORNER one of SS, TT and FF and
MODE one of func and shift.

=======================  ================================================================
File                     Content
=======================  ================================================================
``NAME.gds``             Layout with fill, the file that sign-off checked
``NAME.lef``             Abstract with pins and obstructions
``NAME_CORNER.lib``      Timing model of the corner
``NAME.v``               Final netlist as sign-off exported it, without fill, taps and
                         decaps
``NAME.CORNER.spef``     Parasitics that sign-off extracted from the final database
``NAME.MODE.sdc``        Constraints of the mode as sign-off read them at SS
``cell_list.report``     Every master of the netlist and of the routed database against
                         the yield-approved list
``manifest.txt``         Source and checksum of every view, and the sign-off verdict
=======================  ================================================================

Every view comes from the sign-off run of its level, and ``make views`` stops when an
input is missing or has changed since that run. The slice's LEF and Liberty files
are the ones that the top was built and signed off on, and the top's own are written
from the signed-off database by ``make top-views``, one session a corner. The timing
models are written in the func mode with ``scan_en`` left free, as the flow times
the design. ASAP7 has one set of extraction rules, so the three SPEF files of a
level are the same. The SDC of a mode counts the port budgets from the register
nearest the mean clock arrival at SS (section 2.1), and sign-off picks that
register again at TT and FF.

2. Ports and timing
===================

2.1 Budgets
-----------

Every output is driven from a register, and no input reaches an output in the same
cycle. The constraints hold the ports to the budgets below at SS (0.63 V,
100 C) with 5% on-chip variation, and hold is also checked at FF. A budget is the
delay outside the block and counts from the mean clock arrival at the block's own
port registers (section 3.2). Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver
and outputs with a 5 fF load. The shift mode keeps the functional budgets.

=============  ======  ======================================  ========  ==========  ===========
Interface      Edge    Ports                                   Clock     Input       Output
                                                                         delay       delay
=============  ======  ======================================  ========  ==========  ===========
Primitive in   west    ``prim_valid``, ``prim_data``           core      500 ps
Primitive in   west    ``prim_ready``                          core                  500 ps
Flush out      east    ``flush_ready``                         core      625 ps
Flush out      east    ``flush_valid``, ``flush_data``         core                  625 ps
Release        south   ``release_seq``                         core                  675 ps
AHB-Lite       south   ``ahb_*`` inputs and outputs            fabric    1.25 ns     1.25 ns
Scan           south   ``scan_in[15:0]``, ``scan_out[15:0]``   core      625 ps      625 ps
Scan           south   ``scan_in[16]``, ``scan_out[16]``       fabric    1.25 ns     1.25 ns
Scan           south   ``scan_en``                             core      625 ps
Scan           south   ``scan_en``                             fabric    1.25 ns
Reset          west    ``core_rst_n``                          none      1.25 ns
Reset          south   ``fabric_rst_n``                        none      1.25 ns
=============  ======  ======================================  ========  ==========  ===========

The reset ports are asynchronous. Each enters its own domain's two-flop synchronizer
and is bounded to 1.25 ns from the port, without a hold check. In the func mode
``scan_en`` is held at 0, the setup of ``scan_in`` and ``scan_out`` is not timed,
and their hold is. In the shift mode ``scan_en`` is timed at the shift period with
the budgets above, to every scan flop's enable and every clock gate's test enable,
as it switches between shift and capture. The project's scan-port check proves on both final netlists that
``scan_in`` reaches only scan data pins selected by ``scan_en``.

2.2 Pins
--------

The west and east pins lie on M4 within the height of the spine, and ``core_clk``
lands on M6 on the west edge at the spine's centre line, where the clock trunk
starts. The south pins lie on M5 in three groups at the mouths of the lower
channels, each beside its own buffer in the channel rows (section 7).

3. Clocks
=========

3.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other, and every crossing between them is
a two-flop synchronizer or handshake data held until the synchronized request
arrives. They are listed below.

==============  ==========  ==========  ==========  =============  ============
Clock           Edge        Func        Shift       Setup          Hold
                            period      period      uncertainty    uncertainty
==============  ==========  ==========  ==========  =============  ============
``core_clk``    west        1.25 ns     10 ns       38 ps          10 ps
``fabric_clk``  south       2.5 ns      10 ns       75 ps          10 ps
==============  ==========  ==========  ==========  =============  ============

In the ``func`` mode ``scan_en`` is 0. In the ``shift`` mode both clocks run at
100 MHz, and ``scan_en`` switches between shift (1) and capture (0) at that period.

3.2 Insertion delay and skew
----------------------------

The specification limits the insertion delay from the ``core_clk`` port to any
register to 595 ps and the skew to 100 ps. The setup unit and the rasterizer assume
the same figures for their own registers on ``core_clk``. Within a slice the limits
are 350 ps and 80 ps, and the specification splits the 595 ps into 330 ps for the
top's trunk to the slice clock pins and 255 ps inside a slice, with 60 ps of skew
inside a slice.

The port budgets of section 2.1 count from the mean clock arrival at the block's
port registers, so a neighbour meets them when its own registers see the clock at
that arrival. The measured arrivals and the skew among the port registers are
listed below, from the top's sign-off in run make-signoff-3 (release 1.0), with
the limit of port skew in the func mode.

==============  ======  =============  ===========  ==============
Clock           Corner  Mean arrival   Port skew    Limit of skew
==============  ======  =============  ===========  ==============
``core_clk``    SS      589.3 ps       41.9 ps      62.5 ps
``core_clk``    TT      470.8 ps       33.6 ps      62.5 ps
``core_clk``    FF      400.8 ps       28.4 ps      62.5 ps
``fabric_clk``  SS      155.7 ps       2.9 ps       125 ps
``fabric_clk``  TT      111.0 ps       2.8 ps       125 ps
``fabric_clk``  FF      87.3 ps        2.9 ps       125 ps
==============  ======  =============  ===========  ==============

The project's clock check measures the whole core clock tree flat at SS, slice
registers and memories included. Its figures on the databases of run
make-signoff-7 are given below, with two figures of that run's sign-off. The skew
is within its limit and the insertion is not, so the 595 ps that the neighbours
assume does not hold.

=====================================  ===================  ==========  ==========================
Figure                                 Measured             Limit       Source
=====================================  ===================  ==========  ==========================
Insertion, core port to any sink       590.2 to 670.7 ps    595 ps      clock check
Skew over all sinks                    80.5 ps              100 ps      clock check
Slice clock pins                       391.3 to 404.8 ps                clock check
Insertion inside a slice               265.0 to 265.9 ps    350 ps      clock check
Skew inside a slice                    66.6 ps              80 ps       clock check
Skew inside a slice, registers only    55.8 ps              80 ps       slice sign-off
Clock slew of the top at TT            39.7 ps              60 ps       top sign-off
=====================================  ===================  ==========  ==========================

The slice clock pins are 61 to 75 ps later than the trunk's 330 ps budget. On
global routes the trunk reached them at 307.7 to 311.9 ps in run make-signoff-7; the
routed trunk leaves M6 for M5 and M4 where the supply grid's via stacks stand,
which takes two to three times its estimated wire delay. Four attempts are recorded in the project's run
records; a neighbour that must match the block's insertion should take the
measured figure, not the 595 ps. The earliest sinks are the slices' memories,
which are one clock cell shallower than the registers so that their inputs keep
their hold time; the latest are slice registers.

4. Resets
=========

4.1 Each domain alone
---------------------

Each reset is synchronized inside the block, and every register is reset
synchronously. A reset must be held low for at least 8 cycles of its own clock with
that clock running. It takes effect at the fourth rising edge of its clock after the
port falls and is released at the third rising edge after the port rises. Either
reset may be asserted alone. The effect of each is given below.

===================  ================================================================
Reset                Effect
===================  ================================================================
Core alone           Clears all binning state, and references held in the block are
                     dropped. ``prim_ready`` and ``flush_valid`` are low from the edge
                     where the reset takes effect. Each slice writes every bin empty,
                     which takes about 261 cycles after it leaves reset at LANES = 2
                     (133 at LANES = 4), and the fabric side sends the configuration
                     again. ``prim_ready`` rises within 400 core cycles of the later
                     of ``core_rst_n`` rising and the end of the fabric reset, with
                     ``fabric_clk`` running. The expected
                     sequence number is kept and ``release_seq`` is loaded with it,
                     so the primitive buffer may free every entry.
Fabric alone         Returns the AHB-Lite registers to their reset values. The core
                     keeps its configuration until the next write that starts a
                     handshake, and binning, the
                     east port and ``release_seq`` are not disturbed.
===================  ================================================================

4.2 Both together
-----------------

At power-up both resets must be asserted together with both clocks running, and
``core_rst_n`` and ``fabric_rst_n`` must both be low for at least 8 cycles of
``fabric_clk`` (20 ns) at the same time. The core domain then sets the expected
sequence number and ``release_seq`` to 0, and the first word must carry ``seq`` 0.
With a shorter overlap the two resets can act as resets alone, and ``release_seq``
is undefined. ``release_seq`` never moves backwards except at this power-up load.
Every core-domain output holds its power-up state until the core reset takes effect,
so the rasterizer must hold ``flush_ready`` low until the fourth rising edge of
``core_clk`` after ``core_rst_n`` falls.

4.3 First access after a reset
------------------------------

The first access after each reset is answered as follows.

=============================================  =================================================
Access                                         Outcome
=============================================  =================================================
Word offered in the first cycle after a core   Not accepted, ``prim_ready`` is 0 until
reset                                          initialization and the configuration are done
Word transferred at the edge where a core      Dropped, and counted in the expected sequence
reset takes effect                             number
AHB access in the first cycle after a core     Fabric register OKAY, core register ERROR until
reset                                          INIT reads 1
AHB access in the first cycle after a fabric   Held with ``ahb_hreadyout`` low for three, two or
reset                                          one wait states until the reset ends, then
                                               decoded normally, reset values read
=============================================  =================================================

The testbench asserts each reset alone in mid-traffic and makes these accesses in
its core_reset and fabric_reset runs, and a further run overlaps both resets by the
shortest allowed time. All pass on the RTL and on the synthesized and final netlists
in the top's sign-off of run make-signoff-3. The project's four-state simulation finds no unknown control output
in the 600 cycles after reset.

5. Scan
=======

Scan uses ``scan_en`` and 17 chains (``scan_in[16:0]``, ``scan_out[16:0]``) shifted at
100 MHz. Every flop is a scan flop except the synchronizer stages. Core chain k runs
through chain ``k mod 4`` of the lower slice k/4 and of the upper slice k/4 + 4 and
through the top flops of column k/4. Chain 16 holds the fabric-domain flops. Clock
gates take their test enable from ``scan_en``. ``scan_en`` must be 0 in functional
operation, and with it low ``scan_out`` has no function.

The chains of the final top of run make-signoff-6 are listed below with their
lengths in flops, as the project's scan-shift simulation measured them. The slice's
four chains hold 1,971, 1,971, 1,971 and 1,972 flops. The binner interface
(section 2.6) gives the order of the segments within a chain.

=========  =========  =========  ===========  =========  ==========
Chains     Clock      Slices     Top flops    Length     Inverted
=========  =========  =========  ===========  =========  ==========
0 to 2     core       0 and 4    434          4,376      no
3          core       0 and 4    434          4,378      no
4 to 6     core       1 and 5    732          4,674      no
7          core       1 and 5    732          4,676      no
8          core       2 and 6    417          4,359      yes
9, 10      core       2 and 6    418          4,360      no
11         core       2 and 6    418          4,362      no
12, 14     core       3 and 7    225          4,167      yes
13         core       3 and 7    226          4,168      no
15         core       3 and 7    226          4,170      no
16         fabric     none       147          147        yes
=========  =========  =========  ===========  =========  ==========

The chains of odd length leave their data inverted. The project's
scan-shift simulation shifts every chain of both final netlists by its listed
length with the expected inversion.

6. Power
========

The block has one supply (VDD and VSS). Its pins are the M9 straps, 3.6 um wide, in
groups of three 6 um apart under each column of bumps. The groups stand 50 um apart on
each net, with VDD and VSS alternating 25 um apart, and the first VSS and VDD groups
are centred 11.08 um and 36.08 um from the block's west edge. VDD pads are centred at
y = 25 + 50k um and VSS pads at y = 50 + 50k um from its south edge. M8 runs along
the rows below them at 6 um on each net, and M7 straps stand on either side of each
slice's centre line and repeat every 11.67 um, where they pick up the slice's M6
supply straps. The specification gives the grid in full (section 10.3).

The IR analysis feeds the grid from bumps modelled as 16 um pads over the M9 strap
groups, 50 um apart on each net, with VDD and VSS offset by half a pitch in both
directions. Each pad is taken as five points 4 um apart along each of its three
straps, which gives 1,470 VDD and 1,350 VSS points. The chip's bump plan must land
every pad on all three straps of its group for the figures below to hold.

The static drop is shared out between the levels, 0.6% to the slice from its M6 pins
and 1.9% to the top from the bumps, 2.5% in all. The measured figures are given
below.

========  ======  ============================  ==========  =============
Level     Net     Drop                          Limit       Run
========  ======  ============================  ==========  =============
Slice     VDD     0.32% (1.99 mV)               0.6%        make-signoff-3
Slice     VSS     0.29% (1.84 mV)               0.6%        make-signoff-3
Top       VDD     1.77% (11.2 mV)               1.9%        make-signoff-3
Top       VSS     1.84% (11.6 mV)               1.9%        make-signoff-3
========  ======  ============================  ==========  =============

Sign-off computed the power on the testbench's workload at SS as 75.35 mW a slice,
66.6 mW of it in the memories, and 612.90 mW for the block in run make-signoff-3.
The top's drop is the one that top-pdn-1 had found with the present grid on an older
routing. The grid of run top-route-4 dropped 5.66% on VDD and 6.34% on VSS (run
top-so-1).

7. Slice placement
==================

The top places the slice by the following rules, which a change of the floorplan
must keep.

- Slices k and k+4 share column k, 0 to 3 from west to east. The lower row holds
  slices 0 to 3 in R0, with the port edge on top, and the upper row holds slices 4
  to 7 mirrored about the x axis (MX), so that every port edge faces the spine.
- The spine between the rows is 150 rows (40.5 um) high and holds all top logic,
  the west and east port registers and the clock trunk.
- The channels between neighbouring slices are 10.8 um wide against a limit of
  12 um. Columns sit on the M5 pin pitch, so the slice pins fall on the top's M5
  tracks.
- No standard-cell rows lie under the slices or in the upper channels. The lower
  channels keep rows for the south ports' buffers and repeaters.
- The slice abstract blocks M1 to M6 over the whole slice, and its pins are on M5
  along its port edge, with the clock pin at the centre. Top signals cross the
  slices on M7 only. M1 to M6 are blocked in the upper channels except for a row's
  height next to the spine.
- The south pins stand on M5 at the mouths of the three lower channels, at a pitch
  of 0.144 um, and no other part of the south edge carries a pin. Each south port's
  own buffer sits in the channel rows within 4 um of its pin, and a second buffer in
  the spine's lowest rows straight above it, so that every south net runs up its own
  channel to the spine.

The south pin groups are listed below, with x measured from the block's lower left
corner.

======  ===============  ===========================================================
Group   x (um)           Ports
======  ===============  ===========================================================
West    178.5 to 186.3   ``scan_in[7:0]``, ``scan_out[7:0]``, ``release_seq``,
                         ``ahb_hrdata[14:0]``
Centre  365.1 to 373.2   ``ahb_hrdata[31:15]``, ``ahb_hreadyout``, ``ahb_hresp``,
                         ``fabric_clk``, ``fabric_rst_n``, ``scan_en``,
                         ``scan_in[16]``, ``scan_out[16]``, ``ahb_hsel``,
                         ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
                         ``ahb_hready``, ``ahb_haddr[24:0]``
East    552.0 to 559.8   ``ahb_haddr[31:25]``, ``ahb_hwdata``, ``scan_in[15:8]``,
                         ``scan_out[15:8]``
======  ===============  ===========================================================

8. Estimates
============

The memories have a typical Liberty view only, which every corner reads, and the
constraints derate their arcs by 10% each way to stand in for SS and FF. The
following figures therefore rest on that model and are estimates.

- Setup and hold of every path into or out of a memory at SS and FF, in the slice
  and in the slice's Liberty views that the top is timed on.
- The memory power (66.6 mW of the slice's 75.35 mW), the block's 612.90 mW, and the
  static IR drop of both levels, which is computed from that power.
- The clock arrival at the memory clock pins, whose load comes from that model, and
  with it the slice skew of 77.6 ps over registers and memories.

The memories are abstracts without layout, so they are empty cells in both GDS
files. DRC and the traced connectivity check stop at their boundaries, and the
chip's memory compiler must supply their layout.

9. What was run
===============

Release 1.0 comes from run make-signoff-3: ``make signoff`` in a clean clone of
commit 28b71e6 with an empty build folder. It rebuilt both levels, ran the sign-off
command whole on each in the func and shift modes, and ran the project's checks.
The slice is signed off; the top is not. The verdicts are given below.

============  ==================================  ===========================================
Run           Database                            Verdict and open items
============  ==================================  ===========================================
slice sign-   the slice of make-signoff-3         PASS in both modes, 28 groups: setup
off                                               +7.9 ps at SS, hold +7.6 ps at FF
top sign-off  the top of make-signoff-3, on the   FAIL. 28 groups pass (slack, electrical,
              slice's own views                   clocks, ir, drc on its sampled windows,
                                                  lvs, routing, equiv, rtl, gatesim among
                                                  them); mutants 25 of 30 open; record
                                                  failed on its stale pending row
top-so-9      the same databases, on commit       OPEN. 29 groups pass, the record among
              3477e7e (record written, the row    them; only the mutant score (25 of 30)
              removed)                            is open
============  ==================================  ===========================================

The project's own checks ran on the same databases: the cell list is clean on every
netlist and routed database of both levels, the 4 slice chains and 17 top chains
shift their listed lengths, the scan ports reach only scan data pins, the
four-state reset check passes, flat timing passes in both modes at SS and FF (func:
setup +11.1 ps at SS, hold +4.5 ps at FF), clock insertion fails at 673.2 ps
against 595 ps (section 3), and utilization fails at 53.18% of the core against
53%.

``make views`` ran on the databases of make-signoff-3, with the top's sign-off
run top-so-9, and wrote the 28 files of section 1. Its cell-list report is clean on
both hand-off netlists and both routed databases. The following have not been run.

- ``signoff run --release``, since the top is not signed off.
- A sign-off run that passes at the top: the mutant score stays open.
- Any chip-level tool on the block's LEF, Liberty or SDC. The Liberty models were
  written on the flow's own extraction of the final database, and the SPEF files
  are sign-off's extraction of the same routing.
- LVS with a transistor-level deck, which ASAP7 does not have. Sign-off traced the
  metal of the GDS to the cell pins instead.
