Protocol models
===============

Two Murphi models check the counter pool and its exchange with the REC
before the pool control is settled. ``model/messages.m`` holds one pool and
the REC as atomic message handlers. ``model/pipeline.m`` holds the pool
pipeline P1 to P5 with its history registers, cycle by cycle. ``make model``
installs Rumur when it is missing, generates and compiles both verifiers
(``gcc -O2 -mcx16``) in ``build/model/`` and runs them, and it fails on any
error. It is not part of CI.

Both models use two entries and one or two delta slots, which is the
smallest size at which an error, a slot search and a forwarded update meet
on one entry while the other entry holds the last slot. Counts are kept
modulo 3, and an event adds 1 (the byte and packet counts travel together,
so one count stands for both). A lost or a doubled update therefore shows
as a wrong value. A field that a stage has not produced, or that an idle
register or a free slot holds, is undefined, and Rumur stops on a read of
an undefined value, so the models also show that no operation depends on a
stale register.

Message model
-------------

The pool side holds the memory word of each entry (good, single-bit error
or double-bit error, and its count), the delta slots, and the requests
waiting for a free pool slot: one scrape, one injection and one rebuild
write per slot. In any step the pool takes an event of either entry, or it
serves a free slot in the priority order of the interface specification:
a rebuild write, then an injection, then a scrape or scrub step, which
alternate. The scrub entry is chosen freely. Every message goes onto one
return lane of two places, which the REC reads in order.

The REC side holds the pending table (one row per slot), the scrape engine,
the injection engine, the error log as counts of held records and reserved
places, and the snapshot word of each entry with its cleared and
uncorrectable flags. The host starts a scrape with or without clear of
either entry, injects a single- or double-bit counter error, makes a
snapshot word uncorrectable, and pops the log, each at any time that the
interface allows. The log has three places, one of them kept for rebuilt
records.

A message that its receiver does not expect in its present state stops the
run: a UE for a slot with a pending row, a scrape answer or inject done
with nothing outstanding, a rebuild done without an issued row, a rebuild
write for a free slot, or a second scrape, injection or rebuild write for
one place.

.. list-table:: Message model checks
   :header-rows: 1

   * - kind
     - check
   * - ownership
     - A slot holds one entry, an entry holds at most one slot, and a row
       that waits for a log place belongs to the slot that holds its entry.
   * - data
     - A scrape that is answered with counts returns the reference count of
       its entry. A rebuild write carries the snapshot count, or zero after a
       clear or for an uncorrectable snapshot word, and the slot carries
       exactly the updates taken since the error.
   * - order
     - A rebuild done reaches the REC before the next UE that names the same
       slot, and a RECOVERING answer without a new UE names a slot whose row
       exists. Records held plus places reserved never exceed the log.
   * - deadlock
     - From every state a state can be reached in which no slot is held and
       no row is open, and one in which the scrape engine is idle (Rumur
       liveness, with no fairness assumed).

Pipeline model
--------------

Every step is one clock edge. An event, a scrape, a scrape with clear, a
scrub step, a double-bit injection or a rebuild write of a held slot enters
P1, so an idle slot never occurs, because the scrub always has a step
waiting. The model holds P1 to P5, H6 and H7, the macro words with their
written bits and a poisoned flag, and the slot table. The stages follow
the architecture (Darter-STC architecture, Counter pool and Delta slots and
rebuild) with the decisions below.

.. list-table:: Pipeline stages as modelled
   :header-rows: 1

   * - stage
     - work in the model
   * - P1
     - the operation is issued, and the macro word and written bit are read
       at the edge that ends P1, before the P5 write at the same edge lands
   * - P2
     - read word carried
   * - P3
     - forwarding sources at d = 1 (P4), 2 (P5), 3 (H6) and 4 (H7), slot
       lookup, UE detection, slot allocation or no-slot drop, clear, A0
       flag, base register
   * - P4
     - 2:1 select of the base or the P5 result, addend gated by the A0 flag
   * - P5
     - memory or slot write, slot freed by the rebuild, scrape answer
       assembled from H6 or the kept base

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - kind
     - check
   * - data
     - At every step at which no operation of an entry is in P1 to P5, its
       slot delta (when a slot holds it) or its memory count (zero when
       unwritten) equals the reference count, which applies the A0 rule of
       the interface specification in slot order. A scrape returns the
       reference count of the updates ahead of it (the true prefix).
   * - DR-4
     - No count that derives from a poisoned word is ever written with a
       good code.
   * - A0 flag
     - The addend of an update is gated exactly when the reference drops
       it.
   * - ownership
     - No two slots hold one entry, and every write into a slot finds the
       slot held by its own entry.

