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
Appends                 LANES = 4 per slice per cycle
Flush output            One 144-bit beat of four references per cycle
Tiles                   80 x 50 = 4,000 in a 4,096-entry tile space
Slices                  8, each with 14 SRAM macros (112 in all)
Cells                   About 220,000 (8 x 26,000 in slices, 12,000 at the top)
Top outline             About 690 x 322 um, slice about 160 x 135 um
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
coordinates ``lx = x/4`` (0 to 19) and ``ly = y/2`` (0 to 24). It is updated by lane
``(lx + 2*ly) mod 4`` at bin-state row ``5*ly + lx/4`` (0 to 124). The slice column
is ``x mod 4``, and column k holds slices k and k+4. Some examples follow.

============  =======  =====  ====  ====  ====  ====
Tile (x, y)   Tile id  Slice  lx    ly    Lane  Row
============  =======  =====  ====  ====  ====  ====
(0, 0)        0        0      0     0     0     0
(5, 3)        245      5      1     1     3     5
(79, 49)      3999     7      19    24    3     124
============  =======  =====  ====  ====  ====  ====

Any 2x2 window of local tiles reaches four different lanes, so the coverage test
hands one window per cycle to the four lanes without a conflict. Each lane holds 125
of the 128 rows of its bin-state RF, and rows 125 to 127 are never used. A 2x2 window
of local tiles spans an 8x4 block of screen tiles, so a primitive of that size gives
four appends to every slice.

LANES is a parameter of the slice, built as 4. The value 2 is also legal, and three
lanes are not built because 500 tiles over three lanes need 167 rows against 128 and
four RFs cannot give three lanes private ports. With two lanes, a tile goes to lane
``(lx + ly) mod 2``, each lane owns two RFs, and appends per cycle follow the lane
count.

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
``coverage``        Bounding box and three edge tests on one 2x2 window
                    of local tiles per cycle, incremental edge stepping
``update_lane``     Read-modify-write of the 64-bit bin state, bypass     One 128x64 RF each
                    at distances 1 to 3, cap and watermark detection,
                    LANES copies
``bank_queue``      Write arbiter and read port of one bin-store bank or  One 256x64 SRAM each
                    link SRAM, 8 copies for the banks
``chunk_alloc``     Free-chunk prefetch, bump allocation of unused        Two 256x32 SRAMs
                    chunks, free list, chain links
