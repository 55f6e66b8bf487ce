=======================================================
slice-route-3: the slice rebuilt on the timing RTL
=======================================================

The slice was built from synthesis on the RTL of commit f7cd59b (port
registers without reset, the live tracker's early selection), with the hand
built clock tree of 4e0a223 and the scan chains stitched by clock leaf
(7bd3b8a), at 8 threads. The outline is the fixed 175.9 x 149.0 um.

1. Synthesis to global route
============================

::

    [INFO FLW-0711] Cells 6109 um2, macros 7444 um2, core 173.77 x 146.88 um, utilization 53.1%
    [INFO FLW-0747] Chain 0 of 1983 flops: 1582 to 197 links across leaves, 4541 to 5851 um, 0 buffers removed
    [INFO RSZ-0032] Inserted 1449 hold buffers.          (clock tree)
    Total          2491069        580980           23.32%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 194 hold buffers.           (global route)
    [INFO FLW-0775] Clock arrival 228.6 to 310.3 ps over 7951 sinks

At placement every internal path met with ideal clocks; the worst endpoint
was the output port fl_data[143] (-18.4 ps, ideal clocks). The live-tracker
path that set the slice's slack in slice-route-2 (-43.9 ps) no longer shows.
The clock-tree stage ended at +0.3 ps setup and +9.0 ps hold at FF. On the
global routes setup fell to -33.8 ps, on a path from a lane's chunk_take
register through the chunk allocator and the other lane into the flush
engine's FIFO (30 levels, launch clock 260.5 ps, capture 218.2 ps). The
scan chains kept their lengths (1983, 1983, 1983, 1984).

2. Detailed routing and repair
==============================

Detailed routing took 33 minutes with 0 violations (slice-route-2: about
100 minutes with 1,244 more hold buffers). The flow's extraction then read
-16.4 ps setup at SS and -3.2 ps hold at FF.

The repair stage 7_eco.tcl (10 ps setup and hold margins) resized 34 cells,
added 84 hold buffers and one slew buffer, and routed 238 nets again. The
router stopped once on a pin without access (DRT-1231, the SE pin of an
untouched flop, u_slice_in/g_entry[3].stored[105]); its net lost its wires
and the second attempt ran through, but left 130 markers (65 shorts, 49
end-of-line keep-outs, 16 spacing) where new wires met old ones on nets it
had not routed again, mostly scan-enable and hold nets. Taking the wires off
the 100 nets named in the markers and routing again cleared them::

    [INFO FLW-0800] 130 routing violations after the repair
    [INFO DRT-0199]   Number of violations = 439.         (first pass after the wires came off)
    [INFO DRT-0199]   Number of violations = 0.

That second step ran as a session of its own on the repair's database; the
stage now does it itself (eco_clear_markers in flow/eco.tcl, commit 82c07ae),
and it has not yet run in one piece.

==========================  =============  =============  ==================
Stage                       Setup SS (ps)  Hold FF (ps)   Area (um2)
==========================  =============  =============  ==================
Clock tree                  +0.3           +9.0           13,892 (54%)
Global route, repaired      -33.8          +10.1          --
Detailed route, extracted   -16.4          -3.2           13,906 (54%)
Repair, extracted           +10.2          +7.8           13,913 (55%)
==========================  =============  =============  ==================

The repaired database, its GDS and views are in build/binner_slice_eco; the
unrepaired ones stayed in build/binner_slice for the top, which was built
and judged on them (top-route-5).