Run results
-----------

The runs below used four threads. Each verifier covers one and two slots in
one run, from two start states.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - ``messages.m``
     - 2 entries, 1 or 2 slots, counts modulo 2, log of 3 with 1 kept, lane of 2
     - 12,280,944
     - 66,540,792
     - 175 s
     - no error
   * - ``pipeline.m`` (A0)
     - 2 entries, 1 or 2 slots, counts modulo 3, two maintenance operations in P1 to P5
     - 6,128,572
     - 29,542,776
     - 55 s
     - no error
   * - ``pipeline.m`` with ``A1`` set
     - as above
     - 5,772,496
     - 28,074,012
     - 51 s
     - no error

Most of the message model's time is the liveness pass, which is why the two
liveness goals are checked as one property and the counts are kept modulo
2 there. ``make model`` runs the A0 pipeline only. The A1 result was run by
hand with the constant changed.

What the models leave out
-------------------------

The message model has one pool, so the REC's round robin over eight pools,
the return data field that two pools of a slice share, and the per-slice
limit of one scrape are reduced to one pool. A scrape names one counter and
not a range. Pool operations are atomic, so the model has no forwarding and
no A0 rule. The log is counted and not typed, and the overflow count,
``irq``, the no-slot counter, the AXI side, the snapshot sweep and scrub,
the window latch and every reset are left out. Counts modulo 2 do not show
an update that is added twice, which the pipeline model covers. The
liveness check asks only that a quiet state can be reached from every
state, with no fairness, so it finds a deadlock or a lost wake-up but not a
scheduler that could starve a pool.

The pipeline model is cut down to at most two maintenance operations
(scrape, scrub step, injection, rebuild write) in P1 to P5 at once. Without
that cut, one slot alone took 32,046,526 states and 321 s with no error,
and with a limit of three the run at one and two slots passed 21 million
states in three minutes with its queue still growing. The cut leaves out
three maintenance operations of one entry within five slots. Lengths are 1,
so the byte and packet adders are one. Single-bit errors, CE reports,
messages, the REC and its latency, the 15-in-16 limit (every mix of slots
is allowed), the order of the scrub pointer (any entry may be scrubbed),
resets and the extra stage of a five-deep window are left out. The rebuild
value is fixed at 2.

What the models found
---------------------

The pipeline model first took the A0 rule as the architecture words it
("youngest forwarding source"), with the reference following the interface
specification. The check failed on a scrape with clear of entry 0, a scrub
step of entry 0 in the next slot and an event of entry 0 in the slot after.
The interface drops that event and the architecture's rule adds it. The
pool follows the interface (decision M-1), and the case is the first row
below.

A version of the P3 stage that zeroed the base of an operation taking a
slot but left its d = 1 flag set failed the data check on an injection
followed by an event of the same entry in the next slot. The event took the
injected error over and a slot, yet added its length to the injection's
result and not to zero. The d = 1 flag must be cleared with the base
whenever a slot is taken.

The message model with the CE rule of the interface specification (records
held fewer than 24, scaled to 2 of 3) passes at two entries, because two
entries cannot hold more rows than the kept place while a third entry
reports a CE. At three entries, two slots and counts modulo 1 it fails in
19 steps (1,943,422 states, 11 s): two entries take both slots and both
rebuilds reserve a place, and two no-slot records from the third entry
then fill the log past its size. Decision M-12 either bounds the reserved
places by the kept ones or counts them, and the two-entry model was run
with the second form.

With the REC repeating a no-slot scrape only at the rebuild-done of a
named slot, the liveness check failed (795,680 states, 18 s at counts
modulo 1): the scrape finds a new UE with the only slot held by the other
entry, is answered RECOVERING without a slot, and waits forever after that
rebuild. Decision M-10 repeats it at the next rebuild-done of the pool.

