===========================================
slice-place-1: first placement of the slice
===========================================

The slice RTL of commit 69ff44f (LANES = 4) was taken through ORFS synthesis
and the project's floorplan, grid, scan and placement stages with
``make slice-ci``. Synthesis counted 56,678 cells (9,911 flops), above the
52,000-cell ceiling. The same RTL with LANES = 2, synthesized in a scratch run
with only the parameter changed, counted 43,173 cells.

1. Result
=========

Placement reached 53.4% utilization in a 188.7 x 159.6 um die. The worst
setup slack was -490.3 ps and the total -1,464 ns. Every register-to-register
path met (worst +26.5 ps, ``u_coverage/t_x[0]`` to ``w_value[11]``), so the
whole shortfall sat on slice inputs::

    Startpoint: slice_id[0] (input port clocked by core_clk)
    Endpoint: u_coverage/s2_empty$_DFFE_PP_
                     1000.0 1000.0 v input external delay
                            1657.1   data arrival time
                            -473.4   slack (VIOLATED)

2. Diagnosis
============

The paths below were read from ``4_place_setup_paths.txt``.

==================================================  =========  ==========================================
Path                                                Slack      Cause
==================================================  =========  ==========================================
``slice_id[0]`` to ``u_coverage`` offset adders     -490 ps    slice_id used without a register
``fl_ready`` to ``u_live_tracker`` flight store     -211 ps    transfer event fans out into bookkeeping
``cfg_cap`` to ``cap_limit[8]``                     -182 ps    CAP - 1 computed ahead of the register
``scan_en`` to 9,911 scan-enable pins               -195 ps    1,000 ps input budget on a huge fanout
``cfg_watermark`` to ``watermark[0]``               -8 ps      same as cfg_cap
==================================================  =========  ==========================================

3. Fix
======

LANES was set to 2, the count nearest the planned 26,000 cells. slice_id,
cfg_cap and cfg_watermark were registered at the slice edge, with derived
values computed a stage later. fl_ready now drives only the output stage and
one transfer flop, and the live tracker uses the registered transfer. The
flow's SDC gives scan_en the whole cycle, because it switches only between
shift and capture with the clocks slowed, while sign-off holds it by case
analysis in func mode. The input FIFO drops the 29 word bits that no unit
reads. The result is run slice-place-2.

Not checked in this run: hold, the fast corner, clock tree, routing.
