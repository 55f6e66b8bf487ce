=============
Design review
=============

1. Findings
===========

The plan was reviewed against the requirements by passes that had no part in writing
it, and the table below gives each finding's failing case, its severity, the fix
made in the plan and the test or run that covers it.

====  ==================================================  ========  ============================================  ====================================
Row   Failing case                                        Severity  Fix                                           Covered by
====  ==================================================  ========  ============================================  ====================================
R1    Lane bypass missed distance 2. Update A to a bin    serious   U1 compares against U2 and a U3 register      bench run test=bypass_distance,
      writes the RF at the same edge at which update C,             that keeps the last written state. A U1       model/lane_pipeline.m
      two cycles later, reads that row. The RF returns              held by a stall keeps its merged state,
      the old row, so C overwrites A's state and a                  because U3 moves on during the stall (bins
      reference and its chunk are lost.                             T, U, T on consecutive cycles). The RF model
                                                                    returns the old row on a same-edge read and
                                                                    write.

R2    A watermark flush of the allocating bin freed       serious   The new reference is never the victim. A bin  bench run test=watermark,
      nothing. Below the watermark every append to an               of 8k references emits those and starts its   model/messages.m
      empty bin allocated, was emitted alone and                    next generation with the new one, otherwise
      returned only its own chunk, so the east port                 the lane emits its largest bin through an
      carried one reference per beat.                               inserted slot.

R3    Next-frame beats left before the end-of-frame       serious   Each slice ends its drain with a marker. The  bench run test=frame_order
      beat. Slice 0 drains 10 beats while slice 7 drains            merge holds every marked slice until all
      750, then slice 0 caps a bin of the next frame and            eight markers arrive, then sends the
      its beats pass the merge among slice 7's drain.               end-of-frame beat and releases them.

R4    The live-tracker fold reported a release above a    serious   A separate fold counter and a floor register  bench run test=release_fold,
      live reference. A reference at 0x000105 stays in a            hold the oldest folded epoch, and a retire    model/messages.m
      bin, its epoch folds into the next entry at                   below the ring's base decrements the fold
      0x001100, the slice reports 0x000200, and the                 counter.
      later retire decrements the wrong entry.

R5    Nothing bounded the live window. A bin below its    serious   A RELEASE_SPAN register starts the frame-end  bench run test=release_span
      cap can hold a reference for 2^23 primitives and              walk without a marker in a slice whose
      flip the wrap-aware compare, and a full primitive             report lags by that span.
      buffer then deadlocks against it.

R6    Release had a gap at the hand-off from top to       serious   The top keeps each primitive in its minimum   bench run test=release_fold,
      slice. A primitive leaves the top's set at t+1 but            until the reports are known to include it,    model/messages.m
      appears in a slice's report only at t+3, so                   and the slice does the same up to the
      release can pass it.                                          tracker increment (REL_LAG).

R7    A core reset did not clear the bin-state RFs. A     serious   Each lane writes the empty state into all     bench run test=core_reset,
      row can read count 13 with a stale chain, so the              its rows after reset and each slice raises    gate-level runs from random
      first append pairs a stale staged reference and               init-done. prim_ready stays low and core      starts (not run yet)
      writes into an unallocated chunk. Rows 125 to 127             registers answer ERROR until all eight are
      were never written, and slices leave reset after              set.
      the top.

R8    Clock gates stopped the synchronous reset. An       serious   The clock-gate wrapper ORs its domain's       bench run test=core_reset,
      input FIFO's gate is shut during reset, its                   reset into the enable.                        four-state reset simulation (not
      pointers keep stale entries and the top's credits                                                           run yet)
      overrun it, and a stale write-queue entry later
      lands in a reallocated chunk.

R9    release_seq had no safe value after a core reset    serious   release_seq and the expected sequence number  bench run test=core_reset
      alone. Any constant reads as newer than half of               hold through a core reset and are loaded
      the sequence space, so the primitive buffer would             from the first primitive after it.
      free entries not yet sent.