A first form of the rebuild-value check compared the value with the
snapshot at the time of the rebuild write and failed when the host made the
snapshot word uncorrectable between the REC's snapshot read and the write.
The value that was read is the right one, so the rebuild is logged as
rebuilt (kind 3), not as rebuilt from zero, and the check was narrowed to
that.

Decisions for the pool and the REC
----------------------------------

The models had to settle the following points, which the interface
specification (Darter-STC interface) leaves open or states too loosely.
The pool control and the REC should follow them.

.. list-table::
   :header-rows: 1

   * - id
     - point
     - decision
   * - M-1
     - A0 drop rule
     - An update is dropped when, among the forwarding sources of its entry at
       d = 1 to 4, the youngest that is an update or a clear is a scrape with
       clear that cleared. A scrape, scrub step or injection between the
       clear and the update does not stop the drop, as the clear-on-read rule
       of the interface specification states. A dropped update still counts
       as the update between for the next one. The architecture's wording
       ("youngest forwarding source") is looser, and the first counterexample
       of the pipeline model is the case where the two differ.
   * - M-2
     - clear that finds recovery
     - A scrape with clear whose entry is held in a slot, or which finds a
       new UE, clears nothing and opens no A0 window. An update behind it is
       added to the slot.
   * - M-3
     - clear return value
     - The clear keeps its unzeroed P3 base and its original d = 1 match in
       side registers. The zeroed base and the cleared d = 1 flag drive the
       loop. The answer is H6 when the kept d = 1 match is set, else the kept
       base, one cycle after P4.
   * - M-4
     - base with d = 1 set
     - When the d = 1 flag is set, the P3 base is not used and may hold a
       stale slot delta (a slot that the d = 1 operation has just taken has no
       delta yet). No logic may depend on it.
   * - M-5
     - slot table timing
     - A slot is taken (valid and entry) at the P3 edge of the operation that
       found the UE, the lowest free slot first. Its delta is written at the
       P5 edge by every operation whose destination is that slot. The rebuild
       write frees it at its own P5 edge, with the memory write. The P3
       lookup sees the table as it was before the edge.
   * - M-6
     - when a UE counts
     - A poisoned word is a UE only when the operation has no forwarding
       source at d = 1 to 4 and no slot holds the entry. With a source the
       word is not used and is overwritten by a good word.
   * - M-7
     - written bit
     - The written bit is read at the same edge as the macro word and
       travels with it to P3. An unwritten entry reads as zero whatever the
       macro holds.
   * - M-8
     - injection seen late
     - An operation whose youngest forwarding source is an injection of its
       entry takes the injected error over, as if it had read the flipped
       word. A double-bit injection makes it take a slot with its deltas
       starting at its own addend (or drop it with no slot free), and a
       single-bit injection makes it report a CE. Without this the operation
       forwards the good count and writes a good word over the flipped one,
       and the error is never seen.
   * - M-9
     - injection into recovery
     - An injection whose entry is held in a slot or whose word is poisoned
       writes nothing, takes no slot and is never a forwarding source, so the
       flips are not performed. It is still answered by inject done, and a
       request gets exactly one message, so a CE that the injection itself
       corrects is not logged.
   * - M-10
     - repeated scrape
     - After a RECOVERING answer with slot valid, the REC repeats the scrape
       when the rebuild-done of that slot arrives. With slot valid clear it
       repeats it at the next rebuild-done of the same pool, which is the
       same as waiting until the pending table shows a free slot in that
       pool. Every slot was held when the scrape ran, and their UE reports
       came first on the lane, so one such message always follows.
   * - M-11
     - pending row from a scrape
     - The REC opens a pending row from a scrape answer only when both new UE
       and slot valid are set. With slot valid and no new UE the row already
       exists, because the UE report of the operation that took the slot was
       sent earlier on the same lane.
   * - M-12
     - log room for CE and no-slot
     - A CE, no-slot or snapshot-CE record may be judged on the records held
       (fewer than 24) only while at most eight places are reserved at once,
       one rebuild in flight per pool. If more rebuilds can hold a place, the
       rule must count held records plus reserved places, or the FIFO
       overflows (23 held, nine reserved, one CE). The message model, which
       lets every pending row reserve a place, uses the second form.
   * - M-13
     - H8
     - With the window of four the P3 select reads P5 (d = 2), H6 (d = 3)
       and H7 (d = 4). H8 is never a source. It is needed only if a stage is
       added between the read and the write.

