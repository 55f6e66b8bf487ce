===============
Protocol models
===============

1. Models
=========

The ordering of references, generations, chunk reuse and release is checked in two
Murphi models. The checker is rumur (Debian package ``rumur``), which writes a C
verifier that ``make model`` compiles with ``cc -O2 -mcx16 -pthread`` and runs. The
target fails when a model reports an error, crashes, gives no verdict or reaches its
time limit. It runs outside CI. Both models
are small enough to search every reachable state, and each is sized to the smallest
case at which requests meet on one bin, one chunk, one row or one port.

The two models are listed in the following table.

=====================  ==================================================  ============  =========
Model                  Scope                                               States        Run time
=====================  ==================================================  ============  =========
model/messages.m       Messages between lanes, bank queues, allocator,     10,492,381    137 s
                       flush engine, merge, live tracker and release
model/lane_pipeline.m  Lane stages U0 to U3, RF timing, stalls, the bank   275,271       6 s
                       queue and a flush read behind queued writes,
                       cycle by cycle, and the chunk stalls and victim
                       slots of two lanes against the free count
=====================  ==================================================  ============  =========

The run times are for two threads on the development machine. Each run is limited
to 300 s, and a model that outgrows that limit is cut down, with the cut written in
this document.

2. Message model
================

2.1 Agents
----------

Each unit is an agent whose steps are atomic rules, and any enabled rule can fire
next. The agents and their steps are listed in the following table.

====================  =========================================================================
Agent                 Steps
====================  =========================================================================
Top input             Accepts a primitive or a frame-end command with the next sequence number
Coverage              Issues a command to every lane at once, or a frame-end walk to all lanes
Update lane           Appends one reference (chunk grant, row write, cap and watermark
                      decisions, tracker increment), or walks its bins at frame end
Allocator             Grants a chunk from the free list or the bump pointer, keeps chain links
Bank queue            Holds one row write per bank, forwards it to a flush read
Flush engine          Sends one beat per step from the head descriptor, splices the chain
                      onto the free list with the final beat, or sends a marker
Other slice           Sends its marker for each frame end accepted
Merge and east port   Transfers beats, absorbs markers, holds marked slices, sends the
                      end-of-frame beat, retires references to the live tracker
Report registers      Loads the free count seen by the lanes, the slice release report and
                      the top's copy of unreported primitives, all in one step
====================  =========================================================================

A message that its receiver does not expect stops the search with an error. Examples
are a grant with no free chunk, a descriptor of an empty bin, a flush read of a row
that was never written, a retire of an epoch that holds no live reference, and a
tracker increment below the ring base.

2.2 Size
--------

The model uses the sizes in the following table.

==================  =====  ================================================================
Parameter           Value  Note
==================  =====  ================================================================
LANES               2      Lane 0 has two bins, lane 1 uses one
Chunks              3      Two references each, one row per chunk, bank = chunk mod 2
CAP                 3      Smallest cap that leaves a bin holding a whole chunk
WATERMARK           1      Hit when the registered free count is below 3
Commands            5      Four primitives or frame ends, then a final frame end
Descriptor FIFO     2      One for both lanes
Input credit        1      Command between the top and the lanes
Live-tracker ring   2      Epochs of one sequence number each
Generation          2 bit  Counts modulo 4
Slices at merge     2      The second slice sends only markers
==================  =====  ================================================================

Every primitive covers a tile of lane 0 and, by choice, the tile of lane 1, so both
lanes can be granted chunks against the same registered free count. Three chunks
are used rather than four. With CAP 3 and three bins in use, four chunks can never
all be held without a cap flush pending, so the watermark path would go unchecked.

2.3 Properties
--------------

The properties checked in every state or on every transfer are listed in the
following table.

===========  ==============================================================================
Class        Property
===========  ==============================================================================
Ownership    Every chunk is exactly once on a bin chain, on a descriptor chain, on the free
             list or above the bump pointer
Data         Every appended reference leaves the east port exactly once, in its tile's
             append order, in the generation it was emitted with, and with the last flag
             on the final reference of the generation only
Order        Generations of each tile leave in order, a generation's beats are not
             interleaved, and no beat of a frame leaves before the end-of-frame beat of
             the frame before it
Release      The release value is never above the sequence number of a live reference
             or of an accepted primitive that is not fully binned, across the top's
             hand-off to the slice report and across the ring fold
Deadlock     A lane waiting for a chunk with no free chunk left always has a bin
             descriptor pending, and no state is stuck before every frame has been
             drained and every chunk freed
===========  ==============================================================================