R10   The prim_rate_pct workload could not pass the east  serious   The workload is one- and two-tile primitives  bench run test=workload
      port. Primitives of 2x2 local tiles in every slice            with at most three references per primitive
      carry 32 references against four per cycle out, so            on average and CAP a multiple of four. The
      the rate falls to 12.5% once storage fills.                   bound 4 / R is stated.

R11   Three lanes cannot be built. 500 tiles over three   serious   LANES is 2 or 4, and with 2 each lane owns    slice synthesis at LANES = 4 and
      lanes need 167 rows per lane against 128, and four            two RFs. LANES = 4 synthesized above the      2, slice placement run
      RFs cannot give three lanes private ports.                    slice ceiling, so LANES = 2 is built.         slice-place-2

R12   The top's 260 ps clock share did not reach the      serious   An M6 trunk with a non-default rule and the   trial trunk on the top floorplan
      farthest slice. About 618 um from the west port               slice clock pin at the centre of its port     (not run yet)
      takes 244 ps on M6 at SS and about 300 ps on M4 or            edge. With the built slice outline the top
      M5, plus the port driver.                                     takes 320 ps and the slice 260 ps, 580 ps in
                                                                    all.

M1    CAP at its ends. An equality compare never caps at  minor     The compare is count >= CAP after the         bench run test=cap_limits
      CAP 0, at 1024 or more, or after CAP is written               append, with CAP held to 1 to 1023.
      below a bin's count, so the count wraps and chunks
      are lost.

M2    Simultaneous grants passed the watermark. With 3    minor     The check is free count below WATERMARK +     model/messages.m,
      free chunks, WATERMARK 1 and three lanes                      2*LANES, with prefetched chunks counted as    bench run test=watermark
      allocating, each lane sees 2 and the list empties             free, because each lane holds two prefetched
      with no flush pending.                                        chunks that no other lane can use. Raised to
                                                                    3*LANES by R15.

M3    The configuration handshake broke under a reset of  minor     Each side waits for the other's synchronized  bench run test=fabric_reset,
      one domain. A fabric reset during a write left the            reset status, and after a core reset the      bench run test=core_reset
      core's acknowledge high, and the next write                   whole configuration is sent again.
      completed early.

M4    Bank queues that accept one write per cycle cap     minor     Each lane queues up to three row writes, and  bench run test=append_burst
      appends at about 67%, since chunks allocated                  each bank takes one write per cycle from the
      together send two or four writes to one bank in a             lane queue heads, lanes holding two or more
      cycle.                                                        writes first, so bursts to one bank wait in
                                                                    the lanes.

M5    Input FIFOs sized by the credit loop take 2,000 to  minor     Both are in the cell budget of the            slice floorplan check, slice
      3,000 flops a slice, and SRAM input hold may take             specification. Utilization is held to 53% at  placement run slice-place-2 (53%)
      thousands of buffers, so 53% may not hold.                    the placement input, and the routed figure
                                                                    is reported beside it.

M6    A 30 um spine is about 82% full, and the top's      minor     The spine is about 40 um, and bumps are       top floorplan and signoff ir at the
      1.9% IR share holds only if bumps are modelled by             pad-area sources on the M9 straps.            top (not run yet)
      their pad area.
====  ==================================================  ========  ============================================  ====================================

2. Second review
================

A second pass over the plan and the built design worked five more cases through it,
and each held. The first three failed in testbench runs on the design as it stood
before the change. The rows continue the numbering of section 1.

