===========================
Boxtel-BIN binner interface
===========================

1. Design
=========

The binner (``binner``) takes one primitive word per core cycle on its west port,
finds the 32x32-pixel tiles of a 2560x1600 target that the primitive may cover, and
appends a 32-bit reference to the bin of each such tile. Bins leave on the east port
as beats of four references. A bin is emitted when it reaches its cap, when free
storage runs low, when its references grow too old, and at frame end. The south port
reports the oldest sequence number that the binner still needs, and carries an
AHB-Lite slave for configuration and status.

Every core-domain port is sampled and driven at the rising edge of ``core_clk``
(1.25 ns). The AHB-Lite ports use ``fabric_clk`` (2.5 ns), which is asynchronous to
``core_clk``. Every output is driven from a register, and no input reaches an output
in the same cycle.

This document states what is seen at the ports and registers. The internal design,
its sizes and its budgets are in the binner specification.

2. Top ports
============

2.1 Clocks and resets
---------------------

The clock and reset ports are listed in the following table.

==================  ===  =====  ==========  ===================================================
Port                Dir  Width  Edge        Description
==================  ===  =====  ==========  ===================================================
``core_clk``        in   1      west        Core clock, 800 MHz
``core_rst_n``      in   1      west        Core reset, active low, asynchronous at the port
``fabric_clk``      in   1      south       AHB-Lite clock, 400 MHz, asynchronous to the core
``fabric_rst_n``    in   1      south       Fabric reset, active low, asynchronous at the port
==================  ===  =====  ==========  ===================================================

Both resets are synchronized inside the binner, and every register is reset
synchronously. A reset must be held low for at least 8 cycles of its own clock
with that clock running. It takes effect at the fourth rising edge of its clock after
the port falls and is released at the third rising edge after the port rises.

``fabric_clk`` may stop between AHB-Lite transfers. Binning, the east port and
``release_seq`` do not depend on it, but after a core reset ``prim_ready`` rises only
once ``fabric_clk`` runs and the configuration resend has arrived (section 8.1).

2.2 Primitive input
-------------------

The west port carries primitive words from the setup unit. Its ports are
listed below.

==================  ===  =====  =========  ===================================================
Port                Dir  Width  Clock      Description
==================  ===  =====  =========  ===================================================
``prim_valid``      in   1      core       A primitive word is offered
``prim_ready``      out  1      core       The binner can accept a word in this cycle
``prim_data``       in   256    core       Primitive word (section 3)
==================  ===  =====  =========  ===================================================

2.3 Flush output
----------------

The east port carries beats to the rasterizer. Its ports are listed below.

==================  ===  =====  =========  ===================================================
Port                Dir  Width  Clock      Description
==================  ===  =====  =========  ===================================================
``flush_valid``     out  1      core       A beat is offered
``flush_ready``     in   1      core       The rasterizer takes the beat in this cycle
``flush_data``      out  144    core       Beat (section 4)
==================  ===  =====  =========  ===================================================

2.4 Release
-----------

The release output goes to the primitive buffer.

==================  ===  =====  =========  ===================================================
Port                Dir  Width  Clock      Description
==================  ===  =====  =========  ===================================================
``release_seq``     out  24     core       Oldest sequence number still needed (section 6)
==================  ===  =====  =========  ===================================================

2.5 AHB-Lite slave
------------------

The AHB-Lite ports follow the AMBA 3 AHB-Lite protocol for a slave. They are listed
below.

==================  ===  =====  =========  ===================================================
Port                Dir  Width  Clock      Description
==================  ===  =====  =========  ===================================================
``ahb_hsel``        in   1      fabric     Slave select
``ahb_haddr``       in   32     fabric     Byte address
``ahb_htrans``      in   2      fabric     Transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``      in   1      fabric     Write when high
``ahb_hsize``       in   3      fabric     Transfer size, word (010) expected
``ahb_hwdata``      in   32     fabric     Write data
``ahb_hready``      in   1      fabric     Previous transfer complete on the bus
``ahb_hrdata``      out  32     fabric     Read data
``ahb_hreadyout``   out  1      fabric     This slave's transfer complete
``ahb_hresp``       out  1      fabric     0 OKAY, 1 ERROR
==================  ===  =====  =========  ===================================================

