=======================================
slice-place-2: placement with LANES = 2
=======================================

The slice RTL of commit 3a9ae7d (LANES = 2, inputs registered) was taken
through ``make slice-ci``, which runs ORFS synthesis and the project's
floorplan, grid, scan and placement stages, then the floorplan check.

1. Result
=========

The figures before and after the fix are compared below.

=======================  ================  ================
Figure                   slice-place-1     slice-place-2
=======================  ================  ================
LANES                    4                 2
Synthesized cells        56,678            38,910
Flops                    9,911             7,893
Die (um)                 188.7 x 159.6     175.6 x 148.5
Utilization              53.4%             53.0%
Placed instances         59,647            41,785
Worst setup slack (SS)   -490.3 ps         +6.9 ps
Total negative slack     -1,464 ns         0.0 ns
=======================  ================  ================

The worst paths are now output ports and the fl_ready inputs::

    fl_data[138] (output)                 212.0  205.1    6.9 (MET)
    fl_valid (output)                     212.0  204.1    7.9 (MET)
    u_flush_engine/u_data_gate.u_icg/ENA  1156.3 1121.7   34.6 (MET)

The picture of the placed slice showed the eight banks along the south edge
in facing pairs, the four RFs and two link SRAMs in the middle band, and all
pins on the north edge. Logic gathers toward the port edge and the middle
band, and the area between the band and the banks is sparse. Run
slice-place-3 has the same floorplan, and its picture is kept.

2. Open
=======

The placed slice has four scan chains of about 1,973 flops each. Hold, the
fast corner, the clock tree and routing are not run yet. The slice outline
follows the synthesized area and is larger than the plan's 160 x 135 um,
because the slice holds 38,910 cells against the 26,000 planned.