====  ==================================================  ========  ============================================  ====================================
Row   Failing case                                        Severity  Fix                                           Covered by
====  ==================================================  ========  ============================================  ====================================
R13   release_seq moved backwards. Every number up to     serious   release_seq takes a new minimum only when it  bench run test=release_fold, and
      299 retired and primitive 300 was reported                    lies ahead in wrap-aware order, except for    the check in every run that
      exactly, so release_seq was 300. Once 300 was                 the loads at reset.                           release_seq never moves backwards
      appended its slice reported epoch 256, release_seq
      fell to 256, and a buffer freeing
      (new - old) mod 2^24 entries freed 16,777,172.

R14   A full primitive buffer hung after a core reset.    serious   A core reset alone loads release_seq with     bench run test=core_reset (buffer
      With 4,096 entries held from 1000 to 5095,                    the expected sequence number, which it        model, core reset alone, then both
      release_seq kept 1000 through the reset, so the               keeps. Both resets together, seen through     resets with the shortest overlap),
      next primitive could never be sent. At power-up               the synchronized fabric reset, set both to    power-up check in every run,
      release_seq was undefined and could read as a                 0, and 0 is the first sequence number. Both   model/test_binner_model.py
      full buffer.                                                  ports must overlap for 8 fabric cycles.

R15   A low WATERMARK stopped a slice. The victim slot    serious   The compare is against WATERMARK + 3*LANES,   bench run test=watermark,
      of a hit enters U0 behind an append that can also             so a hit lane always finds two chunks for     model/lane_pipeline.m
      need a chunk. At WATERMARK 1 and LANES 2, both                its own append and the one ahead of its
      lanes allocated with 5 free chunks, lane 0 was                slot. The case as first stated, with a
      refilled first, lane 1 took its last chunk on a               margin of LANES, did not occur, because the
      hit and stalled on the next append, and lane 0                built design already used 2*LANES.
      held the last two chunks with no flush pending.

R16   The top's IR check had no power for the eight       serious   No design change. The sign-off command adds   signoff ir at the top, after the
      slices, so the top's drop was understated.                    to each instance of a hardened block the      slice's whole sign-off run
                                                                    power of that block's own sign-off run
                                                                    unless a figure is given, and the top's
                                                                    levels check fails without that run.

M7    Port budgets need an I/O clock with the             minor     No design change. The SDCs of both levels     timing check of each level's routed
      neighbours' insertion delay, or the budgets                   set every port delay relative to the mean     run
      move with the clock tree.                                     clock arrival at the registers, with a
                                                                    reference pin after the tree at every
                                                                    corner, so the budgets hold at any
                                                                    insertion delay.
====  ==================================================  ========  ============================================  ====================================

3. Live tracker retire selection
================================

The live tracker was changed to select the in-flight beat of the next retire one
cycle ahead, which registers the selection before its fold and floor logic. The
change was worked through in the same way, and the row continues the numbering.

====  ==================================================  ========  ============================================  ====================================
Row   Failing case                                        Severity  Fix                                           Covered by
====  ==================================================  ========  ============================================  ====================================
R17   A copy of the next retire's entry can miss a fold.  serious   The copy takes the entry's next fold flag,    bench run test=release_fold (a beat
      If the copy is loaded at the edge at which the                so a fold at the loading edge reaches both.   held at the east port while 17
      ring folds the slot of one of its references, a               An entry written at that edge is copied a     epochs of words pass). No run places
      retire in the next cycle decrements the emptied               cycle late, so ``fl_retire`` must come at     a retire in the cycle right after
      slot instead of the fold counter, and the slice               least two cycles after the transfer. The      the fold.
      report stays below the newest number.                         merge returns it after three.
====  ==================================================  ========  ============================================  ====================================

4. Sent-reference register
==========================

To bring the slice under its utilization target, the register that holds the
references of each sent beat for the live tracker was cut from 128 bits to the
68 that the tracker reads: the valid flag and the epoch (sequence bits 23 to 8)
of each of the four references. The change was checked bit by bit against
sections 4.8 and 6.1, and the row below gives the one failing case looked for.