Every rule moves a bounded quantity forward except the final self-loop, so the state
graph has no cycle. The stuck-state check therefore also shows that every run can
finish its frames.

2.4 What the model leaves out
-----------------------------

The model was cut down until it ran within the time limit. It leaves out the
following parts of the design.

* One descriptor FIFO of two entries serves both lanes. The specification has
  one descriptor register per lane served in round-robin order.
* The chunk prefetch is folded into the grant, and the lanes compare against
  ``WATERMARK + LANES``. In the RTL each lane holds two prefetched chunks that no
  other lane can use, and a victim slot waits behind the append already in U0. The
  RTL therefore compares against ``WATERMARK + 3*LANES``. Both effects are checked
  in the chunk part of the lane model (section 3.4).
* The bank queue hands a queued write to a flush read of the same row. The RTL holds
  the read until the write has landed instead. Both return the newest write.
* A bank queue holds one write and drains only when the next write to its bank
  arrives, which is the latest that the hardware could drain it. Chunks are one row
  and beats carry two references, so the chain walk reads one chunk per beat.
* The second slice sends no beats. The barrier is checked, and the interleaving of
  its generations with those of slice 0 is not.
* Sequence numbers do not wrap, so the wrap-aware compare and the RELEASE_SPAN walk
  are not covered.
* Core and fabric resets, the configuration handshake, the broadcast credits beyond
  one entry and the merge's two-entry buffers are not modelled.

3. Lane pipeline model
======================

3.1 Cycle
---------

One rule is one clock edge. At each edge the model chooses a new update (or none),
whether U1 stalls, and whether the flush engine reads a bin-store row. The stages
are listed in the following table.

=====  =================================================================================
Stage  Work in the model
=====  =================================================================================
U0     Holds the row. The RF read is taken at the edge that moves U0 into U1
U1     Merges the read data with U2, then U3, then the RF data, and computes the next
       state. While held, it captures the merged state
U2     Writes the RF at the edge, and sends a row write to the bank queue
U3     Holds the last written row and state
=====  =================================================================================

The RF returns the old row when one row is read and written at the same edge. Bin
state is reduced to the number of updates applied to its row, so an update that
misses its predecessor reads a count one too low. U1 stalls by free choice, which
stands for a missing chunk or a full descriptor FIFO, and also while the bank queue
could not take its write. After a core reset the RF rows are undefined, the reset
walk writes the empty state through U2, and the first update may enter U0 in the
cycle that issues the final walk write.

The bank queue holds two writes in front of a single-port bank. A flush read takes
the port and blocks the drain for that cycle. It returns the newest queued write to
its row, or else the SRAM row, and must equal the number of writes queued for that
row before the edge. The RTL holds such a read until the write has landed, which
returns the same data.

3.2 Size and properties
-----------------------

The model has 3 rows, 8 updates and a bank queue of 3 entries. It checks that every
update sees the state left by the update before it on the same row, that no update
uses an unwritten row, and that every flush read returns the latest queued write.
The search reports how often each bypass case occurred. The counts of the final run
are given in the following table.

========================================  ======
Case                                      Hits
========================================  ======
Distance 1, state from U2                 12,438
Distance 2, stale read replaced from U3   22,216
Distance 3, read agrees with U3           44,496
State from U3 after a stall               16,864
========================================  ======

3.3 What the model leaves out
-----------------------------

In the bypass part a stall has no modelled cause, and the watermark victim slot
enters U0 like any other update. The bank has 3 rows and one queue, and the crossbar
from several lanes is not modelled. The chunk part has no bin state, bypass or bank
queue. Its descriptors need no FIFO space, a victim always holds exactly one chunk,
and a bin of whole chunks is never the allocating bin, so the watermark emission of
whole chunks is not covered. The free list gives one chunk a cycle, where the RTL
takes two cycles for a pop and none for a bump allocation. These parts only delay a
grant.

3.4 Chunk part
--------------

A second start state checks the lane stalls on a missing chunk. It holds two lanes
with their operation queues, their U1 stage, their victim-slot flag and their two
prefetched chunks, the free list, the chunks held by bins and the victims sent to the
flush engine. One rule is one clock edge of both lanes, and the victim's chunk
returns to the free list at any later time. Each lane takes U0 from the victim slot
before its queue, so the slot follows the append that was already in U0 when the hit
was decided. Both lanes compare one free count, prefetched chunks included, against
``WATERMARK + MARGIN*LANES``, and the allocator refills the lowest lane that wants a
chunk.

