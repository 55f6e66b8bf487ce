==========================================================
top-grt-6: a balanced trunk and buffers at the south pins
==========================================================

Two misses of top-so-1 were worked at global route, in a build folder of its
own, on the slice views of slice-route-2 and the RTL of commit a644596.

Trunk. The slice clock pins came at 315 to 371 ps in top-grt-5, 56 ps apart,
against the new split of 330 ps and 20 ps (specification, section 11.6). The
trunk is now balanced by construction: root, repeater, centre, pair and column
buffers, with five buffers and the same wire length to every slice pin. A
column buffer drives only its two slice pins, and the column's registers hang
on a twin buffer fed from the same pair net. repair_clock_nets is no longer
run, because it put one wire buffer into the centre's western branch only
(+26 ps on columns 0 and 1). The spine centre is taken from the slice boxes,
since the new channel rows pulled it down over the lower slices (368 ps at
the clock-tree stage of the first full run).

South ports. Top-so-1 found slew over the limit on 211 pins at SS (worst
0.699 ns), on port nets that ran 150 um over the lower slices before a buffer
could stand. The south pins now stand on M5 at the mouths of the three lower
channels, which keep standard-cell rows, and 4_place.tcl holds each port's
first buffer beside its pin through global placement. All 131 such buffers
ended within 3.6 um of their pins.

==========================  ===============  ===============
Figure at global route      top-grt-5        top-grt-6
==========================  ===============  ===============
Slice clock pins (ps)       315.1 to 370.9   305.2 to 316.1
Spread of the pins (ps)     55.8             10.9
Top register mean (ps)      --               565.9
Setup after repair (ps)     -1.0             +1.4
Hold after repair (ps)      +7.5             +8.0
Overflow                    0                0
Slew misses SS / TT / FF    --               139 / 6 / 6
==========================  ===============  ===============

Only four of the slew misses are south ports, ahb_hrdata[0], [6], [7] and [9]
(347 ps at SS), whose nets run about 180 um along the foot of slice 1. The
rest are spine nets, mostly the broadcast inverters that drive bc_data into
slices 3 and 7, and the gated clock of broadcast column 3 (393 ps). Moving
the AHB outputs to the centre channel (a second run) cut the pin spread to
3.9 ps but raised the slew misses to 162 and was not kept. Detailed routing
has not run on this trunk; in top-route-4 it added 20 to 35 ps over the
global-route figures, and the 330 ps allowance keeps 14 ps.