2.6 Scan
--------

The scan ports are used in the shift mode only.

==================  ===  =====  =========  ===================================================
Port                Dir  Width  Clock      Description
==================  ===  =====  =========  ===================================================
``scan_en``         in   1      both       Scan shift enable, held low in functional mode
``scan_in``         in   17     both       Chain inputs, chains 0 to 15 core, chain 16 fabric
``scan_out``        out  17     both       Chain outputs
==================  ===  =====  =========  ===================================================

With ``scan_en`` high, every rising edge of a chain's clock shifts that chain by one
flop. Chain k (0 to 15) runs from ``scan_in[k]`` through chain ``k mod 4`` of slice
k/4 and then the same chain of slice k/4 + 4, and ends in the top's core-domain
flops of column k/4 before ``scan_out[k]``. Chain 16 holds the fabric-domain flops.
Every scan flop passes its inverted output to the next one, so a chain of odd length
delivers the shifted data inverted. With ``scan_en`` low, ``scan_in`` is ignored and
``scan_out`` has no function.

2.7 Valid and ready
-------------------

A word is transferred on the west or east port in a cycle in which its valid and
ready are both high at the rising edge. The sender raises valid without waiting for
ready, and once valid is high it holds valid and data unchanged until the transfer.
The receiver may raise or lower ready in any cycle. The binner keeps this rule for
``flush_valid`` at all times except when a core reset takes effect (section 8.1), and
the rasterizer and the setup unit must keep it for ``prim_valid``. Data is ignored in a
cycle without valid.

3. Primitive word
=================

3.1 Fields
----------

The primitive word carries a sequence number, a command, the attribute bits, a
bounding box and three edge equations. The following table gives the layout.

==============  =========  ==============  ==============================================
Bits            Field      Format          Meaning
==============  =========  ==============  ==============================================
[23:0]          seq        unsigned 24     Sequence number, wraps modulo 2^24
[24]            frame_end  1 bit           1 for a frame-end command
[30:25]         attr       6 bits          Attribute bits, copied into every reference
[31]            reserved   1 bit           Written 0, ignored
[43:32]         xmin       unsigned 12     Leftmost pixel column of the bounding box
[55:44]         xmax       unsigned 12     Rightmost pixel column, inclusive
[67:56]         ymin       unsigned 12     Top pixel row of the bounding box
[79:68]         ymax       unsigned 12     Bottom pixel row, inclusive
[93:80]         A0         signed 14       Edge 0, x coefficient
[107:94]        B0         signed 14       Edge 0, y coefficient
[135:108]       C0         signed 28       Edge 0, constant
[149:136]       A1         signed 14       Edge 1, x coefficient
[163:150]       B1         signed 14       Edge 1, y coefficient
[191:164]       C1         signed 28       Edge 1, constant
[205:192]       A2         signed 14       Edge 2, x coefficient
[219:206]       B2         signed 14       Edge 2, y coefficient
[247:220]       C2         signed 28       Edge 2, constant
[255:248]       reserved   8 bits          Written 0, ignored
==============  =========  ==============  ==============================================

Edge k occupies bits [80+56k+55 : 80+56k]. A frame-end command (``frame_end`` = 1)
uses only ``seq``, and its other fields are ignored.

3.2 Edge format
---------------

The edge coefficients are two's-complement integers in pixel units with no
fractional bits. Edge k at pixel (px, py) has the value

    E_k = A_k * px + B_k * py + C_k