The model starts at rest with 4 to 9 free chunks of 12, WATERMARK 1 and full
prefetch, and four words give each lane a fresh-bin append, an append without a chunk
or nothing. A state with no enabled rule before every word is binned and every
victim returned is a deadlock. An invariant checks that every chunk is free,
prefetched, held by a bin or in a flush. With MARGIN 3 the search finds no error.
With MARGIN 2 it finds case 9 of section 5 from 6 free chunks, and with MARGIN 1 it
finds a deadlock as well.

4. Decisions
============

The models fix the following points, which the RTL and the specification must
follow.

===  ==============================================================================
No.  Decision
===  ==============================================================================
1    The coverage unit issues a primitive to all lanes together and issues the next
     one only when every lane has taken its part. Tracker increments then arrive in
     sequence order and never fall below the ring base.
2    After a frame-end command no later command is issued until the marker is
     queued behind the last walk descriptor.
3    The live-tracker increment is made in the append step. A primitive stays in the
     slice report until its last increment.
4    A row write enters its bank queue no later than the descriptor that covers it
     enters the descriptor FIFO.
5    The free count that the lanes compare is a register loaded every cycle, and each
     lane takes at most one grant per load. The RTL adds three chunks a lane to the
     watermark, two for the prefetch and one for the append ahead of a victim slot
     (section 3.4).
6    The top drops its own copy of a primitive only in the cycle in which a slice
     report that includes the primitive is loaded into the release minimum.
7    A cap hit takes no chunk. The new reference travels in the descriptor as the
     staged reference, and the chain holds the existing chunks.
8    The largest-bin register keeps the older bin on a tie. The victim is emitted
     only if it still holds a reference when its slot is read.
9    A U1 that is held by a stall captures its merged state every cycle and uses it
     when it resumes. With this in place the model also passes when U3 follows U2
     every cycle, so U3 need not be held across stalls.
10   The reset walk writes through U2, so U3 holds the final walk write.
11   A flush read of a row with queued writes returns the newest one. The RTL meets
     this by holding the read while a write to the row is pending.
===  ==============================================================================

5. Counterexamples
==================

Case 1 was found in the lane model as first written, with U3 alone covering stalls.
Cases 2 to 8 were found by running a model with one of the decisions above taken out,
which also shows that each check can fail. Case 9 was first found by the testbench
and then repeated in the chunk part of the lane model with MARGIN 2. With every decision in place both models
find no error. Each case is listed in the following table, with the change that
removes it and the testbench run that repeats it at the ports.

===  ===========================================================  ==============================  ===============
No.  Failing case                                                 Change                          Testbench run
===  ===========================================================  ==============================  ===============
1    Updates to bins T, U, T of one lane on consecutive cycles.   Decision 9. The held U1         bypass_distance
     The second T update reads the old row at the edge at         captures its merged state.
     which the first is written, then stalls in U1. During the
     stall the U update leaves U2 and replaces U3, so the
     second T update resumes with the old state and a
     reference and its chunk are lost.
2    Without U3, the first update after the reset walk reads the  U3 holds the last walk write    core_reset
     row that the final walk write is writing at the same edge    (decision 10).
     and uses an unwritten state.
3    A chunk is freed and reused before its first row write has   Decision 11.                    watermark
     drained. With both writes queued, a forwarding match on the
     oldest entry returns the first owner's references.
4    The lanes finish a frame-end walk and take the next          Decision 2.                     frame_order
     primitive before the marker is queued. A second frame end
     emits that primitive's bin ahead of the marker, so a beat
     of the next frame leaves before the end-of-frame beat.
5    With the watermark compare against WATERMARK alone, both     Compare against WATERMARK +     watermark
     lanes are granted against one stale free count of 3, the     LANES (decision 5).
     free list empties, and the next allocation waits with no
     flush pending.
6    A watermark hit on an empty bin that emits nothing leaves    The lane emits its largest bin  watermark
     the storage held by the other bins, and the next allocation  through the victim slot.
     waits with no flush pending.
7    The top drops a primitive when the slice takes it, before    Decision 6.                     release_fold
     the slice report includes it. Release passes an unbinned
     primitive.
8    The ring advances past an epoch that holds a live            The count moves to the fold     release_fold
     reference and drops its count. The report passes the live    counter and the floor keeps
     reference, and its later retire finds no live count.         the epoch.
9    Compare against WATERMARK + 2*LANES with 6 free chunks at    Compare against WATERMARK +     watermark
     rest. Both lanes allocate without a hit, lane 0 is           3*LANES (decision 5).
     refilled first, lane 1 hits on its last chunk, and the
     append ahead of its victim slot stalls while lane 0 holds
     the last two chunks with nothing to use them.
===  ===========================================================  ==============================  ===============
