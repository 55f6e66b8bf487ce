=====================================================
top-route-5: the top on the new RTL, trunk and grid
=====================================================

The top was built from synthesis on the RTL of commit a644596 (scan chains
through the slices in the RTL, column_valid and hold_valid kept apart,
ahb_hreadyout from one register), with the grid of top-pdn-1, the trunk and
south pins of top-grt-6, and the slice views of slice-route-2 (the abstract
of slice-route-3 differs from it only in the implant-layer obstructions,
whose lower edge moved from y = 0.517 to 1.104 um; the pins are the same).
The bump feed points written from its grid equal those in
signoff/binner.toml.

::

    [INFO FLW-0854] Chain 0 holds 434 top flops and two slice chains
    [INFO FLW-0874] 38 register trees at 534 to 613 ps against 546 ps, 121 delay buffers
    [INFO RSZ-0032] Inserted 1700 hold buffers.          (clock tree)

1. Global route and slew
========================

The first global route (scripts of bdb5ad9) ended without overflow at
-2.2 ps setup and +5.6 ps hold at FF, with the slice clock pins at 313.4 to
320.4 ps, but 134 slew misses at SS were left after design repair. The worst
were inverters of broadcast column 3 in the spine driving bc_data into slices
3 and 7 over about 150 um (389 ps against 320). Design repair had found 246
misses and mended most, but the second global route, which detours round the
new cells, made them again. 6_grt.tcl now repairs 10% inside the limit and
repeats the design repair on the repaired routes (82cc5a5)::

    [INFO RSZ-0034] Found 271 slew violations.
    [INFO RSZ-0034] Found 32 slew violations.            (second repair)
    [INFO FLW-0884] Slice clock pins at 302.9 to 306.7 ps (spread 3.7 ps), 7245 top registers at 556.6 ps mean
    [INFO FLW-0885] slow: 4 slew, capacitance and fanout violations

========================  ===============  ===============  ===============
Figure at global route    top-grt-6        first route      this run
========================  ===============  ===============  ===============
Setup at SS (ps)          +1.4             -2.2             +8.1
Hold at FF (ps)           +8.0             +5.6             +8.3
Slice clock pins (ps)     305.2 to 316.1   313.4 to 320.4   302.9 to 306.7
Slew misses SS/TT/FF      139 / 6 / 6      134 / 10 / 9     4 / 1 / 1
Overflow                  0                0                0
========================  ===============  ===============  ===============

2. Detailed routing lost
========================

Detailed routing at 7 threads reached 32 violations after its sixth pass
(the same course as top-route-4), and in its first stubborn-tiles pass its
memory rose to 21 GB while a whole slice sign-off run (two Yosys proofs of
15.7 and 6.9 GB) and the top's function checks ran beside it. The kernel
killed the router after 84 minutes::

    Out of memory: Killed process 23972 (openroad.bin) total-vm:22179140kB, anon-rss:21278456kB

A second detailed route from the same global routes was started at
6 threads and stopped by hand after 28 minutes, in its first pass, to leave
the memory to the slice's sign-off run and the function checks. No routed top
exists for this RTL, so the top has no new sign-off run. The router needs
about 21 GB at its peak and must run with nothing heavier than one sign-off
run beside it.
