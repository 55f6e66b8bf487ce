=========================================
Boxtel-BIN primitive binner specification
=========================================

1. Overview
===========

The binner sits between the GPU's setup unit and its rasterizer. It accepts one
primitive per core cycle, finds the 32x32-pixel tiles of a 2560x1600 target that the
primitive may cover, and appends a 32-bit reference to the bin of every such tile.
A bin is emitted to the rasterizer when it reaches its cap, when free storage falls
below a watermark, when its references grow older than a set span, and at frame end.
The binner reports the oldest sequence number that any bin still references, so
that the primitive buffer can free older entries.

The design has two levels. The slice (``binner_slice``) is a hardened partition that
is placed eight times, and each copy owns 500 of the 4,000 screen tiles. The top
(``binner``) holds the eight slices and the logic between them in a central spine.
What is seen at the ports and registers is given in the Boxtel-BIN binner interface
document, which this specification does not repeat. The main figures are listed
below.

======================  ======================================================
Item                    Value
======================  ======================================================
Process                 ASAP7, yield-approved cell list (section 2)
Core clock              800 MHz (1.25 ns)
Fabric clock            400 MHz (2.5 ns), asynchronous to the core
Primitive input         One 256-bit word per cycle
Appends                 LANES = 2 per slice per cycle
Flush output            One 144-bit beat of four references per cycle
Tiles                   80 x 50 = 4,000 in a 4,096-entry tile space
Slices                  8, each with 14 SRAM macros (112 in all)
Cells                   About 340,000 (8 x 39,518 in slices, 23,771 at the top)
Top outline             About 754 x 350 um, slice 175.9 x 149.0 um
======================  ======================================================

2. Cell list
============

The foundry's volume release allows only its yield-approved list. The list is built
at build time from the installed ASAP7 platform, outside the repository, by removing
cells and adding none. The removed classes are listed below.

=========================================  ==========  ===================================
Class                                      Flavours    Examples
=========================================  ==========  ===================================
Logic cells with a fractional drive        R, L, SL    ``xp33``, ``xp5``, ``x1p5``,
                                                       ``x2p67``, ``HB*xp67``, ``HAxp5``,
                                                       ``MAJIxp5``
Flops and scan flops                       SL          ``DFFHQNx1``, ``SDFHx1``
Latches                                    SL          ``DHLx1``, ``DLLx1``
Clock gates                                SL          ``ICGx1``, ``ICGx4DC``
Clock inverters                            SL          ``CKINVDCx10``, ``CKINVDCx20``
=========================================  ==========  ===================================

The requirements remove "the SLVT flops, latches, clock gates and clock buffers".
This sentence is read so that SLVT applies to all four classes, because the same
requirements ask for full scan and clock gating, and both must stay buildable from
the remaining LVT and RVT cells. Scan flops count as flops, and the kit's only
clock-tree cells are the ``CKINVDC`` inverters, so they stand for the clock buffers.
Physical cells without a drive strength (``TAPCELL*``, ``FILLER*``, ``DECAP*``) stay on
the list.

The design is planned for the list. Flops and clock cells are LVT or RVT, and LVT is
named first in the synthesis flavour list, so SLVT remains only in combinational
cells, held to 35% of the cells at each level. Only x1 and larger AOI, OAI, NAND and
NOR cells remain, so the update loop is designed for their delay. Hold repair uses
integer-drive buffers, because the HB delay cells are gone. A project script reports
every instance of every netlist and routed database at both levels against the list
and fails on any instance outside it.

3. Tile mapping
===============

The screen holds 80 x 50 tiles. Tile (x, y) has the identifier ``y*80 + x`` and
belongs to slice ``(x mod 4) + 4*(y mod 2)``. Inside its slice the tile has the local
coordinates ``lx = x/4`` (0 to 19) and ``ly = y/2`` (0 to 24). The slice column is
``x mod 4``, and column k holds slices k and k+4.

LANES is a parameter of the slice, built as 2. The tile is updated by lane
``(lx + ly) mod 2`` as bin ``10*ly + lx/2`` (0 to 249) of that lane. Each lane owns
two 128x64 RFs, and bin b lives in RF ``b mod 2`` at row ``b/2``. Some examples
follow.

============  =======  =====  ====  ====  ====  ====  ====  ====
Tile (x, y)   Tile id  Slice  lx    ly    Lane  Bin   RF    Row
============  =======  =====  ====  ====  ====  ====  ====  ====
(0, 0)        0        0      0     0     0     0     0     0
(5, 3)        245      5      1     1     0     10    0     5
(79, 49)      3999     7      19    24    1     249   1     124
============  =======  =====  ====  ====  ====  ====  ====  ====

Two neighbouring local tiles in a row always reach both lanes, so the coverage test
hands one pair (a 2x1 window) per cycle to the two lanes without a conflict. Each RF
holds 125 bins in its 128 rows, and rows 125 to 127 are never used. A 2x2 window of
local tiles spans an 8x4 block of screen tiles, gives four appends to every slice
and takes two cycles.

The value 4 is also legal. A tile then goes to lane ``(lx + 2*ly) mod 4`` at row
``5*ly + lx/4`` of that lane's single RF, and a 2x2 window is issued per cycle.
Three lanes are not built because 500 tiles over three lanes need 167 rows against
128 and four RFs cannot give three lanes private ports. LANES = 4 is above the slice
cell ceiling (section 11.1), so LANES = 2 is built, and appends per cycle follow the
lane count.

4. Slice
========

4.1 Units
---------

The slice holds the following units.

==================  ====================================================  ====================
Unit                Function                                              Memories
==================  ====================================================  ====================
``slice_in``        Input register, input FIFO of broadcast words,
                    credit return
``coverage``        Bounding box and three edge tests on one 2x1 window
                    of local tiles per cycle (2x2 at LANES = 4),
                    incremental edge stepping
``update_lane``     Read-modify-write of the 64-bit bin state, bypass     Two 128x64 RFs each
                    at distances 1 to 3, cap and watermark detection,
                    LANES (2) copies
``bank_queue``      Write arbiter and read port of one bin-store bank or  One 256x64 SRAM each
                    link SRAM, 8 copies for the banks
``chunk_alloc``     Free-chunk prefetch, bump allocation of unused        Two 256x32 SRAMs
                    chunks, free list, chain links
``flush_engine``    Descriptor registers, chain walk, beat assembly,
                    chain splice onto the free list, markers
``live_tracker``    Live-reference counts by epoch for the release
                    report
==================  ====================================================  ====================

4.2 Bin state
-------------

Each bin has a 64-bit state word in its lane's RF. The fields are listed below.

=========  ==============  ===========================================================
Bits       Field           Meaning
=========  ==============  ===========================================================
[63:32]    staged_ref      Newest reference while the count is odd
[31:23]    head            First chunk of the bin's chain
[22:14]    tail            Last chunk of the chain
[13:10]    generation      Generation of the references now held
[9:0]      count           References held, 0 to 1023
=========  ==============  ===========================================================

The empty state has a count of 0 and keeps the generation. References are written to
the bin store in pairs. An append to a bin with an even count places the reference in
``staged_ref``. An append to a bin with an odd count writes the 64-bit row
``{new reference, staged_ref}`` into chunk row ``(count mod 8)/2`` of the tail chunk.
A new chunk is taken when an append finds ``count mod 8 == 0``, and it is linked
from the old tail when the bin already has a chain.

