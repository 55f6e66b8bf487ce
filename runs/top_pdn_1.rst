==============================================
top-pdn-1: top power grid for 1.9% static drop
==============================================

Sign-off run top-so-1 measured a static drop of 5.66% on VDD and 6.34% on VSS
against the top's 1.9%, worst in g_slice[7] and g_slice[0]. Sign-off draws
each slice's power (75.3 mW from slice-so-2) at one node in the middle of the
slice's M6 supply straps. OpenROAD's own grid analysis, with the same layer
resistances, feed points and slice power, read 5.66% and 6.33%, and setting
one layer at a time to a near-zero resistance showed where the drop built up.

===========================  =========
Layer made ideal             VDD drop
===========================  =========
none                         5.66%
M9                           5.07%
M8                           3.43%
M6, slice pins and M7 joins  0.70%
===========================  =========

Each M6 strap carried up to 4.2 mA for 2.9 um to the one M7 strap beside it,
that strap fed M8 straps 21.6 um apart, and M8 carried the current up to
25 um sideways to the pad columns. 2_pdn.tcl now repeats the M7 straps with
the slice columns, one VDD and one VSS strap on both sides of every slice and
channel centre line, widens M8 to 2.0 um every 6.0 um on each rail, and puts
three 3.6 um M9 straps 6 um apart under each 16 um pad. The pads keep their
50 um pitch and positions. Each pad now feeds the grid at five points on each
of the three straps under it, 1,470 VDD and 1,350 VSS points written by
bump_sources.tcl (make binner-bumps), so the pad's width counts as well as
its height.

The figures come from sign-off's ir group (``signoff run --only ir``) on the
routed database of top-route-4 with its supply wiring removed and the new
grid built in its place, using a copy of signoff/binner.toml that names that
database. The signal routing was not redone, and DRC has not run on the new
grid.

================================================  ======  ======
Grid and feed                                     VDD     VSS
================================================  ======  ======
top-so-1 grid, one strap a pad                    5.66%   6.34%
new M7 and M8, M9 3.6 um, one strap a pad         2.18%   2.37%
new grid, three straps a pad (this run)           1.77%   1.84%
================================================  ======  ======

Sign-off's lines::

    PASS  ir  2 of 2 items passed, 1085 s
      drop/VDD: 1.7687 % (at most 1.9), 11.1 mV at g_slice[2].u_slice (462.51, 75.328)
      drop/VSS: 1.8397 % (at most 1.9), 11.6 mV at g_slice[0].u_slice (89.07, 74.944)

VSS passes by 0.06 points, so a change of column pitch, channel width or
slice power needs the check again. The M7 straps take about 12.1% of the M7
tracks (11.3% before). Pictures, drawn by runs/ir_map.py from the ir folders:
top_pdn_1_before.png (top-so-1) and top_pdn_1_after.png (this run).
