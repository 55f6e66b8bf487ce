==============================================
slice-place-3: placement from a clean checkout
==============================================

This run is ``make ci`` on a clean checkout of commit e34271d, without the
function step, with an empty home folder. It repeats slice-place-2 on the RTL
after the AHB fabric-reset hold and the shorter frame walk, and it shows that
the CI steps pass from committed files alone.

1. Result
=========

All eight steps passed (model tests, cell-list self-test, slice flow through
placement, cell-list report of the slice, top synthesis, cell-list report of the
top, and early sign-off of both levels)::

    === early-binner passed
    8 passed, 0 failed

The slice figures are compared with slice-place-2 below.

=======================  ================  ================
Figure                   slice-place-2     slice-place-3
=======================  ================  ================
Synthesized cells        38,910            39,518
SLVT share               23.3%             24.2%
Die (um)                 175.6 x 148.5     175.9 x 149.0
Utilization              53.0%             53.0%
Placed instances         41,785            42,658
Worst setup slack (SS)   +6.9 ps           +8.3 ps
Total negative slack     0.0 ns            0.0 ns
=======================  ================  ================

The worst path now lies inside the live tracker::

    Startpoint: u_live_tracker/flight_read[0]$_SDFF_PP0_
    Endpoint: u_live_tracker/fold[6]$_SDFF_PP0_
                                   8.3   slack (MET)

``slice_place_3.png`` is the placed slice. The banks stand along the south edge
in facing pairs, the RFs and link SRAMs in the middle band, and every pin on the
north edge with ``core_clk`` at its centre.

2. Open
=======

Hold, the fast corner, the clock tree and routing were not run. The slice cell
count is 52% above the plan's 26,000 and inside the 52,000 ceiling.
