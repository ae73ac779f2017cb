Window ordering
===============

The window holds two CTU slots. Each slot is owned by one CTU at a time, and
every group of that CTU is written into it at least once by the block (palette
and IBC CUs) or by the core's write-back (external CUs). The later write of a
group stays. IBC reads of earlier groups, write-back beats, the block's own
writes and the hand-over of a slot to the next CTU meet on the same addresses
and banks. The rules below fix the outcome in every such case. They were
checked with two Murphi models before the block-vector engine was written, and
the two rules marked as findings were changed because the models gave
counterexamples against the earlier wording.

Slots and release
-----------------

The first CTU after reset takes slot 0, and every later CTU takes the slot
that the CTU before it did not hold, across row and picture boundaries. The
in-order engine front holds CTU_START(n+1) until its slot can be released.
The slot is released when all three conditions hold:

* the slot has never been owned since reset, or every group announced for its
  old owner (CTU n-1) has been written. The announced count is the sum of the
  areas of all CUs of that CTU (palette, IBC and external) in groups, and it is
  final once CTU_START(n) has passed. The written count counts a group the
  first time it is written after the release.
* every near read of CTU n has issued. This follows from the in-order front,
  which reaches CTU_START(n+1) only after the last read of CTU n.
* when CTU n+1 is at the position of CTU n, CTU n is complete with no
  write-back pending. A beat names its CTU by position only, so from the
  cycle after the toggle of CTU n+1 first shows, a beat at that position is
  written into its slot. A beat in the cycle of the release, or in the cycle
  in which the toggle first shows, was sent before the core could see the
  toggle and is never CTU n+1's: at CTU n's position it is written into CTU
  n's slot, and at the position of CTU n-1 alone it is dropped.

At the release the slot's written and expected bitmaps and both counts clear,
the owner becomes CTU n+1 and ``out_release[slot]`` toggles. The toggle is a
registered level with reset value 0, independent of ``out_valid`` and
``out_ready``, so a CTU with only external CUs still gets its toggle without
any output beat. The core must not write back into CTU n+1 before that toggle.
A write-back beat may arrive before or after the announcement of its CU.

Scoreboard
----------

Each slot has a written and an expected bitmap (16 groups by 64 rows).
A group is written when any write of it (palette, IBC or write-back) reaches
the window macros. It is expected when the front has passed the command of its
CU: external and palette CUs when their command is passed, an IBC CU after its
own last read has been looked up. A read sees the expected bits of the other
slot only when the CTU before the reading CTU is its left neighbour, which is
decided when the reading CTU takes its slot. Otherwise every group of that
slot reads as not expected.

A near read of group G decides on the expected bit first.

.. list-table::
   :header-rows: 1

   * - expected
     - written
     - outcome
   * - 1
     - 1
     - the read may issue (banks, credit and stop level permitting)
   * - 1
     - 0
     - the read stalls until the group is written
   * - 0
     - either
     - illegal reference: the read issues without a stall, its prediction is
       zero for all four samples and the sticky reference error bit is set

A group that is written but not expected belongs to a CU later in decoding
order whose write-back arrived early. It is an illegal reference like any
other group that is not expected (finding 1).

The decision uses registered inputs only. The map is looked up in two stages
ahead of I, the candidate stage (C) and the lookup stage (L). For a read that
issues in cycle t without waiting they work as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - lookup
   * - C
     - t-2
     - A registered one-hot code of the read's row selects that row of the
       written map and of the expected map, both slots wide. Both rows are
       registered, and the written row is ORed with every write of that row
       in this cycle. The capture does not wait for the issue decision.
   * - L
     - t-1
     - The read's two groups are selected from the registered rows by a
       registered one-hot code of its column and ORed with every write of
       them in this cycle. The result is registered as the pending and
       illegal bits of I.
   * - I
     - t
     - issue decision

Every write takes part in the bypass, from the block and from write-back
alike. While a read waits in L, its rows are kept in a second register that
takes the writes of its row in every cycle, and while it waits at I, a write
of one of its groups clears that group's pending bit. The written bits used at
I in cycle t therefore contain every write up to cycle t-1, as a lookup of the
map at the start of cycle t would. A read never returns old data, and a
dependent read can issue in the cycle after its group is written.

The expected bits are not bypassed and are not looked up again while a read
waits, so a read never sees the region of its own CU. Region tokens pass C in
order with the reads and are applied there, and a read enters C only after
the token ahead of it has been applied. The expected bits of the command
before an IBC CU are therefore in the map when the first read of that CU is
looked up. This needs no further cycle, but it holds only because the row
lookup and the tokens share C. Moving the row lookup out of C would need a
bypass of the expected bits.