where px (0 to 2559) and py (0 to 1599) are integer pixel indices. A pixel is inside
edge k when E_k >= 0. The setup unit folds the sample position and any sub-pixel
precision into the coefficients before it sends the word. The sum is exact in 32-bit
signed arithmetic for every legal word. An edge with A_k = B_k = 0 and C_k >= 0
always passes, so a rectangle is sent with three such edges.

3.3 Tile coverage
-----------------

Tile (x, y) with 0 <= x < 80 and 0 <= y < 50 has the identifier ``y*80 + x``. It is
covered by a primitive when both of the following hold.

1. The tile meets the bounding box: ``32x <= xmax``, ``32x + 31 >= xmin``,
   ``32y <= ymax`` and ``32y + 31 >= ymin``.
2. For k = 0, 1 and 2, edge k is non-negative at the tile's pixel that maximizes it:
   ``A_k*(32x + cx) + B_k*(32y + cy) + C_k >= 0``, with cx = 31 when A_k > 0 and
   0 otherwise, and cy = 31 when B_k > 0 and 0 otherwise.

Tiles outside the screen (x of 80 or more, y of 50 or more) are never covered.
Exactly one reference is appended for every covered tile. A primitive that covers no
tile appends nothing and still consumes its sequence number, and it stays needed until
its coverage scan has ended in every slice (section 6).

3.4 Sequence check
------------------

The binner expects each accepted word to carry the previous accepted word's ``seq``
plus 1, modulo 2^24, frame-end commands included. The first word after power-up
must carry 0. A core reset alone keeps the expected number, so the first word after
it must continue the sequence. A word with another number is binned as usual, sets
the sticky ``seq_error`` bit of STATUS, stores the expected number in SEQ_EXPECTED,
and sets the expected number to its own ``seq`` plus 1. A forward jump keeps the
release rules of section 6 when every needed number still has an age below 2^23
after it. After any other forward jump, and after a backward jump, ``release_seq`` is
unspecified until the next core reset.

4. Flush output formats
=======================

4.1 Reference
-------------

A reference is 32 bits wide. Its fields are listed below.

=======  =======  ==========================================================
Bits     Field    Meaning
=======  =======  ==========================================================
[31]     valid    1 for a reference, 0 for an unused slot
[30]     last     1 on the final reference of a generation
[29:24]  attr     ``attr`` of the primitive
[23:0]   seq      ``seq`` of the primitive
=======  =======  ==========================================================

An unused slot is all zero.

4.2 Beat
--------

A beat is 144 bits wide. Its fields are listed below.

===========  ======  ==========================================================
Bits         Field   Meaning
===========  ======  ==========================================================
[143:132]    tile    Tile identifier, 0 to 3999, or 4095 for end of frame
[131:128]    gen     Generation of the bin
[127:96]     ref3    Fourth reference
[95:64]      ref2    Third reference
[63:32]      ref1    Second reference
[31:0]       ref0    First reference
===========  ======  ==========================================================

4.3 Generations
---------------

A generation is the set of references that a bin holds when it is emitted. Its
references leave in append order, four to a beat, starting in ``ref0``. Every beat
of a generation except its final one holds four valid references. The final beat
holds 1 to 4 valid references in its lowest slots, its final valid reference has
``last`` set, and its unused slots are zero. A generation is never empty. The beats
of one generation are contiguous on the east port, with no beat of another tile
between them.

Every bin has a 4-bit generation number. A core reset sets it to 0 for every bin,
and each emission of the bin sends the current number and then adds 1 modulo 16.
The beats of one tile therefore carry generations g, g+1, g+2 and so on, in order.

4.4 Causes of emission
----------------------

A bin is emitted in the following cases. Each emission forms one generation.

==============  ==================================================================
Cause           Rule
==============  ==================================================================
Cap             An append brings the bin's count to CAP or more. The generation
                holds every reference of the bin, the new one included.
Frame end       Every bin that holds a reference when the frame-end command is
                processed is emitted (section 5).