4.3 Chunks and banks
--------------------

A chunk holds eight references in four 64-bit rows, and each slice has 512 chunks
(4,096 references). Chunk ``c`` keeps row ``r`` in bank ``4*(c mod 2) + r`` at address
``c/2``, so the four rows of a chunk lie in four banks and a flush reads two banks in
parallel. The link word of chunk ``c`` lies in link SRAM ``c mod 2`` at address
``c/2``, with the next chunk in bits [8:0]. It names the next chunk of a bin's chain,
or the next free chunk. The storage of one slice is summarized below.

===================  ======================  =====  ==========  ==================================
Memory               Macro                   Count  Words       Content
===================  ======================  =====  ==========  ==================================
Bin state            ``fakeregfile_128x64``  4      128 x 64    One bin-state word per row
Bin store            ``fakeram_256x64``      8      256 x 64    Two references per row
Chunk links          ``fakeram7_256x32``     2      256 x 32    Next chunk of a chain or free list
===================  ======================  =====  ==========  ==================================

After reset the allocator hands out chunks 0 to 511 from a bump pointer, and after
that from the free list. It keeps two prefetched chunks for each lane, so an append
that needs a chunk never waits for a link read. An emptied chain is spliced onto the
free list in one link write (``link[tail]`` takes the old free head, and the free head
becomes the chain's head). The free count includes the prefetched chunks.

4.4 Bin-store writes
--------------------

Each lane queues its row writes in a three-entry queue, and the head of the queue
requests the bank of its row. Each bank takes one write per cycle through its
``bank_queue``, which grants the lanes that hold two or more queued writes first and
the others in round-robin order. Chunks allocated in the same cycle can map rows of
both lanes to one bank, and the lane queues absorb that burst while appends go on. A
lane stalls only when its queue is full. Writes from different lanes always address
different rows, because a chunk belongs to one bin and a bin to one lane.

A write takes the bank's port before a flush read. A flush read of a row waits while
a write to that row is pending in any lane. There is no forwarding, so a flush read
always returns the newest data, and a chain is read out with all its writes landed
before its chunks can be reused. The link SRAMs work the same way, with one arbiter
for the lanes' link writes and the allocator's splice.

4.5 Lane pipeline
-----------------

A lane accepts one update per cycle, and a second update to the same bin in the next
cycle. Its stages are listed below.

=======  ===================================================================================
Stage    Work
=======  ===================================================================================
U0       Issues the RF read of the bin's row
U1       Takes the read data, replaces it with the newest in-flight state for the same row,
         computes the next state, and decides cap and watermark hits
U2       Writes the next state into the RF, and queues row and link writes
U3       Holds the last written row and state
=======  ===================================================================================

The RF returns the old row when one row is read and written at the same edge. U1
therefore compares its row against U2 and U3 and takes the newer match. An update to
the same bin at distance 1 finds its predecessor in U2, at distance 2 in U3, and at
distance 3 in the RF itself, which was written one edge before the read. U3 follows
U2 also while U1 is stalled, so a U1 held by a stall keeps its resolved (merged)
state and uses it when it resumes. Updates to bins T, U and T on consecutive cycles
with a stall would otherwise lose the first T update. The reset walk writes through
U2, so U3 also holds the final walk write for the first update after reset. The
update loop (compare, bypass select, count, cap compare and next-state select) is
the critical path of the slice and lies beside the RFs.

A lane stalls on a full descriptor register, a full write queue, a link write not
yet accepted, or a missing prefetched chunk. The descriptor is written into the
register by U1 itself.

4.6 Cap
-------

A cap hit is ``count + 1 >= CAP`` for the append in U1. CAP is held to 1 to 1023 in
hardware, so the compare always fires before the 10-bit count wraps, also after CAP
is written below a bin's count. In the cycle of the hit the lane writes the empty
state with the next generation and passes the old chain to the flush engine as a
descriptor ``{tile, generation, head, tail, count, staged_ref}``, with the new
reference as the generation's last. When the count was odd, the new reference and
the staged one are first queued as a row pair, and the flush read of that row waits
until the pair has landed. A cap hit takes no new chunk, and where the
append is also a watermark hit, the cap wins. The flush engine never writes bin
state.

4.7 Watermark
-------------

A watermark hit is an allocation made while the free count is below
``WATERMARK + 3*LANES``. The free count includes the prefetched chunks, and takes
still in flight are counted out of it. The new reference is never the victim.

* When the allocating bin holds whole chunks (count 8k with k of 1 or more), those 8k
  references are emitted as generation g, and the new reference starts generation
  g+1 in the new chunk.
* Otherwise the bin was empty, and after this update the lane inserts a pipeline slot
  that reads and emits the largest bin it has seen.

Each lane keeps a register with the row and count of the largest bin it has seen. An
append that emits nothing writes the register when the register is empty, when it
names the same row, or when the new count is larger, so ties keep the older bin. The
register is cleared when its bin is emitted by a cap, a walk or a watermark hit on
whole chunks. A victim slot is inserted only when the register names another bin,
and an empty register inserts none. The request for a victim slot hands the register
to the allocating bin, so the next allocation under the watermark has a victim
again.

The margin of three chunks a lane follows from the pipeline. The victim slot of a
hit enters U0 behind the append that U0 already holds, and that append may need a
chunk too, so the hit lane needs two chunks before its victim is read. A cycle
without a hit starts with at least ``WATERMARK + 3*LANES`` free chunks and takes at
most LANES, so the next cycle starts with at least ``WATERMARK + 2*LANES``. Each of
the other lanes can hold two of them in its prefetch, where only its own appends can
use them, which leaves at least ``WATERMARK + 2`` for the hit lane. The first hit
therefore always reaches its victim slot, and every later hit has the flush of an
earlier victim pending.

A margin of two chunks a lane is not enough. With LANES = 2, WATERMARK = 1 and 5
free chunks at rest, one word allocates in both lanes without a hit, the allocator
refills lane 0 first, and lane 1 keeps one prefetched chunk with nothing left to
fetch. The next two appends of lane 1 allocate. The first hits and takes the chunk,
the second finds none and stalls in U1 ahead of the victim slot, and lane 0 holds the
last two chunks with no append to use them. No flush is pending, so the slice stops.

4.8 Flush engine
----------------

Each lane has one descriptor register, and the flush engine takes descriptors
from them in round-robin order. A lane writes its register only once the engine
has taken the previous descriptor. For each descriptor it walks the chain and
reads rows 0 and 1 of a chunk, then rows 2 and 3, from two banks at a time, which gives one four-reference beat per cycle. The
final beat carries the staged reference when the count is odd, sets the last flag on
the final reference, and zeroes the unused slots. After the walk the chain is spliced
onto the free list. The engine sends at most 16 beats that have not been retired,
and for each it keeps the epochs of its references for the live tracker.

5. Frame end and merge
======================

A frame-end command is broadcast like a primitive. When every earlier primitive of
the slice is binned, each lane walks its bins through the same pipeline, from bin 0 up
to the highest bin appended since its previous walk, and emits every bin that holds a
reference, with the next generation. Every bin above that limit is empty, so the
limit shortens the walk without changing a beat. The walk passes
down each lane's operation queue like an append. After a frame-end command the
coverage unit sends nothing more to the lanes until the marker is queued, so later
primitives wait behind the walk. When every lane has delivered the walk's last
descriptor and the last beat has left, the flush engine sends a marker (tile 4095,
generation 0, no valid reference).

The merge has one node per column, and the nodes are chained along the spine to the
east port register. Node k takes up to 2k generations from the node before it, then
one from slice k and one from slice k+4, and skips a source that has nothing to
send. Every slice therefore gets an equal share of the east port under full load.
Each slice output enters the merge through a two-entry buffer, so ``fl_ready`` comes
from a register at full rate. A node switches source only after a beat with a last flag or a marker, so the beats of
one generation stay together, and each slice's beats keep their order. Because a
tile belongs to one slice and each slice emits its bins' generations in order, each
tile's generations leave the east port in order without a search.

The merge absorbs the markers. It holds the later beats of every slice that has sent
its marker until all eight have arrived. The eighth marker leaves the east port as
the end-of-frame beat, and when that beat is taken the slices are released. No beat of the next frame can leave before it. For each beat
taken at the east port and each marker absorbed, the merge returns one
``fl_retire`` pulse to the owning slice.

6. Release
==========

6.1 Live tracker
----------------

Each slice counts live references in 16 epochs of 256 sequence numbers. A reference
is live from its append until its beat leaves the east port, which ``fl_retire``
reports back to the slice. When the ring must advance past an epoch that still holds
live references, that count moves to a separate fold counter, and a floor register
keeps the first sequence number of the oldest folded epoch. A retire of a reference
below the ring's base decrements the fold counter, and the floor is dropped when the
fold counter reaches 0.

The tracker files the references of each sent beat under their ring slots and marks
a reference folded when the ring folds its slot while the beat is in flight. It
selects the beat of the next retire one cycle ahead, so that the fold and floor
logic starts from registers. A ``fl_retire`` pulse must therefore reach the slice
port at least two cycles after its beat's transfer on ``fl_valid`` and ``fl_ready``.
The merge returns it three cycles after the transfer at the earliest.

Each slice reports ``rel_seq`` as the oldest of its floor, its oldest live epoch and
its oldest unfinished primitive, and ``rel_empty`` when it has none. A primitive stays
unfinished from its arrival until the coverage scan of its bounding box has ended and
the tracker has counted its last append. A word taken on the broadcast input in cycle
t is included in the report from cycle t + REL_LAG, with REL_LAG = 3.

6.2 Top minimum
---------------

The top keeps every word that it issues to the broadcast in its own minimum for 11
cycles after issue. That covers the broadcast delay to the farthest column, REL_LAG
and the register stages of the report. A hold of 9 cycles is too short and lets the
release pass an unbinned primitive. The minimum is taken over these words and the
reports of the slices that are not empty, wrap-aware and relative to the newest
accepted sequence number. With nothing live it is the newest accepted number plus 1.
The minimum never rises above a live reference or an unfinished primitive.

A slice reports a live reference by the first number of its epoch, so the minimum
can fall when an exactly reported primitive becomes a live reference. When every
number up to 299 has retired and primitive 300 is accepted, the minimum is 300, and
once 300 is appended its slice reports 256. ``release_seq`` is therefore a register
that takes a new minimum only when it lies ahead in the wrap-aware order
(``(minimum - release_seq) mod 2^24`` below 2^23). A value once released was a valid
bound, and every number that becomes needed later is newer, so the register stays a
valid bound. The compare adds one register stage after the minimum.

The resets load the register directly. A core reset alone leaves nothing referenced,
so while it is in effect ``release_seq`` is loaded with the expected sequence number,
the newest transferred number plus 1. The newest number is held through the core
reset and also counts a word transferred at the edge where the reset takes effect.
When the core domain sees the core reset and the synchronized fabric reset in effect
together, as at power-up, the newest number is set to 2^24 - 1 and ``release_seq`` to
0, so the first sequence number is 0. The sequence check of ``prim_in`` compares each
word with the newest number plus 1 and runs on across a core reset alone.

6.3 Release span
----------------

A bin below its cap can hold a reference for any number of primitives, which would
flip the wrap-aware comparison after 2^23 of them and could deadlock a full primitive
buffer. When the newest sequence number that a slice has received passes its own
report by more than RELEASE_SPAN, the slice runs the frame-end walk without a marker.
Old references then retire without new primitives. RELEASE_SPAN is held below 2^23
and must also be set within the primitive buffer's size.

A walk starts once when the report falls behind. Another starts when the report has
caught up and falls behind again, or when more cycles than RELEASE_SPAN, at most
2,047, have passed since the last walk started while the report still lags. The
second rule is needed because a reference appended to a bin that a walk has already
passed is reported by the first number of its epoch. It can then hold the report
more than RELEASE_SPAN behind on its own, so the first rule would never start
another walk. The rule counts cycles rather than words, because a full primitive
buffer sends no more words until that reference has left.

The walk bound of the interface (section 6) follows from the terms in the following
table, counted for a reference of word s in words accepted at the top, which are at
most one a cycle. A walk passes down each lane's operation queue like an append, so
it emits every reference whose word reached the coverage unit's W stage before the
walk did. A reference appended behind a walk belongs to a word that was at most 16
words behind the slice's newest number when that walk started, so the next walk
covers it. W sends a word only while every lane's operation queue has space, also a
word that covers no tile of the slice. A walk stays at the head of its lane's queue
until it reaches its last bin, and further walks and appends queue behind it, so a
walk that fills a queue holds every later word at W for up to one walk (256 bins at
LANES = 2). Words then queue in the slice's input FIFO until it is full, and the
broadcast, which sends only while every slice has a credit, stops the binner's
input. The table's terms count cycles, and no word is accepted while the input is
stopped, so a stopped input adds no term.

===========================================================  ===================
Term                                                         Words, at most
===========================================================  ===================
Word s behind the slice's newest number when the walk        16
that missed it started (port register, 12-entry FIFO
whose head is S1, S2 to S4)
Cycles before the re-arm, and the accept cycle and three     RELEASE_SPAN + 5,
register stages of the request                               at most 2,051
Wait for the W stage behind a box scan, which fills the      16
slice's pipeline and stops its input
Walk up to the reference's bin (256 bins at LANES = 2)       1,279
and the beats ahead of it at one a cycle, fewer than
1,024 references stored
Merge chain and the words between the top and the slice      13
===========================================================  ===================

The sum is RELEASE_SPAN + 1,329 for RELEASE_SPAN up to 2,046 and 3,375 above it, so
the bound of RELEASE_SPAN + 2,048 holds for every RELEASE_SPAN from 1 while no other
slice has beats at the east port. Beats of other slices are not in the table. The
merge gives each slice one generation in each of its rounds (section 5), so every
generation ahead of the reference can wait for one generation of each other slice,
and other slices that keep the east port busy stretch the bound by up to that
factor (design review, row R20). A full primitive buffer still drains, because no
new words arrive and the walks need none.

While the report lags, walks start at most once every min(RELEASE_SPAN + 1, 2,047)
cycles, and each walks only up to the highest bin appended since the last one. At
the reset value of RELEASE_SPAN no walk starts in the bench's workload, append burst
or frame drain, so the throughput figures are those of a design without the walk.

7. Configuration
================

The AHB-Lite slave runs on ``fabric_clk`` and holds the fabric copy of CAP, WATERMARK
and RELEASE_SPAN. A configuration write is carried to the core by a request and
acknowledge handshake through two-flop synchronizers, with the whole configuration
held stable on the crossing bus until the acknowledge returns. The core registers
the values and drives them to the slices as ``cfg_*``, which change only when a
handshake delivers them. Each slice takes ``cfg_*`` into port registers without a
reset, so that every input pin drives a flop directly, and decodes CAP and WATERMARK
in a second register, which has one. A change of ``cfg_cap`` or ``cfg_watermark``
takes effect two cycles after it reaches the slice port. The core copies are cleared
by the same core reset one cycle ahead of the slice, so the port registers still hold
the reset values in the first cycle after the slice leaves reset. ``bc_valid`` and
``fl_retire`` are registered in the same way, behind the top's column and retire
registers. A status read takes a fresh snapshot of the status and counters through
a second handshake and waits for it. The snapshot loads only outside a core reset,
and its acknowledge follows the request alone, so the snapshot is held from the
acknowledge until the request falls, also across a core reset.

Each side of the configuration handshake waits until the other side's synchronized
reset status shows it out of reset and idle, so a reset of one side never leaves a
stale acknowledge for the next write. After a core reset the fabric side sends the
whole configuration again before ``prim_ready`` rises. Until that resend arrives, the
core copies of CAP, WATERMARK and RELEASE_SPAN hold their reset values. The
configuration is meant to
be written while the binner is idle. A write during traffic takes effect in each
slice at some cycle within its handshake, and bins already above a lowered CAP are
emitted at their next append.

8. Resets
=========

Both reset ports are asynchronous at the pins and are taken in by one reset
synchronizer for each clock. Every flop is reset synchronously, because ASAP7 scan
flops have no asynchronous reset. The core reset reaches the slices through a
pipelined distribution register, so the slices leave reset a few cycles after the
top. The clock-gate wrapper ORs its domain's reset into the enable, so gated
registers such as the input FIFOs and write queues see the reset.

A reset takes effect at the fourth clock edge after its port falls and is released
three edges after the port rises. A reset of the core domain alone clears all
binning state. After it each lane writes the empty state into every row of its RFs,
unused rows included, and the allocator restarts its bump pointer. Each slice then
raises ``st_init_done``. At LANES = 2 a lane writes the 256 rows of its two RFs, and
the flag rises about 261 cycles after the slice leaves reset. At LANES = 4 a lane
writes the 128 rows of its one RF, and the flag rises after about 133 cycles. Until
all eight flags are set and the configuration has been sent again, ``prim_ready`` and
``flush_valid`` are low and an AHB access to a core-domain register ends with an
ERROR response. ``prim_ready`` rises within 400 cycles of the later of ``core_rst_n``
rising and the end of the fabric reset, while ``fabric_clk`` runs.

A reset of the fabric domain alone returns the AHB registers to their reset values
and abandons a handshake in flight. The core keeps its last configuration until the
next write that starts a configuration handshake (a configuration write or a write
of 1 to STATUS bit 0), and binning continues. ``release_seq`` and the expected
sequence number are not changed.

The core domain takes the fabric reset status from the synchronizer that already
serves the configuration handshake, and treats a core reset that it sees together
with that status as a power-up (section 6.2). The fabric reset reaches the core
domain at most three fabric edges and three core edges after ``fabric_rst_n`` falls,
which is 3 x 2.5 + 3 x 1.25 = 11.25 ns, and the core reset stays in effect at least
two core edges (2.5 ns) after ``core_rst_n`` rises. Both reset ports must therefore
be low together for at least 8.75 ns. The release compare has no ready flags, so the
restart must also reach the candidate register before the core reset ends, which
takes six core edges from the newest-number register. The interface requires an
overlap of 8 fabric cycles (20 ns), which puts the restart at least 11.25 ns, or 9
core cycles, before the end of the core reset. A core reset alone lasts at least 8
cycles and covers the same six edges. With a shorter overlap the two resets can act
as resets alone, and ``release_seq`` is undefined after power-up.

9. Clocks, modes and scan
=========================

The clocks are listed below.

==============  ========================  ==========  ========  =============  ============
Clock           Port                      Functional  Shift     Setup          Hold
                                          period      period    uncertainty    uncertainty
==============  ========================  ==========  ========  =============  ============
``core_clk``    West edge of the top,     1.25 ns     10 ns     38 ps          10 ps
                ``core_clk`` of a slice
``fabric_clk``  South edge of the top     2.5 ns      10 ns     75 ps          10 ps
==============  ========================  ==========  ========  =============  ============

The modes are ``func`` and ``shift``. In ``func`` the scan enable is held at 0 by case
analysis. In ``shift`` both clocks run at 100 MHz and the scan enable is timed at that
period, since it switches between shift and capture. The two clocks are asynchronous, and
every crossing between them is a two-flop synchronizer or handshake data held stable
until the synchronized request arrives.

Every flop is a scan flop except the synchronizer stages. Each slice has four chains.
At the top, chain k (0 to 15) runs through chain ``k mod 4`` of the lower slice k/4,
then the same chain of the upper slice k/4 + 4, and then through the top flops of
column k/4 to ``scan_out[k]``. Chain 16 holds the fabric-domain flops. Clock gates
are wrappers around the ICG cell with its test enable on ``scan_en``. They gate the
broadcast stages, the input FIFOs, the write queues and idle lanes.

The RTL joins the slice segments of each chain, so the synthesized netlist already
carries every slice scan pin on its final net, and ``scan_out[k]`` is the upper
slice's chain output until the top flops are stitched. Scan insertion at the top then
swaps the top's flops to scan flops and links them behind the upper slice, and never
rewires a slice pin. Equivalence against the synthesized netlist therefore compares
every slice input, and only ``scan_out`` is left to the shift simulation.
``scan_out[16]`` is tied to 0 until chain 16 is stitched.

10. Floorplan
=============

10.1 Top
--------

The top outline is about 754 x 350 um (section 11.4). The lower row holds slices 0 to 3 in R0, from
west to east, and the upper row holds slices 4 to 7 mirrored about the x axis, so
every slice's port edge faces the spine. The spine is a horizontal band of about
40 um between the rows. It holds all top logic, the west and east port registers,
and the clock trunk (section 11.6). Channels between neighbouring slices are 10.8 um
wide, against a limit of 12 um. The three channels of the lower row hold
standard-cell rows, and the south pins sit on M5 at their mouths. The upper channels
hold no rows and are blocked on M1 to M6. The layers are used as follows.

==========  ======================================================================
Layers      Use
==========  ======================================================================
M1 to M6    Slice signals and the slice power grid, supply pins on M6
M1 to M7    Top signals and the south pins (M5). M6 in the spine carries the long
            buses and the clock trunk, whose non-default rule on M6 and M7 is
            three times the minimum width and twice the spacing
M8, M9      Top power mesh, fed from bumps on M9
==========  ======================================================================

The trunk width is an odd multiple of the minimum because the kit's width rules on
M6 and M7 forbid an even one.

The south edge carries 167 pins, which lead to the fabric-domain logic and the
chains' top flops in the spine, about 150 um away across the lower slices. A port net
of that length, driven at the pin by a ``BUFx2`` and carried on M7 to a buffer in
the spine, reaches 0.70 ns of slew at SS against the Liberty limit of 320 ps. Every
south pin therefore sits at a channel mouth, and its own buffer stands in the
channel rows within 4 um of it. Repeaters in the channel carry the net on to the
spine. The scan pins of columns 0 and 1 use the western channel and those of columns
2 and 3 the eastern one, and the remaining pins are shared out so that each channel
holds 55 to 57. At a pitch of 0.144 um (three M5 tracks), 57 pins take 8.1 um of the
channel's 10.8 um and stay 0.5 um clear of each slice edge.

A net from the fabric registers to an outer channel can still run along the foot of
a slice, where no row holds a repeater. Four ``ahb_hrdata`` outputs in the western
channel remain 20 to 27 ps over the slew limit at global route for that reason.

About 630 long horizontal wires cross the middle of the spine (the broadcast word,
the merge chain, credits, retires and release reports). A 40 um band gives 833 M4
tracks and 625 M6 tracks, against about 82% use of a 30 um band.

10.2 Slice
----------

The slice outline is 175.9 x 149.0 um (section 11.3). In R0 the port edge is the
north edge, and the clock pin is at its centre. The eight bin-store banks stand in a
row along the south edge, in pairs whose pin edges face a shared routing channel (MY
on the left, R0 on the right). Channels too narrow for tapped rows are placement
blockages. The four bin-state RFs stand in the middle band, two beside each lane, and
the two link SRAMs beside the allocator. The input FIFO, coverage test, live tracker
and flush output lie in the north band next to the ports. Macros sit flush with the
core edge or leave rows of at least 14 um for taps. The floorplan script finds macros
by master name and places them from computed coordinates.

10.3 Top power grid
-------------------

The top's grid carries the supply from the bumps on M9 to the slices' M6 supply pins
and to the rails of the standard-cell rows. The bumps stand 50 um apart on each rail,
with VDD and VSS offset by half a pitch in both directions, and each 16 um pad lands on
three M9 straps 6 um apart. M8 carries the current sideways to those straps, and M7
joins M8 to the slices' M6 pins and to the via stacks that rise from the M1 and M2
rails in the spine and the lower channels. The straps are listed in the following
table.

=====  ==========  ==========  ===============  =====================================================
Layer  Direction   Width (um)  Pitch (um)       Placement
=====  ==========  ==========  ===============  =====================================================
M7     vertical    0.544       11.67 each rail  A VSS and a VDD strap 0.256 um apart on either side of
                                                every slice's and every channel's centre line
M8     horizontal  2.0         6.0 each rail    VDD and VSS alternating, 1.0 um apart
M9     vertical    3.6         50 each rail     Three straps 6 um apart under each column of pads
=====  ==========  ==========  ===============  =====================================================

The M7 pitch is the slice column pitch (186.72 um) divided by 16, so every slice and
channel sees the same straps. The static analysis draws each slice's whole power at
the middle of its M6 supply straps, and the strap pair on the centre line takes that
current up to M8 after 0.4 um of M6. What remains is mostly M8 carrying each slice's
current to bump straps that stand up to 22 um from its centre line, so M8 is at its
widest (2.0 um) and closest spacing. The M7 straps take about 12% of the M7 tracks,
which top signals share. M8 and M9 carry no signals. Vias between grid layers use a
cut pitch of 0.078 um up to M7 and 0.114 um from M8 to M9, which the DRC deck's V6 and
V8 spacing rules need.

11. Sizes and margins
=====================

11.1 Cell counts
----------------

The slice was planned at 26,000 cells by the unit estimate below. A flop counts as
one cell, and repair buffers are counted apart.

======================================  ========  ===================================================
Unit                                    Cells     Basis
======================================  ========  ===================================================
``slice_in``                            4,700     12 x 256 FIFO flops, read multiplexer, input register
``coverage``                            5,200     Six small multipliers, 12 edge adders, 5 stages
``update_lane`` (4)                     4,000     About 250 flops and 750 gates per lane
Bin-store write path                    3,000     Lane write queues, eight bank arbiters and ports
``chunk_alloc``                         1,100     Pointers, free count, prefetch, link arbiters
``flush_engine``                        3,000     Descriptor registers, output FIFO, 16 beats of epochs
``live_tracker``                        1,600     16 epoch counters, fold counter, floor
Ports, clock gates, control             600       Output registers, configuration registers
Hold and repair buffers                 2,800     SRAM input hold and long-net repair
Total                                   26,000
======================================  ========  ===================================================

Synthesis in the ORFS flow with the approved cell list at the slow corner, before
scan insertion and repair, gives the counts below. The locked ceilings are 52,000
cells for a slice and 24,000 for the top.

==============================================================  ==========  ==========
Synthesis                                                       Cells       Flops
==============================================================  ==========  ==========
Slice, LANES = 4                                                56,678      9,911
Slice, LANES = 2                                                43,173
Slice, LANES = 2, input FIFO trimmed, slice inputs registered   39,518
Top, slices as black boxes                                      23,771      7,383
==============================================================  ==========  ==========

At LANES = 4 the slice is above its ceiling, so LANES = 2 is built. The input FIFO
keeps 227 of the 256 bits of a word, because the slice discards the reserved bits
and the pixel bits below the tile size at its input. The top has 7.0% SLVT cells.
Its unit estimate, with the west port register, the three-entry skid buffer of
``prim_in`` and the broadcast stages, is about 19,000 to 24,000 cells. The
synthesized count leaves 229 cells below the ceiling, so spine repeaters and hold
buffers are checked against it on the placed top. The slice has 14 SRAMs (4 RFs, 8 banks and 2 link SRAMs), so
the top holds 112. The planned and built figures are compared below.

==========================  ======================  =============================
Item                        Planned                 Built
==========================  ======================  =============================
LANES                       4                       2
Slice cells                 26,000                  39,518 (synthesis)
Top cells                   12,000                  23,771 (synthesis)
Binner cells                220,000                 About 340,000
Slice outline               160 x 135 um            175.9 x 149.0 um
Top outline                 690 x 322 um            About 754 x 350 um
Top clock insertion share   320 ps                  330 ps
==========================  ======================  =============================

11.2 Macro area
---------------

The macro area of one slice follows from the LEF outlines below.

========================  ===============  =====  ===========
Macro                     Outline (um)     Count  Area (um2)
========================  ===============  =====  ===========
``fakeram_256x64``        16.72 x 42.00    8      5,617.9
``fakeregfile_128x64``    8.36 x 33.60     4      1,123.6
``fakeram7_256x32``       8.36 x 42.00     2      702.2
Total                                      14     7,443.7
========================  ===============  =====  ===========

11.3 Slice outline
------------------

The slice flow sizes the outline from the synthesized area at 53% utilization, with
the aspect of 1.185 that lets eight slices tile the top in two rows of four. Flops
count at the size of their scan version, because scan insertion swaps them before
placement. The synthesized slice at LANES = 2 has 6,061 um2 of cells counted so, and
with 7,444 um2 of macros the core needs (6,061 + 7,444) / 0.53 = 25,481 um2. The core
is 173.77 x 146.88 um, and a margin of 1.08 um on each side for the pins gives a die of
175.9 x 149.0 um. The width holds the eight banks along the south edge
(8 x 16.72 = 133.8 um) with the four shared pin channels and the edge rows. The
height holds the 42 um bank row, the 33.6 um RF band and the north band for the FIFO
and coverage logic.

The outline is now a fixed figure in the floorplan script, so that a reasoned RTL change
moves neither the slice nor the top. The 53% is therefore held where the outline defines
it: the scan-swapped synthesized cells plus the memories over the core, as placement
receives them (database 3_scan), without taps, fill or decap. Cells that drive
nothing, left by output ports of kept modules that no parent reads, are removed at the
floorplan, and the tied pins of each memory share one tie cell of each kind. The
project's area check and the floorplan check in CI both fail above 53% on that
figure. The clock tree, repair buffers and taps come on top of it
during placement and routing, and the check reports the routed figure and that growth
beside it (56.5% routed, 3.4 points over the placement input, in run slice-route-2).

The placement of this slice at the slow corner (run slice-place-3) is listed below.

==========================  ==============
Result                      Value
==========================  ==============
Worst setup slack           +8.3 ps
Total negative slack        0
Utilization                 53%
Die                         175.9 x 149.0 um
==========================  ==============

11.4 Top outline
----------------

Four slices and three channels give a width of 4 x 175.9 + 3 x 12 = 739.6 um, and
7 um at each end for the port pins and rings makes about 754 um. Two slice rows and
the spine give a height of 2 x 149.0 + 40 = 338.0 um, and 6 um at each edge makes
about 350 um. The aspect is 2.15:1.

11.5 Input FIFO depth
---------------------

The top sends a broadcast word only while it holds a credit for every slice, so each
slice's FIFO must cover the credit round trip of its column to sustain one word per
cycle. For the farthest column (3) a credit spent in cycle 0 is usable again after
the following register stages.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
Broadcast stages of columns 0 to 3                     4
Slice input register                                   1
FIFO write, the word can be popped at once             1
``bc_credit`` register                                 1
Credit return stages of columns 3 to 0                 4
Credit counter and its non-zero flag                   1
Total                                                  12
=====================================================  ======

FIFO_DEPTH is therefore 12, and the top's credit counters reset to 12. A
``bc_credit`` pulse of column k in cycle c can be spent in cycle c + k + 2. The FIFO
holds 12 x 227 = 2,724 flops in each slice, which is the largest single item of the
slice cell budget.

11.6 Clock insertion and skew
-----------------------------

The insertion delay from the core port to any register or memory clock pin is
limited to 595 ps, and to 350 ps within a slice. The top's trunk must reach every
slice clock pin within 330 ps of the port at SS, with the eight pins within 20 ps of
each other (derived below), which leaves 595 - 330 = 265 ps for the slice. Of these,
10 ps is kept for the difference between the clock-tree stage's wire estimate and
the routed slice, so every sink of a slice,
memory clock pins included, must be reached within 255 ps of the slice clock pin at
SS. The sum is 330 + 255 = 585 ps, 10 ps inside the 595 ps limit. Top flops are
balanced to the same 585 ps.

The trunk is a binary tree of ``BUFx24`` on the spine centre, balanced by
construction. From a root beside the west port it runs through one repeater to the
centre of the spine, splits there to one buffer between each pair of columns, and
splits again to one buffer above each column. Every slice clock pin therefore sees
five buffers and the same 667 um of wire. That is 646 um along the spine, the
distance from the port to the farthest column, and 20 um from the spine centre to
the pin. Runs of up to 190 um are left without a repeater, because at SS a repeater
costs more than it saves on a shorter run. Each column buffer drives the two slice
pins of its column and nothing else, so the eight leaves carry equal loads. The
column's registers hang on a second buffer beside it, and a register tree that needs
an earlier clock is fed from the root or centre net, which every pin shares. A top
clock gate whose registers lie in several columns is cloned once for each further
column, and every gate then stands at the centre of its own registers, where its
tree's root is built, so that the gate never drives a long wire to that root; the
enable, a data net, takes the distance. The trunk runs on M6 and M7 at three times the minimum width and twice the spacing, and
the router keeps it on M5 to M7.

The stages of the trunk and their delays at SS on global routes are listed below.
A run's wire delay is taken from the buffer's output to the next buffer's input, and
the arrival is at the stage's input.

============  ===============  ==========  ===========  ==========  ===============
Stage         x (um)           Run (um)    Buffer (ps)  Wire (ps)   Arrival (ps)
============  ===============  ==========  ===========  ==========  ===============
Root          3                183         36           16          12
Repeater      186              183         42           20          63
Centre        369              2 x 187     52           23 to 28    126
Pair          182, 556         2 x 94      52 to 54     11 to 13    200 to 206
Column        89 to 649        2 x 20      39           3 to 5      264 to 273
Slice pin                                                           305 to 316
============  ===============  ==========  ===========  ==========  ===============

The stages sum to 305 to 316 ps. The 330 ps allowance keeps 14 ps above the latest
pin for detailed routing and extraction. The 20 ps allowance for the spread keeps
9 ps above the 11 ps measured, most of which comes from the centre's two branches,
whose routes differ. A second build of the same trunk spread by 4 ps.

Inside a slice every register sits below the same six cells, listed below. At about
30 to 45 ps a stage at SS, with the wires of a 176 x 149 um slice, the six stages
take about 230 to 255 ps.

======  ====================================  ==================================
Stage   Cell                                  Placed at
======  ====================================  ==================================
1       Root buffer                           The clock pin
2       Centre buffer                         The centre of the trunk buffers
3       Trunk buffer                          The centre of its branch buffers
4       Branch buffer                         The centre of up to 8 groups
5       Group: clock gate or ungated group    The centre of up to 60 registers
        buffer                                within 50 um
6       Leaf buffer                           The centre of up to 24 registers
                                              within 24 um
======  ====================================  ==================================

A clock gate with more registers, or with registers spread wider, is cloned once
for each part, and every clone takes all the inputs of its gate.

A memory hangs on a branch through a single ``BUFx12f`` beside its clock pins, in
place of stages 5 and 6. Its clock therefore arrives about 20 ps ahead of the
register mean, which covers most of the hold of its inputs (section 11.12). The
figures of the clock-tree stage at SS, with placement wire estimates and timed from
the slice clock pin, are listed below.

=====================================  ===============  ===============
Figure                                 Measured         Limit
=====================================  ===============  ===============
Registers, earliest to latest (ps)     204.7 to 265.7   255
Register mean (ps)                     242.7
Memory clock pins (ps)                 212.8 to 234.9   255
Skew over registers and memories (ps)  61.0             60
Clock slew at TT (ps)                  51.4             60
Worst setup slack (ps)                 +3.0             0
Worst hold slack at FF (ps)            +8.4             0
Hold buffers                           4,375
=====================================  ===============  ===============

The latest registers are gated ones, because the clock gate's stage takes about
40 ps against 20 to 30 ps for an ungated group buffer. They miss the 255 ps target
by 11 ps. Of the hold endpoints before repair at FF, 3,486 are scan inputs, 351 are
data inputs of registers and 87 are memory inputs, so the hold buffers serve the
scan chains and not the memories. Only 493 of the scan inputs have negative slack,
and the others fall inside the 10 ps repair margin.

Skew is limited to 100 ps overall. Within a slice it is limited to 60 ps at SS over
the register and memory clock pins together, which leaves 40 ps for the spread of the
eight slice clock pins and for the top flops. Clock slew is limited to 60 ps at the
typical corner, which the leaf size above is chosen for.

11.7 Static IR drop
-------------------

The drops of the two levels add, so the 2.5% limit is shared out. The slice takes
0.6%, measured from its M6 supply pins over at most 160 um of its own grid. The top
takes 1.9%, from the bumps on M9 through the mesh of section 10.3 to the slice pins,
and it carries the current of all eight slices. The top's analysis draws each slice's
power, as measured by the slice's own sign-off run on the workload, at the middle of
that slice's M6 supply straps. That run measured 75.3 mW at SS (120 mA at 0.63 V),
against about 46 mW by the estimate of section 11.8. Without the slice's run the top's
check cannot pass. The sum is 0.6 + 1.9 = 2.5%. Bumps are modelled as pad areas, five
points 4 um apart along each of the three M9 straps under a 16 um pad, because point
sources would overstate the top's drop.

11.8 Power
----------

The power is estimated from the macro figures of the requirements and a logic
estimate of 0.5 uW per cell at 800 MHz with the workload's activity. These are
estimates, and the sign-off run on the workload's activity replaces them.

============================  =======  ==========  ===========
Item                          Count    Each (mW)   Total (mW)
============================  =======  ==========  ===========
``fakeram_256x64``            8        2.0         16.0
``fakeregfile_128x64``        4        2.0         8.0
``fakeram7_256x32``           2        1.0         2.0
Slice logic                   39,518   0.0005      19.8
Slice                                              45.8
Eight slices                  8        45.8        366.4
Top logic                     23,771   0.0005      11.9
Binner                                             378.3
============================  =======  ==========  ===========

11.9 Flush latency
------------------

The requirements limit the time from a cap hit to the first flush beat to 17
cycles without contention, and the front end's ordering fence assumes it. The path is
counted below for a slice of column k, with ``flush_ready`` held high.

======================================================  ======
Step                                                    Cycles
======================================================  ======
Cap decision in U1 to ``fl_valid`` at the slice port    4
Slice transfer to ``flush_valid`` at the east port      5 - k
Total                                                   9 - k
======================================================  ======

The second step holds the merge input buffer, the nodes from column k to column 3
and the east port register. The latency is at most 9 cycles, in column 0, which
leaves 8 cycles of margin. The cap decision is not visible at the ports. It lies
FRONT_DEPTH cycles after the west-port transfer of the word that brings the bin to
CAP, and the testbench subtracts that number. FRONT_DEPTH is ``12 + k``, counted
below, so a one-tile word that caps its bin has its first beat on the east port 21
cycles after its own transfer in every column, and ``flush_latency_cycles`` is 9.

======================================================  ======
Step                                                    Cycles
======================================================  ======
West port transfer to the slice port of column k        3 + k
Slice port to the cap decision in U1                    9
Total                                                   12 + k
======================================================  ======

The first step holds the west port register, the skid buffer and the broadcast
stages of columns 0 to k. The second holds the slice input register, the FIFO, the
coverage stages, the window and lane distribution registers, U0 and U1.

11.10 Throughput
----------------

The west port takes one word per cycle, the lanes make LANES (2) appends per slice
per cycle, and the east port carries four references per cycle. A sustained input
rate is therefore bounded by ``4 / R`` words per cycle, where R is the average number
of references per primitive. A workload of one- and two-tile primitives has R of 1.5
and is bounded only by the west port. A primitive that covers a 2x2 window in every
slice has R = 32, and once storage fills it is bounded to 4 / 32 = 12.5%, so such
traffic measures the append rate from empty and not the sustained rate.

On average a lane writes one row every second append and one link word every
eighth, so two lanes load eight single-port banks with about 1 write per cycle, and
a flush adds 2 reads per beat. Lanes in step can aim their rows at one bank, which
then takes one write per cycle, so the lane write queues must absorb the bursts. A
drain sends one beat per cycle when the counts are multiples of four, because each
beat is one row pair.

The throughput figures of the testbench are defined below. Each must reach 95%.

==========================  ===============================================================
Figure                      Definition
==========================  ===============================================================
``prim_rate_pct``           Primitives accepted per 100 cycles in a sustained window of
                            one- and two-tile primitives (at most three references per
                            primitive on average, CAP a multiple of four), east port
                            always ready
``append_rate_pct``         Appends per slice per cycle as a percentage of LANES (2),
                            over 512 cycles from empty, with primitives that cover a 2x2
                            window in every slice
``flush_rate_pct``          Beats per 100 cycles during a frame-end drain of bins whose
                            counts are multiples of four
==========================  ===============================================================

The testbench runs on the RTL give the figures below.

==========================  =============  ======  =======
Figure                      Run            Result  Target
==========================  =============  ======  =======
``prim_rate_pct``           workload       100     95
``append_rate_pct``         append_burst   100     95
``flush_rate_pct``          frame_drain    98.2    95
``flush_latency_cycles``    cap_latency    9       17
==========================  =============  ======  =======

11.11 Port budgets
------------------

The top's ports are timed at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF.
Port budgets count from the mean clock arrival at the port registers, so the clock
insertion cancels. Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs load 5 fF.
The internal share is the period less the outside delay and the setup uncertainty.
The budgets are listed below.

=====================================  =========  ========  ========  ===========  ========
Ports                                  Direction  Clock     Period    Outside      Inside
=====================================  =========  ========  ========  ===========  ========
``prim_valid``, ``prim_data``          in         core      1,250 ps  500 ps       712 ps
``prim_ready``                         out        core      1,250 ps  500 ps       712 ps
``flush_ready``                        in         core      1,250 ps  625 ps       587 ps
``flush_valid``, ``flush_data``        out        core      1,250 ps  625 ps       587 ps
``release_seq``                        out        core      1,250 ps  675 ps       537 ps
``ahb_*`` inputs and outputs           both       fabric    2,500 ps  1,250 ps     1,175 ps
=====================================  =========  ========  ========  ===========  ========

Hold uncertainty is 10 ps on both clocks. The west and east port registers sit at
their edges of the spine, so the inside share covers the pin wire, the driver and one
register.

Every slice port except ``fl_ready`` is registered at the slice edge, so a path
between a slice port register and a top register crosses the slice's pin wiring,
the spine and nothing else. The slice keeps 250 ps of the 1.25 ns for its side, and
the spine gets the other 1,000 ps. The slice constraints therefore give every slice
input and output a maximum outside delay of 1,000 ps and a minimum of 0 against the
core clock. The slice's 250 ps includes its 38 ps setup uncertainty, so 212 ps remain
for the pin wire and the register. The spine's 1,000 ps holds one register stage per
column over at most about 200 um of M6, which takes about 80 ps.

``fl_ready`` steers the output stage directly. It loads the 144-bit output register
and the flops of ``fl_valid`` and the transfer, so its fanout inside the slice is
about 150 loads. It comes from a register of the merge node in the spine next to the
slice's port edge, so it gets 600 ps of the cycle outside and the slice keeps 650 ps.
At 250 ps inside, the first clock tree of the slice missed this path by 89 ps.

11.12 SRAM input hold
---------------------

Each slice has 1,252 macro inputs besides the clock pins (592 on the banks, 576 on
the RFs and 84 on the link SRAMs). Their hold requirement is about 50 ps at every
corner. It is met by placing each driving register next to its macro and by the
clock arriving at the macros before the buffers of the register side, not by delay
buffers alone, because 1,252 buffer chains would cost area that the 53% utilization
does not hold.

12. Verification
================

12.1 Reference model
--------------------

The specification and a Python reference model (``model/binner_model.py``) come
before the RTL. It applies the same policies as the RTL: LANES = 2 with the mapping of
section 3, the watermark compare against ``WATERMARK + 3*LANES``, and the victim rule
of section 4.7. The model works at transaction level with no cycles. Flushes complete
at once, a word's tiles are appended in raster order, and the watermark and
release-span rules act on the state after each word. Its generation boundaries
therefore match the RTL only while neither rule acts. It keeps ``release_seq`` as a
register that moves only ahead, set to 0 with the expected number by ``reset`` (both
resets) and loaded with the expected number by ``core_reset``. Its stream check compares
each tile's references per frame exactly and compares generation boundaries only
when asked to. The model's generator writes the primitive streams of
``tests/cases/``.

12.2 Protocol models
--------------------

The ordering of references, generations, chunk reuse and release is model-checked in
Murphi. One model covers the messages between lanes, bank queues, allocator, flush
engine, merge and release, and one covers the lane pipeline cycle by cycle with its
bypass and the order of a flush read behind queued writes. Their sizes, run times, omissions and
counterexamples are given in the protocol models document. The rules that they fixed
are part of this specification and are listed below.

===  ================================================================================
No.  Rule
===  ================================================================================
1    The coverage unit issues a word to all lanes together, and issues the next word
     only when every lane has taken its part, so tracker increments arrive in
     sequence order.
2    After a frame-end command no later word is issued until the marker is queued
     behind the walk's last descriptor.
3    The live-tracker increment is made with the append, and a primitive stays in the
     slice report until its last increment.
4    A row write enters its bank queue no later than the descriptor that covers it
     enters the descriptor register.
5    The free count that the lanes compare is a register loaded every cycle, and each
     lane takes at most one grant per load. The compare is against
     ``WATERMARK + 3*LANES`` because of the prefetch and the append ahead of a
     victim slot (section 4.7).
6    The top drops its own copy of a primitive only when a slice report that includes
     it has been loaded into the release minimum.
7    A cap hit takes no chunk, and the new reference travels in the descriptor.
8    The largest-bin register keeps the older bin on a tie, and a victim is emitted
     only if it still holds a reference when its slot is read.
9    A stalled U1 captures its merged state in every cycle and uses it on resuming.
10   The reset walk writes through U2, so U3 holds the final walk write.
11   A flush read of a row returns the newest write to it. The RTL holds the read
     while a write to the row is pending.
===  ================================================================================

12.3 Testbench
--------------

The self-checking testbench is written from this specification and the interface
document. It checks each tile's order and completeness, generations, caps, release
safety, both resets alone in mid-traffic, and an access in the first cycle after
each reset. Its runs print the figures of section 11.10, and its workload run gives
the activity for power. The runs are listed below.

=================  ================================================================
Run                Content
=================  ================================================================
workload           Sustained one- and two-tile primitives, ``prim_rate_pct``
append_burst       2x2 windows in every slice from empty, ``append_rate_pct``
frame_drain        Frame-end drain of one-chunk bins in every slice, then of
                   two-chunk chains in one lane of slice 0 alone, ``flush_rate_pct``
                   as the lower rate, at least 95 on both
cap_latency        Cap hits with no other flush, ``flush_latency_cycles``
bypass_distance    One bin at distances 1, 2 and 3 and across stalls
watermark          WATERMARK 511, at which every allocation is a watermark hit
                   and each victim is checked, then storage held at the
                   watermark, victims and recovery, WATERMARK 1 and 2 with fresh bins allocating in both lanes at 4 to 8 free
                   chunks, and with the east port stalled
frame_order        Back-to-back frames with an uneven drain and CAP = 1
release_fold       One live reference after everything older retired, at many
                   places in its epoch, one beat held at the east port while the
                   ring folds its epoch, held beats retired one to four slots
                   after a fold of each ring slot, then one
                   reference held while the epoch ring folds
release_span       A small RELEASE_SPAN that forces the walk, then one reference
                   appended behind a walk at RELEASE_SPAN 1, 2, 40, 200, 255, 256
                   and 600, each gone within RELEASE_SPAN + 2,048 words, with the
                   primitive buffer model full at 200 to 400 entries, and in the
                   walking lane at RELEASE_SPAN 300 and 400, where it must not
                   leave before a second walk may start
core_reset         A full primitive buffer of 4,096 entries and a core reset alone,
                   both resets with the shortest overlap, then a core reset alone
                   in mid-traffic and an access in the first cycle after, and a
                   status read with the core reset falling 0 to 25 ns after its
                   address phase in 0.2 ns steps, each answered ERROR or OKAY with
                   the count from before the reset
fabric_reset       Fabric reset alone while idle and in mid-traffic, access in the
                   first cycle after
cap_limits         CAP at 1 and 1023, CAP written below live counts, and a bin
                   one short of CAP behind a blocked east port while the lane
                   takes other appends, and boxes that start off the screen (first
                   column 80 or 125 to 127, first row 50 or 125 to 127), which
                   append nothing, and boxes whose last row lies past the screen
                   at row 64, 81 or 111 (field top bit set, low six bits at most
                   49), which append only their tiles up to row 49
=================  ================================================================

The slice's own mutants check must catch 26 of 30 mutants over all modules and 14 of
20 in control logic. A mutant of the fold compare of one flight entry files a retire
under the wrong side of the ring, so the report never returns to the newest number
plus 1. The release_fold run catches it by holding five beats a slice at the east port
in each of 16 epochs, one for every ring slot, and by retiring them right after the
ring has folded that epoch. The sequence number jumps 15 to 18 epochs through one
empty word, which sets the sticky sequence error, so the fold takes a few cycles
instead of 4,000 words.

Some mutants change nothing that the ports define, and no test can catch them.

- Bits 9 to 31 of a link word are written as 0 and never read, because a link holds
  a 9-bit chunk number.
- Bit 62 of a bin-store row is inverted only while its bank is not read. The flush
  engine takes a row in the cycle after its read and never later.
- A lane clock gate held open clocks only registers that have their own load
  condition or whose contents no valid flag marks while the lane is idle.
- ``count_valid`` raised during a release-span walk changes nothing, because
  ``t_release`` and ``t_walk`` are loaded together and ``count_add`` is 0 on a walk.
- The read hold for the third entry of a lane write queue moved from its own bank to
  the other seven. That entry moves up within two cycles, because a lane with three
  queued writes wins its bank's next round or the one after, and no flush read of its
  row comes before then. The mutant only delays some flush reads while write queues
  are full, and this specification sets no rate for that case.
- The W stage's clock gate without its reset term. No register on that clock has a
  reset, and each is loaded from S4 before ``w_valid`` marks it.
- A slice that leaves a primitive out of its report while the primitive is alone in
  S3. The other slice of the same column receives the same words in the same cycles
  and holds that primitive no further on than S3, so its own report keeps the top
  minimum where it was. The early report can re-arm that slice's release-span walk
  only while the slice holds no live reference, at a cycle that depends on pipeline
  timing that no port defines. With this mutant in slice 1, all twelve runs reached
  the case 780 times and gave the same ``release_seq`` as the design in every cycle.
- A bit of the age compare between the oldest unfinished primitive and the oldest
  live epoch or floor. Primitives are counted in order, so the unfinished one is never
  the older of the two unless the sequence jumps backwards, after which the interface
  document leaves ``release_seq`` unspecified.

The runs reach only the low bits of the counters. A stuck bit 22 of PRIM_COUNT shows only
after 2^22 words, about 4.2 million cycles, against about 200,000 cycles in all the
runs together.

Every run checks at the ports that ``release_seq`` never moves backwards, that it
holds the expected number while a core reset is in effect and until the next word,
and that it is 0 after power-up. A primitive buffer model can hold back the source
so that it sends ``seq`` only while ``(seq - release_seq) mod 2^24`` is below 4,096.
