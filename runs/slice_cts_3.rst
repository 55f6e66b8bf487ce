=================================================
slice-cts-3: a slice clock tree built to a budget
=================================================

check-clock on slice-so-2 measured 323.5 ps from the slice clock pin to the
latest sink, 131.0 ps of skew over registers and memories together, and
sign-off found clock slew of 95.2 ps at TT on 83 pins. The tree builder set
the latency with the two largest clock gates (466 and 478 registers), whose
three-level branches every other branch was padded to, and the memories were
fed from single nets picked by arrival, 84 ps apart.

5_cts.tcl now builds the tree itself (specification, section 11.6): clock
gates with more than 60 registers or a span over 50 um are cloned once a
part, every sink sits below six cells (root, centre, trunk, branch, group,
leaf), and each memory hangs on a branch through one BUFx12f. The attempts
below ran on the placed database of slice-route-2 (RTL before commit
f7cd59b) in a build folder of their own, timed at SS from the slice pin on
placement wire estimates. The first rows stop after the tree.

=====================================  ==============  ===========  =====  ========
Attempt                                Registers (ps)  SRAMs (ps)   Skew   SS slew
=====================================  ==============  ===========  =====  ========
stock builder (slice-route-2)          276 to 321      247 to 310   74     136
builder, gates over 120 cloned         276 to 364      285 to 340   88     138
tree by hand, trunk to leaf of 32      198 to 286      207 to 243   88     130
plus centre buffer, ICGx4, gates 60    221 to 287      217 to 246   70     94
split by span too, 4 trunk buffers     208 to 266      231 to 253   59     62
memory group buffer removed (kept)     208 to 267      215 to 236   60     62
=====================================  ==============  ===========  =====  ========

Eight further variants (memories in the trunk clustering, smaller gate
clones, BUFx24 trunks, memory-only branches, a second centre buffer) each
added trunk load or trunk buffers and lost more at the centre than they
saved below it.

With timing repair the kept tree reached +3.0 ps setup and +8.4 ps hold at
FF, clock slew 51.4 ps at TT, but 4,375 hold buffers against 566 with the
stock builder. Of the 3,924 hold endpoints before repair, 3,486 were scan
inputs driven straight from the previous flop: the chains, stitched by
location before placement, crossed leaves on 5,744 of 7,905 links. A hold
margin of 20 ps instead of 10 doubled the endpoints and stopped at 15.2 ps,
so the margin stayed at 10.

scan_order.tcl now stitches each chain again after the tree, leaf by leaf
(commit 7bd3b8a). On the same trial database it brought the links across
leaves to 841 and the hold buffers to 1,227, with scan wire up by about 40%;
check-scan shifted all four chains and the scan-port check passed. The latest
registers stay 11 ps over the 255 ps target, since the clock gate's stage
takes about 40 ps against 20 to 30 ps for an ungated group buffer.
