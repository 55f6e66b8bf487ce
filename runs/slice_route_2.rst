=================================================
slice-route-2: routed slice from an empty build
=================================================

The build folder was empty at the start of this run, so the slice was built
again from synthesis with ``make slice-route`` (commit ecb78c4 scripts, RTL of
e350278). Synthesis, placement, the clock tree and global routing gave the
same figures as slice-route-1, digit for digit, at 8 threads::

    Design area 13630 um^2 53% utilization.          (placement, -2.5 ps)
    [INFO FLW-0775] Clock arrival 246.4 to 320.9 ps over 7927 sinks
    Design area 14321 um^2 56% utilization.          (clock tree)
    Total          2491389        583108           23.40%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 1244 hold buffers.       (global route, -53.3 ps)

1. Detailed routing lost to memory
==================================

The first detailed route was killed by the kernel after 97 minutes, in its
third pass, when a function run of the top (its synthesis for mutants took
6.7 GB) was started beside the slice's router (20 GB) and the top's router
(21 GB)::

    Out of memory: Killed process 14470 (openroad.bin) total-vm:21220876kB, anon-rss:20263808kB
    make: *** [flow/slice/slice.mk:137: /work/main/build/binner_slice/final.odb] Error 137

Two detailed routes take 41 GB of the machine's 47 GB, so nothing else may
run beside them. The route was started again from ``6_grt.odb``.

2. Detailed routing
===================

The second detailed route reached no violations after 2 h 7 min at 8 threads,
with fill and extraction, beside the top's router for its first hour. Fill
now places fillers of all three threshold flavours, and the routed database
is saved before it::

    [INFO DRT-0199]   Number of violations = 17464.
    [INFO DRT-0199]   Number of violations = 2620.
    [INFO DRT-0199]   Number of violations = 1756.
    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0782] 0 routing violations after detailed routing

Timing on the flow's own extraction, with its constraints, is listed below
against global route.

=====================  ==============  ===============
Figure                 Global route    Detailed route
=====================  ==============  ===============
Setup WNS (SS)         -53.3 ps        -43.9 ps
Setup TNS (SS)         -3.93 ns        -1.83 ns
Hold WNS (FF)          -9.7 ps         -11.1 ps
Hold TNS (FF)          -0.107 ns       -0.119 ns
Register arrivals      285 to 365 ps   274.8 to 331.4 ps
Memory arrivals        214 to 346 ps   200.4 to 320.1 ps
Area                   14,321 um2      14,419 um2 (56%)
=====================  ==============  ===============

The setup misses are still the live tracker's ``flight_read[0]`` to
``floor_epoch`` paths. The worst hold misses are broadcast inputs into the
input register (``bc_data[233]`` to ``u_slice_in/word[233]``, -11.1 ps), whose
input delay counts from the registers' mean arrival, and one coverage path
(-7.9 ps). The routed picture is ``slice_route_2.png``.