====  ==================================================  ========  ============================================  ====================================
Row   Failing case                                        Severity  Fix                                           Covered by
====  ==================================================  ========  ============================================  ====================================
R18   A bit that the tracker reads is left out of the     minor     None needed. The dropped bits (last flag,     RTL equivalence of the slice before
      register, or reaches it a cycle late, so a fold               attributes, sequence bits 7 to 0) drove no    and after the cut (25,954 of 25,954
      or a retire is counted against the wrong epoch.               logic, and the register keeps its single      points, slice-util-2); bench runs
                                                                    stage without reset, so the tracker sees      test=release_fold and
                                                                    the same bits in the same cycle.              test=release_span
====  ==================================================  ========  ============================================  ====================================

5. Release-span walk and status snapshot
========================================

Two faults found in the built design changed the release-span walk (specification
6.3) and the status snapshot (section 7). Both changes were then worked through
against the requirements and the changed sections by a pass that had no part in
writing them, with scratch simulations of the whole binner and of the AHB-Lite
registers. It found the word count of the first version of R19's fix and rows R20
and R21, and no fault in the snapshot's change. The rows continue the numbering.

====  ==================================================  ========  ============================================  ====================================
Row   Failing case                                        Severity  Fix                                           Covered by
====  ==================================================  ========  ============================================  ====================================
R19   A reference appended behind a release-span walk     serious   A second re-arm rule: while the report lags,  bench run test=release_span (a late
      was never emitted. RELEASE_SPAN 40: word 0 refers             another walk starts once more cycles than     reference at RELEASE_SPAN 1 to 600,
      to tile (73, 48) and starts a walk, word 61 refers            RELEASE_SPAN, at most 2,047, have passed      and with the primitive buffer model
      to tile (5, 0) after the walk has passed its bin.             since the last. The count is of cycles,       at 200 to 400 entries)
      The slice reports word 61's epoch from 0, so the              because a count of words stopped with a full
      lag never falls back within RELEASE_SPAN, no                  primitive buffer (RELEASE_SPAN 100, 200
      second walk starts and release_seq stays at 0.                entries) and hung.

R20   The walk bound of RELEASE_SPAN + 2,048 fails while  serious   No design change. The interface states the    worked case only; no bench run keeps
      other slices keep the east port busy. CAP 4,                  bound for a walking slice alone at the east   the east port busy with other slices
      RELEASE_SPAN 2,047: slice 0 holds 400                         port and the merge's share beside it, and a   during a walk
      one-reference bins, and slices 1 to 7 close a                 full primitive buffer still drains, since
      one-beat generation about every word. The merge               the walks need no new words. A tighter bound
      gives slice 0 one generation in eight, and the                would need walk generations to take priority
      reference of word 1 leaves about 5,240 words after            at the merge or the input to stop during a
      its own.                                                      walk.

R21   Rule 3 of the release (no needed number reaches an  minor     Rule 3 rests on the primitive buffer, which   interface rule 3; bench run
      age of 2^23) rested on the walk alone. At                     holds fewer than 2^23 entries and keeps the   test=release_span checks each
      RELEASE_SPAN 2^23 - 1 the first walk starts only              newest number within its size of              reference's age
      once a reference is already 2^23 old.                         release_seq. RELEASE_SPAN is set within the
                                                                    buffer's size.

R22   A status read that met the start of a core reset    serious   The snapshot loads only outside a core        bench run test=core_reset (a count
      returned a cleared count. The core reset cleared              reset, and its acknowledge follows the        read with the reset swept over 0 to
      the snapshot acknowledge while the request was                request alone, so the snapshot is held from   25 ns after its address phase)
      high, and the snapshot reloaded the cleared                   the acknowledge until the request falls. A
      counters every cycle while the fabric side could              read answers ERROR, or OKAY with the values
      sample it (PRIM_COUNT 100 read as 0 with the reset            from before the reset.
      2.2 to 5.0 ns after the acknowledge).
====  ==================================================  ========  ============================================  ====================================