Cases for the testbench
-----------------------

Each row is a directed test at the top-level ports. Pool slots are counted
as in the interface specification. A test places a maintenance operation
in a pool slot by leaving one cycle free in the lane's event pattern, and
finds its slot from the scrape answer or the log. Unless a row says
otherwise the expected counts are those of the reference model with the A0
rule.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - clear, scrub, event (M-1)
     - Events of counter C on its lane, then a scrape with clear of C whose
       pool slot is followed by a scrub step of entry C and then the next
       event of C (scrub pointer at C, two free cycles in the pattern).
     - A0: that event is dropped and the next one counts from zero. A1: it
       is added to zero.
   * - clear at d = 1 to 5 (DR-1, M-3)
     - Scrape with clear of C at each distance 1 to 5 behind an event of C,
       and an event of C at each distance 1 to 5 behind the clear.
     - The snapshot holds every event before the clear. A0 drops the event
       behind it at d = 1 to 4 and adds it at d = 5. A1 adds it always.
   * - clear of a recovering entry (M-2)
     - Double-bit injection into C, an event of C so that C takes a slot,
       the log full of rebuilt records and not popped, so that the rebuild
       waits, then a scrape with
       clear of C followed by events of C.
     - The scrape clears nothing and is repeated after the rebuild. No event
       is dropped. The snapshot after the repeat is the rebuilt value plus
       the later events, with the cleared flag set.
   * - event behind a UE injection (M-8)
     - Double-bit injection into C, then events of C in the next one to
       four slots, and again with the first event five slots later.
     - In every spacing the first event takes a slot with its own length as
       delta, one UE leads to one rebuilt record, and the counter after the
       rebuild is the snapshot plus those events.
   * - event behind a CE injection (M-8)
     - Single-bit injection into C, then an event of C in the next slot.
     - One CE record, and the count includes the event.
   * - injection into recovery (M-9)
     - Double-bit injection into C, an event so that C takes a slot, the
       log full of rebuilt records, then a single- and a double-bit
       injection into C.
     - ``inject_busy`` falls for both, nothing changes, and after the
       rebuild C has its snapshot plus deltas with no further CE or UE.
   * - scrape with no free slot (M-10)
     - Every slot of a pool taken by UEs, the log full of rebuilt records
       so that no rebuild starts, a double-bit injection into another entry F, then a scrape of
       F, then the log drained.
     - The first answer is RECOVERING without a slot, ``NOSLOT_COUNT``
       rises, no rebuild of F is issued. After the first rebuild-done of the
       pool the scrape is repeated, F takes the freed slot and is rebuilt,
       and ``scrape_busy`` falls.
   * - scrape of an entry in recovery (M-11)
     - C takes a slot through an event, then a scrape of C before the
       rebuild.
     - Exactly one rebuilt record for C, and the scrape is answered after
       the rebuild with the rebuilt value.
   * - CE records against reserved places (M-12)
     - The log filled to 23 records of kind 1, UEs in several pools so that
       their rebuilds are in flight together, and CEs arriving during those
       rebuilds.
     - ``LOG_COUNT`` never exceeds 32, a CE is taken only while the records
       held and the places reserved are fewer than 24, the others are
       counted in the overflow count, and every rebuilt record is logged.
   * - no-slot drops in a row (DR-4, M-6)
     - Every slot of a pool held, a double-bit injection into C, then events
       of C in consecutive slots.
     - Every event sends a no-slot report and none is counted, C is never
       rewritten with a good word, and the first event after a slot frees
       takes it.
   * - rebuild then events (M-5)
     - C in a slot, its rebuild write followed by events of C at d = 1 to
       5, and a new UE of another entry right behind the rebuild.
     - C ends at the rebuild value plus every event. With every other slot
       held, the other entry finds no free slot one or two slots behind the
       rebuild and takes the freed slot from three slots behind it.
   * - snapshot UE after the rebuild read
     - C in a slot and its rebuild issued, then a snapshot injection into C
       before the rebuild-done.
     - The rebuild uses the value read, and its record is kind 3.
   * - injection into an unwritten entry (M-7)
     - After a core reset, a double-bit injection into an entry that no
       event or scrub step has written, then an event of it.
     - One UE record, and after the rebuild the counter holds zero plus the
       event.

