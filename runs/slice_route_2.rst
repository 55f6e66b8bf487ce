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