Loop and writer
---------------

A read passes C and L before I, and it waits in C or L only while the stage
after it holds a read that waits. In direct mode a read issued at I in cycle
t passes R1, R2 and R3 and reaches W in cycle t+4. The writer writes the
window in that cycle, or in cycle t+5 from the writer's slot. The writer
serves its requests in this order:

#. the group in the writer's slot, which always wins its bank (finding 2),
#. the head of the write-back queue, if its bank is free,
#. the group in W, which moves to the writer's slot if its bank is taken or
   the slot is full.

The block has one write port of its own, so when the slot is full the group
in W moves into it as the slot's group is written, even when its own bank is
free. After one lost conflict every block group that follows without a gap
is written one cycle after W, and the head of the queue waits only while it
shares a bank with the slot's group. The order is decided one cycle ahead,
from the address of the group that is about to enter W and the head of the
queue. A write-back beat is checked against the slot owners one cycle after
it arrives, so a beat on ``wb_`` or in the writer's input register is pending
for both slots. A release waits until no beat is pending for its slot.

The write-back queue has eight entries and never refuses a beat. A beat that
finds it full is dropped, even when the head leaves in the same cycle. The
engine and the palette lanes issue nothing while it holds more than
``WB_STOP_LEVEL`` entries (reset value 2). The stop is registered from the
next count, so in the cycle of a write it no longer counts the head written
in that cycle. A read issues only when its groups allow it (table above),
neither of its banks is written in that cycle, the write-back queue is at or
below the stop level and, in direct mode, the output FIFO has a credit for
it. Nothing stalls after issue.

Output
------

Palette and IBC CUs leave in decoding order. The order queue names the source
of the next group, and each group goes to the output FIFO and the window writer
in the same cycle. A prefetched CU streams from its prediction buffer only when
it is at the head of the order queue. A direct-mode CU starts only when every
earlier CU has passed its last group to W.

Findings
--------

**Finding 1.** With the earlier rule, in which a written group could always be
read, an IBC CU whose block vector points at the region of a later external CU
returned the core's data when the write-back of that CU had arrived early, and
zero with the reference error when it had not. The outcome of a malformed
stream depended on write-back timing, which the reference model cannot
predict. The read now decides on the expected bit first, so the outcome
depends on the decoding order only. Counterexample: CU 0 of CTU 0 is IBC with
its reference in group 1 of slot 0, CU 1 is external, and the core writes back
CU 1 after the toggle of CTU 0 and before the front reaches CU 0's read.

**Finding 2.** With the earlier rule, in which the older request won every
bank conflict, a block group that lost to the head of the write-back queue
could lose again in the next cycle to a second beat that had also arrived
before it. The group was then written in cycle t+6 or later, outside the loop
latency. The group in the writer's slot now always wins its bank.
Counterexample: two write-back beats on bank 2 are queued when the palette
group of row phase 1 reaches W.

Models
------

Both models are in ``murphi/`` and are run by ``make model`` (outside CI) or
``make -C murphi``. Each model has a constant ``FAULT``. The value 0 is the
design. The value 1 is a planted fault, and ``make -C murphi faults`` passes
only when both models give a counterexample for it. The value 2 restores the
rule that a finding replaced, and ``make -C murphi findings`` passes only when
both counterexamples above are found again. The verifiers are compiled with
``-O2 -mcx16`` and run with two threads and a limit of 300 s. A time-out, a
failed compile or a missing ``No error found`` line fails the target.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time (2 threads)
     - fault 1 (planted)
     - fault 2 (earlier rule)
   * - ``window_protocol``
     - 2,949,650
     - 70 s
     - release counts external CUs only: a palette write lands in the slot of
       CTU n+1
     - finding 1
   * - ``window_loop``
     - 395,858
     - 47 s
     - an IBC CU's region is expected from its start: an illegal reference
       into its own region hangs (liveness)
     - finding 2

``window_protocol`` checks the messages. It has three CTUs of two one-group
CUs each, so CTU 2 reuses the slot of CTU 0, with every assignment of palette,
IBC and external kinds to the six CUs and every reference of an IBC CU among
the four window groups. The core writes back any external group of a CTU at
any time after that CTU's toggle, and the output port takes a beat whenever it
chooses, which covers ``out_ready`` held low. A write-back into a slot that its
CTU does not own, an announcement before its CTU owns a slot and an output beat
out of decoding order are errors. It checks ownership of every write, the value
of every IBC read against the reference model (the reconstruction of the
referenced CU, or zero for an illegal reference, with the error bit set
exactly then), output order, and that every CU completes from every reachable
state. It leaves out the cycle timing, the write-back queue, banks, the mode
choice beyond the buffer count, CTU positions (a beat names its CTU, and the
CTU before is always the left neighbour), and palette lane timing (a palette
group is ready when its command passes, and back-pressure holds it in the
merge).