Watermark       Free storage in a slice is low. The slice emits either the
                appending bin's earlier references, when they fill whole
                chunks (a multiple of 8), or another bin of the same update
                lane. The new reference is never emitted by this rule.
Release span    A slice whose oldest needed sequence number falls RELEASE_SPAN
                behind the newest accepted one emits every bin it holds
                (section 6).
==============  ==================================================================

While CAP is constant, a generation holds at most CAP references, and a generation
closed by the cap holds exactly CAP. A generation closed by another cause may be
shorter. Where CAP is changed, a generation holds at most the largest CAP value in
effect while it filled. The watermark and release-span causes depend on
timing inside the binner, so a checker must accept their generation boundaries as
seen. The order and contents of each tile's references never depend on them.

5. Frame end
============

A frame-end command is accepted like a primitive. Every reference of a primitive
accepted before it leaves the east port before the end-of-frame beat, and no
reference of a primitive accepted after it leaves before that beat. The
end-of-frame beat is tile 4095, generation 0 and four zero slots
(``flush_data`` = ``{12'hFFF, 4'h0, 128'h0}``). It is sent once for each frame-end
command, also when no bin holds a reference. Beats of primitives accepted after a
frame-end command are held back until its end-of-frame beat has been sent, so the
binner keeps accepting primitives during the drain.

6. Release
==========

``release_seq`` tells the primitive buffer that every entry older than it may be
freed. Ages are taken relative to the newest accepted ``seq`` (frame-end commands
included) as ``age(s) = (newest + 1 - s) mod 2^24``. The set of needed numbers
contains the ``seq`` of every reference that has been appended and not yet
transferred on the east port, and of every accepted primitive until every slice has
ended the coverage scan of its bounding box and its appends are all done. The scan of
one word in a slice takes up to 250 cycles at LANES = 2, for a box over the whole
screen, and also waits while a release-span walk holds a lane's operation queue, up
to one walk (256 bins at LANES = 2; specification, section 6.3). A primitive counts as needed from the cycle after its acceptance. A frame-end
command may hold ``release_seq`` at or behind its ``seq`` until its end-of-frame beat
has been transferred.

The following rules hold in every cycle, except after a sequence jump that section
3.4 leaves unspecified.

1. ``age(release_seq) >= age(s)`` for every needed number s. The value never passes
   a needed number in the wrap-aware order.
2. When nothing is needed, ``release_seq`` reaches ``newest + 1`` within 32 core
   cycles and stays there while nothing is accepted. The 32 cycles count from the
   cycle in which the set became empty, or from the transfer of the last
   end-of-frame beat when that is later.
3. No needed number has an age of 2^23 or more. The primitive buffer, which holds
   fewer than 2^23 entries, keeps the newest number within its size of
   ``release_seq``, and the RELEASE_SPAN rule below keeps a full buffer draining.
4. ``release_seq`` never moves backwards in the wrap-aware order. A change from r to
   r' always has ``(r' - r) mod 2^24`` below 2^23. Only the power-up load of
   section 8.3 is exempt.

``release_seq`` is registered and may lag the needed set by a few cycles, and a lag
only makes it older. The primitive buffer may therefore free every entry older than
``release_seq`` at any cycle. The values after each reset are given in the following
table.

===================================  ==============================================================
Event                                ``release_seq`` and the expected number
===================================  ==============================================================
Both resets together (power-up)      Both 0, once the core domain sees both resets in effect
Core reset alone                     Expected number kept, ``release_seq`` loaded with it while the
                                     reset is in effect, so nothing is referenced after the reset
Fabric reset alone                   Neither changes
===================================  ==============================================================

A primitive buffer that is full when a core reset alone is asserted therefore has
every entry free after it, and the setup unit can send the next number at once. A
word transferred at the edge where the core reset takes effect is dropped but still
counts, so the expected number follows it.

A slice whose own oldest needed number falls more than RELEASE_SPAN behind the
newest ``seq`` that it has received walks all its bins and emits every bin that
holds a reference, without an end-of-frame beat. While it stays behind, it walks
again every min(RELEASE_SPAN + 1, 2,047) cycles, with or without new words. With
``flush_ready`` held high, fewer than 1,024 references stored in the whole binner
and no beats of other slices at the east port, every reference has left the east
port before the newest accepted ``seq`` passes it by RELEASE_SPAN + 2,048. Beats of
other slices delay it further, because the merge sends up to one generation of each
other slice for each generation of the walking slice (section 9). A full primitive
buffer always drains, because the walks need no new words.

7. AHB-Lite registers
=====================

7.1 Register map
----------------

The registers are 32 bits wide and are accessed as words. Bits not listed read as 0
and are ignored on a write. The map is given below. A register in the core domain
answers only when INIT reads 1.

======  ============  ======  =======  ==========  ============================================
Offset  Name          Access  Domain   Reset       Content
======  ============  ======  =======  ==========  ============================================
0x00    ID            RO      fabric   0x42494E01  Block identifier
0x04    INIT          RO      fabric   0x0         Bit 0 is 1 when every slice has finished
                                                   its initialization
0x08    CAP           RW      core     0x100       [9:0] cap, 1 to 1023, a write of 0 stores 1
0x0C    WATERMARK     RW      core     0x10        [8:0] free-chunk watermark, 1 to 511, a write
                                                   of 0 stores 1
0x10    RELEASE_SPAN  RW      core     0x100000    [22:0] release span, 1 to 2^23 - 1, a write
                                                   of 0 stores 1
0x14    STATUS        RO/W1C  core     0x2         Bit 0 ``seq_error`` (sticky, write 1 to
                                                   clear), bit 1 ``idle``
0x18    SEQ_EXPECTED  RO      core     0x0         [23:0] expected ``seq`` at the last
                                                   sequence error
0x1C    PRIM_COUNT    RO      core     0x0         Words accepted on the west port, frame
                                                   ends included, wrapping at 2^32
0x20    BEAT_COUNT    RO      core     0x0         Beats transferred on the east port,
                                                   end-of-frame beats included
0x24    FRAME_COUNT   RO      core     0x0         End-of-frame beats transferred
======  ============  ======  =======  ==========  ============================================

The fabric-domain registers take their reset values from a fabric reset. The
core-domain status and counters (STATUS, SEQ_EXPECTED and the three counts) take
theirs from a core reset. CAP, WATERMARK and RELEASE_SPAN read back the fabric copy,
which a fabric reset returns to the values above. INIT is a synchronized view of the
slices' flags, so it can rise a few cycles after ``prim_ready``. ``idle`` is 1 when no word is being
binned and no beat is being formed or waiting to leave. References stored in bins do
not clear it.

7.2 Responses
-------------

The offset is decoded from ``ahb_haddr[11:2]``, and the other address bits and
``ahb_hsize`` are not decoded. The responses are listed in the following table.

=========================================================  ==================================
Access                                                     Response
=========================================================  ==================================
Read of ID or INIT                                         OKAY, no wait state
Read of CAP, WATERMARK or RELEASE_SPAN, INIT = 1           OKAY, no wait state, fabric copy
Read of STATUS, SEQ_EXPECTED or a count, INIT = 1          OKAY after 4 to 7 wait states,
                                                           a fresh snapshot
Write of CAP, WATERMARK or RELEASE_SPAN, INIT = 1          OKAY, no wait state, handshake
                                                           starts
Write of 1 to STATUS bit 0, INIT = 1                       OKAY, no wait state, handshake
                                                           starts
Write of 0 to STATUS bit 0, INIT = 1                       OKAY, no effect
Write of a read-only register                              OKAY, no effect
Any access to a core register during a core reset or       ERROR
while INIT reads 0
Any access to an offset of 0x28 or above                   ERROR
IDLE or BUSY transfer, or ``ahb_hsel`` low                 OKAY, no wait state, no effect
=========================================================  ==================================

ERROR is the two-cycle AHB-Lite response, with ``ahb_hresp`` high in both cycles and
``ahb_hreadyout`` low in the first. A write that starts a handshake carries the whole
fabric copy of CAP, WATERMARK and RELEASE_SPAN to the core domain, and any access that
follows waits with ``ahb_hreadyout`` low until that handshake ends. A status read
requests its snapshot in the core domain after its address phase, so the values are
never older than the read. Its 4 to 7 wait states hold at the rated clocks. A slower
``fabric_clk`` gives fewer, and the wait behind an open handshake comes on top.
``ahb_hrdata`` is defined only in the final cycle of an OKAY read.

8. Resets
=========

8.1 Core reset alone
--------------------

A core reset clears all binning state: bins, chunks, queues, descriptors,
generations (to 0), the merge and the counters of section 7. References in the
binner at that time are dropped and never leave. The reset takes effect at the
fourth rising edge of ``core_clk`` after ``core_rst_n`` falls, and ``prim_ready`` and
``flush_valid`` are low from then on. A transfer completed before then is a valid
transfer of the old state, and a generation cut short by the reset is not completed.

After the reset ends, every slice writes the empty state into every bin and then
reports that it is initialized (``st_init_done``, section 11.2).
Meanwhile the fabric side sends the whole configuration to the core again. Until it
arrives, the core copies of CAP, WATERMARK and RELEASE_SPAN hold their reset values.
``prim_ready`` rises only after all eight slices are initialized and that
configuration has arrived, within 400 core cycles of the later of ``core_rst_n``
rising and the end of the fabric reset, with ``fabric_clk`` running.

The values seen at the ports while the core reset is asserted and in the first cycle
after it ends are listed in the following table.

=================  ==========================================================
Port               Value
=================  ==========================================================
``prim_ready``     0 until initialization and the configuration are done
``flush_valid``    0 until the first beat of the new state
``flush_data``     Not defined while ``flush_valid`` is 0
``release_seq``    The expected number (section 6), from one cycle after the
                   reset takes effect
AHB-Lite           Fabric registers answer OKAY, core registers ERROR
=================  ==========================================================

8.2 Fabric reset alone
----------------------

A fabric reset returns the AHB-Lite registers to their reset values and abandons a
handshake in flight. The core keeps the configuration it holds until the next write
that starts a handshake, which is a configuration write or a write of 1 to STATUS
bit 0 (section 7.2). Until then CAP, WATERMARK and RELEASE_SPAN may read back other
values than the core uses.
Binning, the east port, ``release_seq`` and the expected sequence number are not
disturbed. While the fabric reset
is in effect, ``ahb_hresp`` is OKAY and transfers are ignored. The reset stays in
effect until the third rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises. A
transfer whose address phase falls in that interval, such as one in the first cycle
after ``fabric_rst_n`` rises, is held with ``ahb_hreadyout`` low until the reset
ends. An address phase at the first, second or third rising edge after
``fabric_rst_n`` rises gets three, two or one wait states. It is then decoded and
completes normally, and a configuration register reads its reset value. A held
transfer older than three cycles, which happens only when the reset is asserted
again, is dropped and completes OKAY with no effect.

8.3 Power-up
------------

Both resets must be asserted together at power-up, with both clocks running, and
``core_rst_n`` and ``fabric_rst_n`` must both be low for at least 8 cycles of
``fabric_clk`` (20 ns) at the same time. The core domain then sees both resets in
effect, sets the expected sequence number and ``release_seq`` to 0, and the first
word must carry ``seq`` 0. With a shorter overlap the core domain may see the two
resets apart, and ``release_seq`` is then undefined. Until both resets have ended, no
port transfers.

Every core-domain output holds its power-up state until the core reset takes
effect at the fourth rising edge of ``core_clk`` (section 8.1), so ``flush_valid``
may be high before then. The rasterizer must hold ``flush_ready`` low until that
edge has passed.

9. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given in the
following table. Where the table says the order is free, the testbench must accept
every order.

=========================================================  ========================================
Case                                                       Outcome
=========================================================  ========================================
Two primitives cover one tile                              References are appended in acceptance
                                                           order
Updates to one bin at distance 1, 2 or 3, or over a stall  Each sees the result of the one
                                                           before, and no reference is lost
Two lanes write one bank in one cycle                      One write lands, the other waits in
                                                           its lane, and both reach different
                                                           rows. Not visible
Flush read and queued write of one row                     The read waits for the write and
                                                           returns the newest data
Cap hit and watermark hit on one append                    The cap wins, the whole bin is one
                                                           generation and no chunk is taken
Cap hit on the bin chosen as watermark victim              Emitted once, by the cap
Cap hit and frame end on one bin                           The cap generation leaves first, and
                                                           the drain emits the bin only if it
                                                           holds a reference again
Release-span walk and frame end in one slice               Both complete. The order of different
                                                           tiles is free, each tile keeps its own
Two slices offer beats at the merge                        Round robin. The order of different
                                                           slices is free, each slice keeps its
                                                           own order and a generation stays
                                                           contiguous
Beat of a later frame and an end-of-frame beat             The end-of-frame beat leaves first
CAP written below a bin's count                            The bin is emitted at its next append
Configuration write during traffic                         Takes effect in each slice at some
                                                           cycle between the write's data phase
                                                           and two cycles after the end of its
                                                           handshake, and slices may differ
Access while a configuration write's handshake is open     Waits with ``ahb_hreadyout`` low
Write of 1 to ``seq_error`` as an error occurs             The bit may end set or clear
Core reset during a configuration write                    The core receives the fabric copy,
                                                           written value included, after the
                                                           reset
Fabric reset during a configuration write                  The core keeps either the whole old
                                                           or the whole new configuration
Fabric reset during the resend after a core reset          The core receives either the fabric
                                                           copy from before the fabric reset or
                                                           the reset values, and ``prim_ready``
                                                           rises once one of them has arrived
Status read and the start of a core reset                  ERROR, or OKAY with the values from
                                                           before the reset
Word offered in the first cycle after a core reset         Not accepted, ``prim_ready`` is 0
Word transferred at the edge where a core reset takes      Dropped, and counted in the expected
effect                                                     sequence number
Core reset alone with the primitive buffer full            ``release_seq`` becomes the expected
                                                           number, so every entry is free
AHB access in the first cycle after a core reset           Fabric register OKAY, core register
                                                           ERROR
AHB access in the first cycle after a fabric reset         Waits with ``ahb_hreadyout`` low
                                                           until the reset ends, then decoded
                                                           normally, reset values read
Configuration access during initialization                 ERROR, nothing is stored
=========================================================  ========================================

10. Flush latency figure
========================

The figure ``flush_latency_cycles`` counts the cycles from the cap decision of a bin
to the first transfer of that generation on the east port, with ``flush_ready`` held
high and no other flush in progress. The cap decision is not visible at the ports, so
the testbench finds it from the west port. It keeps each bin's count with the rules of
sections 3 and 4, notes the cycle t_acc in which the one-tile word that brings the bin
to CAP is transferred on the west port, and notes the cycle t_beat of the first east
transfer of the capped generation. Then

    flush_latency_cycles = t_beat - t_acc - FRONT_DEPTH(column)

where the column of tile (x, y) is ``x mod 4`` and FRONT_DEPTH is the fixed number of
cycles from the west-port transfer to the cap decision for a one-tile word with no
stall. FRONT_DEPTH is listed below. The limit is 17 cycles.

======  ===========
Column  FRONT_DEPTH
======  ===========
0       12
1       13
2       14
3       15
======  ===========

11. Slice ports
===============

11.1 Ports
----------

The slice (``binner_slice``) is the hardened partition, placed eight times. Every
slice port except ``fl_ready`` is registered at the slice edge in both directions,
and all ports face the spine. ``fl_ready`` steers the output stage directly and
has a wider share of the cycle inside the slice. The
ports are listed in the following table.

==========================  ===  =====  ======================================================
Port                        Dir  Width  Description
==========================  ===  =====  ======================================================
``core_clk``                in   1      Core clock
``core_rst``                in   1      Active-high synchronous reset, synchronized and
                                        registered by the top
``slice_id``                in   3      Slice number, tied at the top
``bc_valid``                in   1      Broadcast word valid
``bc_data``                 in   256    Broadcast primitive word (section 3)
``bc_credit``               out  1      One-cycle pulse for each input FIFO entry freed
``fl_valid``                out  1      Beat or marker valid
``fl_ready``                in   1      Beat or marker taken
``fl_data``                 out  144    Beat or marker
``fl_retire``               in   1      One pulse for each beat or marker of this slice
                                        taken on the east port or absorbed by the merge
``rel_empty``               out  1      No needed number in this slice
``rel_seq``                 out  24     At or below every needed number of this slice
``cfg_cap``                 in   10     CAP
``cfg_watermark``           in   9      WATERMARK
``cfg_release_span``        in   23     RELEASE_SPAN
``st_init_done``            out  1      Initialization after reset finished
``st_idle``                 out  1      Input FIFO empty and nothing in flight
``scan_en``                 in   1      Scan shift enable
``scan_in``                 in   4      Chain inputs
``scan_out``                out  4      Chain outputs
==========================  ===  =====  ======================================================

11.2 Rules
----------

The broadcast input has no ready. The top sends a word only while it holds a credit
for the slice. After a core reset the top holds FIFO_DEPTH (12) credits for each
slice, and each ``bc_credit`` pulse returns one. The slice's input FIFO holds
FIFO_DEPTH words. A word accepted at the west port in cycle t reaches the slice port
of column k in cycle t + 3 + k, and a ``bc_credit`` pulse of column k in cycle c can be
spent in cycle c + k + 2. The slice ignores ``bc_data`` bits [255:248] and [31] and
the pixel bits below the tile size (bits [4:0] of each bounding-box field).

``fl_valid``, ``fl_ready`` and ``fl_data`` follow the valid and ready rule of section
2.7 at the slice ports, and ``fl_data`` holds no defined value while ``fl_valid`` is
low. A marker is the word tile 4095, generation 0 and four zero
slots, and the slice sends it after the last beat of a frame-end drain. The slice
sends beats in order, and ``fl_retire`` returns one pulse for each of them in the
same order. The slice may have at most 16 beats sent and not yet retired.

``rel_seq`` is valid only while ``rel_empty`` is 0. A word taken on ``bc_valid`` in
cycle t is included in ``rel_empty`` and ``rel_seq`` from cycle t + REL_LAG on, with
REL_LAG = 3, and stays included at least until the coverage scan of its box in the
slice has ended, also when it appends nothing. A reference leaves the needed set of
the slice no earlier than its ``fl_retire`` pulse.

``cfg_cap``, ``cfg_watermark`` and ``cfg_release_span`` change only at a core reset
and in the cycle in which a configuration handshake delivers them. A change of
``cfg_cap`` or ``cfg_watermark`` takes effect two cycles after it reaches the slice
port. ``st_init_done`` is low while the slice is in reset and rises once every bin-state
row has been written empty. That is about 261 cycles after the slice leaves reset at
LANES = 2, where each lane writes 256 rows, and about 133 cycles at LANES = 4, where
each lane writes the 128 rows of its one RF.
