Protocol models
===============

Two Murphi models check the counter pool and its exchange with the REC
before the pool control is written. ``model/messages.m`` holds the pool and
the REC as atomic message handlers on one pool. ``model/pipeline.m`` holds
the pool pipeline P1 to P5 with the history registers, cycle by cycle. Both
are run by ``make model`` with Rumur, outside CI. Both use two entries and
one or two delta slots, which is the smallest size at which an error, a
slot search and a forwarded update can meet on one entry while another
entry holds the last slot.

Counts are kept modulo 3 (the byte and packet counts are one count, and an
event adds 1), so a lost or a doubled update shows as a wrong value. Fields
that a stage has not yet produced, or that an idle register holds, are
undefined, and a read of one is an error, so the models also check that no
operation depends on a stale register.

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
     - An update is dropped when its youngest forwarding source (d = 1 to 4)
       is a scrape with clear of its entry that cleared. Any operation of the
       entry that lies between the clear and the update (another update, a
       scrape, a scrub step or an injection) is the youngest source, so the
       update is added. The interface text names only an update between, and
       must be read this way.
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
     - An injected error is seen only by an access of the entry five or more
       slots after the injection. An access one to four slots behind forwards
       the good count and writes a good word over the flipped one, so no CE
       or UE is reported.
   * - M-9
     - injection into recovery
     - An injection whose entry is held in a slot or whose word is poisoned
       writes nothing, takes no slot and is never a forwarding source. Its
       inject-done message sets flag [0] (not performed), and flag [3] reports
       a CE that it corrected, because a request gets exactly one message.
   * - M-10
     - repeated scrape
     - After a RECOVERING answer with slot valid, the REC repeats the scrape
       when the rebuild-done of that slot arrives. With slot valid clear it
       repeats it at the next rebuild-done of the same pool. Every slot was
       held when the scrape ran, so one such message always follows.
   * - M-11
     - pending row from a scrape
     - The REC opens a pending row from a scrape answer only when both new UE
       and slot valid are set. With slot valid and no new UE the row already
       exists, because the UE report of the operation that took the slot was
       sent earlier on the same lane.
   * - M-12
     - log room for CE and no-slot
     - A CE, no-slot or snapshot-CE record is taken only while the records
       held plus the places reserved for rebuilds are fewer than 24. Counting
       held records alone lets the FIFO overflow (23 held, nine rebuilds
       reserved, one CE).
   * - M-13
     - H8
     - With the window of four the P3 select reads P5 (d = 2), H6 (d = 3)
       and H7 (d = 4). H8 is never a source. It is needed only if a stage is
       added between the read and the write.