``flush_engine``    Descriptor FIFO, chain walk, beat assembly, chain
                    splice onto the free list, markers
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
that from the free list. It keeps one prefetched chunk for each lane, so an append
that needs a chunk never waits for a link read. An emptied chain is spliced onto the
free list in one link write (``link[tail]`` takes the old free head, and the free head
becomes the chain's head). The free count includes the prefetched chunks.

4.4 Bin-store writes
--------------------

Each lane queues its row writes in a three-entry queue, and the head of the queue
requests the bank of its row. Each bank takes one write per cycle through its
``bank_queue``, which grants the lanes whose queues are full first and the others in
round-robin order. Chunks allocated in the same cycle can map rows of several lanes
to one bank, and the lane queues absorb that burst while appends go on. A lane
stalls only when its queue is full. Writes from different lanes always address
different rows, because a chunk belongs to one bin and a bin to one lane.

A write takes the bank's port before a flush read. A flush read also waits while a
write to its row is queued in any lane, so a read always returns the newest data and
a chain is read out completely, with all its writes landed, before its chunks can be
reused. The link SRAMs use the same arbiter for the lanes' link writes and the
allocator's splice.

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
U3       Holds the last written row and state, also across stalls
=======  ===================================================================================

The RF returns the old row when one row is read and written at the same edge. U1
therefore compares its row against U2 and U3 and takes the newer match. An update to
the same bin at distance 1 finds its predecessor in U2, at distance 2 in U3, and at
distance 3 in the RF itself, which was written one edge before the read. A stalled
U1 captures its merged state in every cycle of the stall and uses it when it
resumes, because U3 moves on to other rows meanwhile. The reset walk writes through
U2, so U3 also holds the final walk write for the first update after reset. The update loop (compare, bypass select, count, cap compare and
next-state select) is the critical path of the slice and lies beside the RFs.

A lane stalls on a full descriptor FIFO, a full write queue, a link write not yet
accepted, or a missing prefetched chunk. The descriptor is written into the FIFO by
U1 itself.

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

A watermark hit is an allocation made while the free count, prefetched chunks
included, is below ``WATERMARK + LANES``. Up to LANES allocations can be granted in
one cycle, and each sees the same free count, so the extra LANES keeps the list from
emptying without a flush pending. WATERMARK is at least 1, so a stalled lane always
has a flush pending that will release it. The new reference is never the victim.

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

4.8 Flush engine
----------------

Each lane has a two-entry descriptor FIFO, and the flush engine takes descriptors
from them in round-robin order. For each descriptor it walks the chain and reads rows 0 and 1 of a chunk, then rows 2
and 3, from two banks at a time, which gives one four-reference beat per cycle. The
final beat carries the staged reference when the count is odd, sets the last flag on
the final reference, and zeroes the unused slots. After the walk the chain is spliced
onto the free list. The engine sends at most 16 beats that have not been retired,
and for each it keeps the epochs of its references for the live tracker.

5. Frame end and merge
======================

A frame-end command is broadcast like a primitive. When every earlier primitive of
the slice is binned, each lane walks all its rows through the same pipeline and
emits every bin that holds a reference, with the next generation. The walk passes
down each lane's operation queue like an append, so later primitives wait behind it.
When every lane has delivered the walk's last descriptor and the last beat has left,
the flush engine sends a marker (tile 4095, generation 0, no valid reference).

The merge has one node per column, and the nodes are chained along the spine to the
east port register. Node k serves up to 2k generations from the node before it and
then one from each of its own two slices, so every slice gets an equal share of the
east port under full load. Each slice output and each link has a two-entry buffer,
so the ready signals can come from registers. A node switches source only after a beat
with a last flag or a marker, so the beats of one generation stay together, and
each slice's beats keep their order. Because a tile belongs to one slice and each
slice emits its bins' generations in order, each tile's generations leave the east
port in order without a search.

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

Each slice reports ``rel_seq`` as the oldest of its floor, its oldest live epoch and
its oldest unfinished primitive, and ``rel_empty`` when it has none. A primitive stays
unfinished from its arrival until the tracker has counted its last append. A word
taken on the broadcast input in cycle t is included in the report from cycle
t + REL_LAG, with REL_LAG = 6.

6.2 Top minimum
---------------

The top keeps every accepted primitive in its own minimum until the slices' reports
are known to include it, which is the broadcast delay to its column plus REL_LAG plus
the report's register stages. ``release_seq`` is the wrap-aware minimum, relative to
the newest accepted sequence number, of these primitives and of the reports of the
slices that are not empty. With nothing live it is the newest accepted number plus 1.
The output therefore never rises above a live reference or an unfinished primitive.
``release_seq`` and the expected sequence number hold their values through a core
reset and are loaded from the first primitive accepted after it.

6.3 Release span
----------------

A bin below its cap can hold a reference for any number of primitives, which would
flip the wrap-aware comparison after 2^23 of them and could deadlock a full primitive
buffer. When the newest sequence number that a slice has received passes its own
report by more than RELEASE_SPAN, the slice runs the frame-end walk without a marker.
Old references then retire without new primitives. RELEASE_SPAN is held below 2^23
and must also be set within the primitive buffer's size. The walk is started once,
and another can start only after the report has caught up again.

7. Configuration
================

The AHB-Lite slave runs on ``fabric_clk`` and holds the fabric copy of CAP, WATERMARK
and RELEASE_SPAN. A configuration write is carried to the core by a request and
acknowledge handshake through two-flop synchronizers, with the whole configuration
held stable on the crossing bus until the acknowledge returns. The core registers
the values and drives them to the slices as ``cfg_*``, which change only when a
handshake delivers them. Status and counters come back to the fabric by a second
handshake, so a status read may take wait states.

Each side of the configuration handshake waits until the other side's synchronized
reset status shows it out of reset and idle, so a reset of one side never leaves a
stale acknowledge for the next write. After a core reset the fabric side sends the
whole configuration again before ``prim_ready`` rises. The configuration is meant to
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

A reset of the core domain alone clears all binning state. After it each lane writes
the empty state into all 128 rows of its RF, rows 125 to 127 included, and the
allocator restarts its bump pointer. Each slice then raises ``st_init_done``. Until
all eight flags are set and the configuration has been sent again, ``prim_ready`` and
``flush_valid`` are low and an AHB access to a core-domain register ends with an
ERROR response. Initialization takes 128 cycles for the rows, plus the
synchronizers and the handshake.

A reset of the fabric domain alone returns the AHB registers to their reset values
and abandons a handshake in flight. The core keeps its last configuration until the
next write, and binning continues.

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

The modes are ``func`` and ``shift``. In ``shift`` the scan enable is held at 1 by case
analysis, and both clocks shift at 100 MHz. The two clocks are asynchronous, and
every crossing between them is a two-flop synchronizer or handshake data held stable
until the synchronized request arrives.

Every flop is a scan flop except the synchronizer stages. Each slice has four chains.
At the top, chain k (0 to 15) runs through top flops of column k/4, then through
chain ``k mod 4`` of the lower slice k/4 and the same chain of the upper slice
k/4 + 4. Chain 16 holds the fabric-domain flops. Clock gates are wrappers around the
ICG cell with its test enable on ``scan_en``. They gate the broadcast stages, the input
FIFOs, the write queues and idle lanes.

10. Floorplan
=============

10.1 Top
--------

The top outline is about 690 x 322 um. The lower row holds slices 0 to 3 in R0, from
west to east, and the upper row holds slices 4 to 7 mirrored about the x axis, so
every slice's port edge faces the spine. The spine is a horizontal band of about
40 um between the rows. It holds all top logic, the west and east port registers,
and the clock trunk. Channels between neighbouring slices are 12 um at most. The
south pins sit on M7 over the middle of the lower row. The layers are used as
follows.

==========  ======================================================================
Layers      Use
==========  ======================================================================
M1 to M6    Slice signals and the slice power grid, supply pins on M6
M1 to M7    Top signals. M6 in the spine carries the long buses and the clock
            trunk, which has a non-default rule of double width and spacing
M8, M9      Top power mesh, fed from bumps on M9
==========  ======================================================================

About 630 long horizontal wires cross the middle of the spine (the broadcast word,
the merge chain, credits, retires and release reports). A 40 um band gives 833 M4
tracks and 625 M6 tracks, against about 82% use of a 30 um band.

10.2 Slice
----------

The slice outline is about 160 x 135 um (section 11.3). In R0 the port edge is the
north edge, and the clock pin is at its centre. The eight bin-store banks stand in a
row along the south edge, in pairs whose pin edges face a shared routing channel (MY
on the left, R0 on the right). Channels too narrow for tapped rows are placement
blockages. The four bin-state RFs stand in the middle band, each beside its lane, and
the two link SRAMs beside the allocator. The input FIFO, coverage test, live tracker
and flush output lie in the north band next to the ports. Macros sit flush with the
core edge or leave rows of at least 14 um for taps. The floorplan script finds macros
by master name and places them from computed coordinates.

11. Sizes and margins
=====================

11.1 Cell counts
----------------

The slice cell count is estimated by unit below. A flop counts as one cell, and
repair buffers are counted apart.

======================================  ========  ===================================================
Unit                                    Cells     Basis
======================================  ========  ===================================================
``slice_in``                            4,700     12 x 256 FIFO flops, read multiplexer, input register
``coverage``                            5,200     Six small multipliers, 12 edge adders, 5 stages
``update_lane`` (4)                     4,000     About 250 flops and 750 gates per lane
Bin-store write path                    3,000     Lane write queues, eight bank arbiters and ports
``chunk_alloc``                         1,100     Pointers, free count, prefetch, link arbiters
``flush_engine``                        3,000     Descriptor FIFOs, output FIFO, 16 beats of epochs
``live_tracker``                        1,600     16 epoch counters, fold counter, floor
Ports, clock gates, control             600       Output registers, configuration registers
Hold and repair buffers                 2,800     SRAM input hold and long-net repair
Total                                   26,000
======================================  ========  ===================================================

The top cell count is estimated below.

======================================  ========  ===================================================
Unit                                    Cells     Basis
======================================  ========  ===================================================
``prim_in``                             1,300     Port register and two-entry skid buffer
``broadcast``                           1,200     Four 257-bit stages and eight credit counters
``flush_merge``                         3,600     Four nodes and the east port register
``release_min``                         1,500     Pending primitives and a wrap-aware minimum tree
``ahb_regs``                            800       Registers, handshakes, status snapshot
``reset_sync``                          100       Synchronizers and distribution registers
Spine repeaters and hold buffers        2,500     630 wires over up to 620 um
Total                                   11,800
======================================  ========  ===================================================

The whole binner is then 8 x 26,000 + 12,000 = 220,000 cells, against locked
ceilings of 52,000 for a slice and 24,000 for the top. The slice has 14 SRAMs
(4 RFs, 8 banks and 2 link SRAMs), so the top holds 112. LANES is set after the first
synthesis to the legal value whose slice count comes nearest 26,000.

The first synthesis at the slow corner, before scan insertion and repair, gave the
counts below. They are well above the plan, and at LANES = 4 the slice is above
its ceiling. The largest excesses are the coverage test, the input FIFO and the
live tracker, and these units are the first candidates for reduction.

==========================================  ==========  ==========
Slice unit                                  LANES = 4   LANES = 2
==========================================  ==========  ==========
``slice_in``                                9,646       9,646
``coverage``                                10,755      9,924
``update_lane``, all lanes                  15,631      7,984
``flush_engine``                            5,649       4,841
``live_tracker``                            7,954       7,853
Allocator, bank arbiters, glue and macros   7,057       2,939
Slice total                                 56,692      43,187
==========================================  ==========  ==========

The top, with the slices as black boxes, gave 23,844 cells, just inside its ceiling.
The outline arithmetic of section 11.3 is repeated on the synthesized area, because
the slice flow sizes its outline from that area at 53% utilization.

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

At an average of 0.15 um2 per cell, 26,000 cells take 3,900 um2. With 7,444 um2 of
macros the placed area is 11,344 um2, and at 53% utilization the core needs
11,344 / 0.53 = 21,404 um2. The outline is 160 x 135 um (21,600 um2, 52.5%). The
width holds the eight banks along the south edge (8 x 16.72 = 133.8 um) with the two
shared pin channels and the edge rows. The height holds the 42 um bank row, the
33.6 um RF band and a north band of about 50 um for the FIFO and coverage logic. The
utilization is measured on the final database.

The first synthesis at LANES = 4 has 7,396 um2 of logic (0.130 um2 per cell). The same
arithmetic then gives (7,396 + 7,444) / 0.53 = 28,000 um2, about 190 x 148 um, and the
top would grow to about 4 x 190 + 3 x 12 + 14 = 810 um by 2 x 148 + 40 + 12 = 348 um.
At LANES = 2 the logic is 5,753 um2 and the slice about 175 x 143 um. The outline
of section 10 holds only when the slice returns to its planned size.

11.4 Top outline
----------------

Four slices and three channels give a width of 4 x 160 + 3 x 12 = 676 um, and 7 um
at each end for the port pins and rings makes 690 um. Two slice rows and the spine
give a height of 2 x 135 + 40 = 310 um, and 6 um at each edge makes 322 um.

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

FIFO_DEPTH is therefore 12, and the top's credit counters reset to 12. The FIFO holds
12 x 256 = 3,072 flops in each slice, which is the largest single item of the slice
cell budget.

11.6 Clock insertion and skew
-----------------------------

The insertion delay from the core port to any register is limited to 595 ps, and to
350 ps within a slice. The farthest slice clock pin (column 3, at the centre of its
port edge) lies about 603 um east of the west port and 20 um off the spine centre,
so the trunk is about 620 um long. On M6 with the double-width rule a buffered wire
takes about 0.39 ps/um at SS, or 244 ps, and the port driver and root buffer add
about 40 ps. The top's share is set to 320 ps, which leaves 36 ps for balancing the
eight slice pins. Inside a slice about 7,000 sinks are reached in five buffer
levels, and 260 ps is allowed (limit 350). The sum is 320 + 260 = 580 ps, 15 ps
inside the 595 ps limit. Top flops are balanced to the same 580 ps.

Skew is limited to 100 ps overall and 80 ps within a slice. The eight slice clock
pins are balanced to within 20 ps of each other, so 80 + 20 = 100 ps.

11.7 Static IR drop
-------------------

The drops of the two levels add, so the 2.5% limit is shared out. The slice takes
0.6%, measured from its M6 supply pins over at most 135 um of its own grid. The top
takes 1.9%, from the bumps on M9 through the M8 and M9 mesh to the slice pins, and it
carries the current of all eight slices. The sum is 0.6 + 1.9 = 2.5%. Bumps are
modelled as pad areas on the M9 straps, because point sources would overstate the
top's drop.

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
Slice logic                   26,000   0.0005      13.0
Slice                                              39.0
Eight slices                  8        39.0        312.0
Top logic                     12,000   0.0005      6.0
Binner                                             318.0
============================  =======  ==========  ===========

11.9 Flush latency
------------------

The requirements limit the time from a cap hit to the first flush beat to 17
cycles without contention, and the front end's ordering fence assumes it. The path is
counted below for column 0, which is farthest from the east port.

======================================================  ======
Step                                                    Cycles
======================================================  ======
Cap decision in U1, descriptor FIFO write               1
Descriptor taken, chain walk loaded                     1
Bank reads issued, beat assembly register               1
Output register (``fl_valid``)                          1
Merge input buffer and node 0                           1
Links to nodes 1, 2 and 3                               3
East port register (``flush_valid``)                    1
Total                                                   9
======================================================  ======

A slice of column k saves 3 - k link stages, so the latency is ``9 - k`` cycles and
at most 9, which leaves 8 cycles of margin. The cap decision is not visible at the
ports. It lies FRONT_DEPTH cycles after the west-port transfer of the word that
brings the bin to CAP, and the testbench subtracts that number. FRONT_DEPTH is
``12 + k``, counted below, so a one-tile word that caps its bin has its first beat
on the east port 21 cycles after its own transfer in every column.

======================================================  ======
Step                                                    Cycles
======================================================  ======
West port register                                      1
Skid buffer                                             1
Broadcast stage of column 0, one more per column        1 + k
Slice input register                                    1
FIFO write                                              1
Coverage stages S2, S3 and S4                           3
Window walk register                                    1
Lane distribution register                              1
Lane operation queue (U0)                               1
Bin-state read (U1)                                     1
Total                                                   12 + k
======================================================  ======

11.10 Throughput
----------------

The west port takes one word per cycle, the lanes make four appends per slice per
cycle, and the east port carries four references per cycle. A sustained input rate
is therefore bounded by ``4 / R`` words per cycle, where R is the average number of
references per primitive. A workload of one- and two-tile primitives has R of 1.5
and is bounded only by the west port. A primitive that covers a 2x2 window in every
slice has R = 32, and once storage fills it is bounded to 4 / 32 = 12.5%, so such
traffic measures the append rate from empty and not the sustained rate.

On average a lane writes one row every second append and one link word every
eighth, so four lanes load eight single-port banks with about 2 writes per cycle,
and a flush adds 2 reads per beat. Lanes in step can aim their rows at only two
banks, which then take one write per cycle each, so the lane write queues must absorb
the bursts. A drain sends one beat per cycle when the counts are multiples of
four, because each beat is one row pair.

The throughput figures of the testbench are defined below. Each must reach 95%.

==========================  ===============================================================
Figure                      Definition
==========================  ===============================================================
``prim_rate_pct``           Primitives accepted per 100 cycles in a sustained window of
                            one- and two-tile primitives (at most three references per
                            primitive on average, CAP a multiple of four), east port
                            always ready
``append_rate_pct``         Appends per slice per cycle as a percentage of LANES, over
                            512 cycles from empty, with primitives that cover a 2x2 window
                            in every slice
``flush_rate_pct``          Beats per 100 cycles during a frame-end drain of bins whose
                            counts are multiples of four
==========================  ===============================================================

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

Every slice port is registered at the slice edge, so a path between a slice port
register and a top register crosses the slice's pin wiring, the spine and nothing
else. The slice keeps 250 ps of the 1.25 ns for its side, and the spine gets the
other 1,000 ps. The slice constraints therefore give every slice input and output a
maximum outside delay of 1,000 ps and a minimum of 0 against the core clock. The
slice's 250 ps includes its 38 ps setup uncertainty, so 212 ps remain for the pin
wire and the register. The spine's 1,000 ps holds one register stage per column
over at most 172 um of M6, which takes about 70 ps.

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
before the RTL. The model works at transaction level with no cycles. Flushes complete
at once, a word's tiles are appended in raster order, and the watermark and
release-span rules act on the state after each word. Its generation boundaries
therefore match the RTL only while neither rule acts. Its stream check compares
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
     enters the descriptor FIFO.
5    The free count that the lanes compare is a register loaded every cycle, and each
     lane takes at most one grant per load.
6    The top drops its own copy of a primitive only when a slice report that includes
     it has been loaded into the release minimum.
7    A cap hit takes no chunk, and the new reference travels in the descriptor.
8    The largest-bin register keeps the older bin on a tie, and a victim is emitted
     only if it still holds a reference when its slot is read.
9    A stalled U1 captures its merged state in every cycle and uses it on resuming.
10   The reset walk writes through U2, so U3 holds the final walk write.
11   A flush read of a row with queued writes returns the newest of them.
===  ================================================================================

12.3 Testbench
--------------

The self-checking testbench is written from this specification and the interface
document. It checks each tile's order and completeness, generations, caps, release
safety, both resets alone in mid-traffic, and an access in the first cycle after
each reset. Its runs print the figures of section 11.10 and ``flush_latency_cycles``,
and its workload run gives the activity for power.