``window_loop`` is cycle-accurate. Each cycle takes two inputs, a write-back
beat and ``out_ready``. The window is cut down to two slots of two row phases
and two groups each, so there are eight groups on four banks with the same
bank and wrap rules as the full window. The current CTU has three CUs (two
groups, one group, one group) of every kind, with IBC references to the left
CTU, to the CU right before, unaligned across the slot boundary, into the CU's
own region and into a later CU. It has both modes with two prediction buffers,
the C and L lookup stages with their bypass of every write, the writer as
described above (its slot with the move of the group in W into a full slot,
the eight-entry write-back queue, the drop of a beat into a full queue and the
registered stop level), a two-entry output FIFO with credits, one left-CTU
group that may still be waiting for write-back, and up to three further
write-back beats on any bank. It checks the value of every read, that a block
group is written at most one cycle after W (so a direct-mode read at t is
written by t+5), that the block writes at most one of its own groups a cycle
and no group twice, that every block group past W is written or waits in the
writer's slot, that the queue never overflows, and that every CU completes.
It leaves out the release (the left slot keeps its owner), residual beats
(always present), the reuse of the upper group along a row, palette lane
timing and CUs larger than two groups. The lanes feed W directly, while in
the design a palette group passes one more register after it is accepted, and
the model therefore has one palette group fewer in flight when the stop is
raised. With this traffic the queue never holds more entries than the reset
stop level, so the stop and the queue depth are not exercised at that level.
Runs with ``WB_STOP_LEVEL`` set to 0 and to 1, where the stop is raised, found
no error (386,936 and 391,263 states). Long block streams on one bank are not
covered. A variant that dropped the group in W when the slot was full failed
the check that every block group past W is written or waits in the slot after
10,726 states, and without that check it failed the liveness check after
476,581 states.

Directed tests
--------------

Each case below needs a directed testbench test.

.. list-table::
   :header-rows: 1

   * - test
     - case
   * - ``test_release_palette_backpressure``
     - a palette CU of CTU n-1 is still in the lanes with ``out_ready`` low
       when CTU_START(n+1) arrives; the toggle waits until its last group is
       written
   * - ``test_release_late_write_back``
     - the last external CU of CTU n-1 is written back after CTU n has
       finished; the release of its slot waits for it
   * - ``test_write_back_before_announcement``
     - write-back of an external CU arrives after its CTU's toggle and before
       its announcement is dispatched; the slot completes normally
   * - ``test_external_only_ctus``
     - a run of CTUs with only external CUs; one toggle per CTU and no output
       beat
   * - ``test_ibc_previous_cu_direct``
     - an IBC CU whose reference is the CU right before it, in direct mode;
       its reads stall until the earlier groups are written
   * - ``test_ibc_previous_cu_prefetch``
     - the same case in prefetch mode, behind a palette CU that is leaving
   * - ``test_ibc_illegal_reference``
     - references into the CU's own region, into a later CU and into the
       unowned slot after reset; zero prediction, error bit, no hang
   * - ``test_ibc_reference_to_early_write_back``
     - finding 1: a reference into a later external CU whose write-back has
       already arrived; zero prediction and the error bit
   * - ``test_writer_slot_priority``
     - finding 2: two write-back beats on the bank of a block group queued
       when the group reaches W; the group is written in the next cycle
   * - ``test_write_back_at_release``
     - a second beat for a group of CTU n-1 arrives from three cycles before
       to six cycles after its CTU's last beat, around the release of its slot
       to CTU n+1; the beat is written before the release or dropped with the
       error bit, and an IBC CU of CTU n+1 reads its own write-back
   * - ``test_one_ctu_pictures``
     - pictures of one CTU, every one at (0,0), with write-back 400 cycles
       after each toggle, then a larger picture from (0,0); every CTU is
       released and IBC reads return the reading CTU's pixels
   * - ``test_ibc_left_ctu_skipped``, ``test_ibc_left_ctu_other_tile``
     - near reads of the left CTU's columns when the CTU before is not the
       left neighbour (a CTU left out, and tiles of two columns); zero
       prediction and the error bit
