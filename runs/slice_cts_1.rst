===========================================================
slice-cts-1: first clock tree and global route of the slice
===========================================================

The placed database of run slice-place-2 (RTL of commit 3a9ae7d) was taken
through the new stages ``5_cts.tcl`` and ``6_route.tcl``. The scan chains were
already stitched by ``3_scan.tcl``. Memory clock pins were taken off the net
before the tree was built, and each of the 14 memories was then given its own
``BUFx12_ASAP7_75t_L`` fed from the net above its nearest flop's leaf buffer.
Clock wires were estimated on M5 and only LVT integer-drive clock buffers were
used.

1. Result
=========

Timing at both corners after each step is listed below. TNS covers both
corners together.

=================================  ===================  =======  ========  =======
Step                               SS setup WNS / TNS   SS hold  FF setup  FF hold
=================================  ===================  =======  ========  =======
After the tree and repair          -103.5 ps / -620 ns  +21.2    +37.1     +3.8
Global route                       -125.6 ps / -5,632   +8.0     +20.1     -17.5
After post-route hold repair       -137.1 ps / -11,256  +8.0     +10.8     -5.2
=================================  ===================  =======  ========  =======

Register clock pins arrive between 300 and 400 ps at SS (1,429 in 300 to 325,
4,164 in 325 to 350, 2,275 in 350 to 375 and 25 above 375), so about 2,300
pins are over the specification's 350 ps and the skew is about 100 ps against
80. Memory clock pins arrive at 410 to 435 ps. Hold repair after the tree
inserted 2,529 buffers and utilization rose to 57%. Global route had no
overflow at 23.6% usage.

2. Diagnosis
============

The tree builder placed about 85 ps of balancing buffers at the root of the
ungated branch to match the gated branches. Removing them in a trial improved
FF hold from -104 to -55 ps but worsened SS setup from -141 to -159 ps, so the
next tree must balance the gated branches instead and use fewer levels.

The worst setup path runs from ``fl_ready`` through one OR3 into the enable of
the flush engine's output-data clock gate (-137 ps at global route). The
``bc_data`` inputs into ``u_slice_in`` miss by 60 to 70 ps and the ``fl_data``
outputs by about 17 ps, both because of the spread of the tree. The same spread
would fail the sign-off window for port registers (30 ps on ASAP7).

3. Open
=======

Detailed routing was still in its first iteration (10,426 working violations
at 90%) when the run was stopped, so there is no routed database, DRC count,
GDS, view or sign-off verdict from this run. The next run needs a shallower
tree with the gated branches balanced, and an RTL change that keeps
``fl_ready`` off the clock-gate enable.
