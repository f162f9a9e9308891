Darter-STC interface
====================

Darter-STC counts bytes and packets for 1,024 counters fed by eight event
lanes, and recovers a counter whose memory word has an uncorrectable error.
This document states what is seen at the ports of the top level ``darter``,
at the ports of the partitions ``slc`` and ``rec``, and in the registers, in
enough detail to verify the design from it. Times are in cycles of ``clk``
unless another clock is named.

Counters
--------

Counter number C (0 to 1023) is held in slice ``C[9:8]``, pool ``C[7]`` and
entry ``C[6:0]``. Lane L (0 to 7) feeds slice ``L/2`` and pool ``L%2``, so
lane L updates counters ``128*L`` to ``128*L+127``.

Every counter holds a 57-bit byte count and a 57-bit packet count. Both wrap
modulo 2\ :sup:`57`. After a core reset every counter reads zero.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, 500 MHz, rising on every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, sampled synchronously
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - AXI reset, active low, sampled synchronously
   * - ``evt<L>_valid``
     - in
     - 1
     - ``clk``
     - an event on lane L in this cycle (L = 0 to 7)
   * - ``evt<L>_index``
     - in
     - 7
     - ``clk``
     - entry of the event within its pool
   * - ``evt<L>_length``
     - in
     - 14
     - ``clk``
     - packet length in bytes, added to the byte count
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     -
     - ``aclk``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``aclk``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``aclk``
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     -
     - ``aclk``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``aclk``
     - read data channel
   * - ``err_irq``
     - out
     - 1
     - ``clk``
     - error interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - ``scan_in[9:0]``
     - in
     - 10
     - see `Scan`_
     - scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - 10
     - see `Scan`_
     - scan chain outputs

An event is taken on every rising edge of ``clk`` at which ``evt<L>_valid`` is
1 and the core side is out of reset. There is no backpressure. The source
sends at most 15 events on one lane in any 16 consecutive cycles. A 16th event
in such a window is still counted, and only maintenance work is delayed.

Event processing
----------------

An event on lane L at entry E with length N adds N to the byte count and 1 to
the packet count of counter ``128*L+E``. Events on one lane are applied in the
order in which they are sampled. Updates to one entry at distances 1 to 5 (and
more) all take effect, and none is lost, because the pipeline forwards the
result of every operation to the four operations behind it.

Latency
~~~~~~~

An event sampled at the pins at rising edge t passes two top-level register
stages (edges t and t+1), the slice port register P0 (edge t+2), and the pool
stages P1 to P5. It occupies stage P1 of its pool in the cycle between edges
t+2 and t+3, in which the read address is driven, and its new count is written
into the counter memory at edge t+7. The event-pin-to-memory-write latency is
therefore eight edges, counting edge t, against the limit of nine.

Pool slots
~~~~~~~~~~

Each pool issues exactly one operation into P1 in every cycle, or none. An
event in P0 always takes the slot. In a cycle without an event the pool
issues, in order of priority:

1. a rebuild write from the REC,
2. an error injection from the REC,
3. a scrape from the REC or a scrub step. When both wait they alternate,
   starting with the scrape. The scrub always has a step waiting, so a scrape
   waits at most two free slots after it reaches the pool.

At the full rate of 15 events in 16 cycles a pool therefore has one free slot
in every 16 cycles, a scrub pass over its 128 entries takes at most 4,096
cycles, and a scrape never waits more than 32 cycles once it is in the pool.

A scrub step reads an entry, corrects a single-bit error and writes the word
back with its count unchanged. An entry that has never been written since the
core reset reads as zero, and its first write (an update or a scrub step)
stores a good word.

Clear-on-read rule
~~~~~~~~~~~~~~~~~~

A scrape returns the counts of its entry including every update that took a
slot before it, and none that took a slot after it. A scrape with clear then
sets both counts to zero, so an update that takes a slot after it counts from
zero.

Revision A0 keeps the present clear-on-read rule: the first update of an
entry whose slot lies 1 to 4 slots after a scrape with clear of the same
entry is dropped (it adds nothing), and every later update of the entry is
added. An update is not dropped when another update of the entry lies between
the clear and it. A scrape, scrub step or injection of the entry between them
does not stop the drop. Revision A1 drops nothing: an update behind a clear
is added to the zeroed value.

.. list-table:: Update U and an operation O of the same entry E, with U d slots after O
   :header-rows: 1

   * - O
     - d
     - A0
     - A1
   * - update
     - 1 to 5 and more
     - U is added to the result of O
     - same
   * - scrape
     - 1 to 5 and more
     - O returns the value without U, and U is added
     - same
   * - scrape with clear, with no other update of E between O and U
     - 1 to 4
     - O returns the value without U, the count becomes zero, and U is
       dropped, so the count stays zero
     - O returns the value without U, and U is added to zero
   * - scrape with clear, with another update V of E between O and U
     - 2 to 4
     - V is dropped as in the row above, and U is added to zero
     - V and U are added to zero
   * - scrape with clear
     - 5 and more
     - U is added to zero
     - same
   * - scrape with clear that finds E in recovery or finds a new UE
     - 1 to 5 and more
     - O is answered RECOVERING and clears nothing, and U is added
     - same

A scrape with clear that takes its slot after an update of the same entry
returns the count with that update at every distance, and the count then
becomes zero, in both revisions.

Memory errors
-------------

Each counter word is stored with a (64,57) extended Hamming code. Every
operation reads and writes back its entry.

* A single-bit error in a word that an operation reads is corrected, the
  corrected word is written back, and a CE report reaches the error log.
* A double-bit error in a word that an operation uses is uncorrectable (UE).
  The operation takes a free delta slot of its pool, starts the slot's deltas
  at its own addend (the event length and 1, or 0 and 0 for a scrub), leaves
  the memory word as it is, and reports the UE. Every later update of the
  entry is added to the slot's deltas, not to memory.
* With no free slot, an update that finds a UE is dropped and a no-slot report
  is sent. The entry stays poisoned, so the next access of it tries again.
* The REC then rebuilds the entry: it writes back the snapshot value of the
  counter (the value that the host last scraped) plus the deltas, or zero plus
  the deltas when the snapshot was taken with clear or is itself
  uncorrectable, frees the slot and logs one rebuilt record. Increments
  between the last scrape and the error are lost.

Each pool has ``DELTA_SLOTS`` slots (4 to 16, see ``CONFIG``). The slot count
sets how many entries of a pool can be in recovery at once, and never changes
the update rate. The slot that a rebuild write frees can be taken by an
operation three or more slots behind it.

A scrape of an entry in recovery, or one that finds a new UE, clears nothing,
and the REC repeats it after the entry is rebuilt. A scrape that finds a new
UE with no free slot creates no recovery. The REC counts and logs it as a
no-slot report (kind 2) and repeats the scrape later, until a slot is free.

Host interface
--------------

The host reaches the block through a 32-bit AXI4-Lite slave on ``aclk``. The
slave in the REC holds one read and one write at a time, and the top's
register slice in front of it holds one more transfer on each channel, so up
to two reads and two writes can be accepted at the ports before the first
response is presented, and one more of each while it waits for its ready.
Responses come back in the order of acceptance. The write address
and write data channels are independent, and a write is performed once both
have been accepted. Responses are OKAY (0) or SLVERR (2).

A write gets SLVERR and changes nothing if its address is not a writable
register, if ``axi_wstrb`` is not ``4'hF``, or if the register rejects it (a
busy command register). A read gets SLVERR with data 0 if its address is not
mapped, and SLVERR with data 0 from a window word that has no latched value
(see `Snapshot window`_).

When a read and a write of one register reach the core side in the same
``clk`` cycle, the write is performed first and the read returns the new
value.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x44415254
     - block identifier
   * - 0x0004
     - ``CONFIG``
     - RO
     - ``DELTA_SLOTS``
     - [4:0] delta slots per pool
   * - 0x0008
     - ``STATUS``
     - R, any write clears sticky bits
     - 0
     - see below
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:1] interrupt enable for log records of kind 1 to 5
   * - 0x0010
     - ``SCRAPE_RANGE``
     - RW
     - 0
     - [9:0] first counter, [25:16] last counter
   * - 0x0014
     - ``SCRAPE_CMD``
     - W, R
     - 0
     - write: [0] start, [1] clear. Read: [0] busy, [1] clear of the last start
   * - 0x0018
     - ``INJECT_BITS``
     - RW
     - 0
     - [6:0] bit A, [7] flip bit A, [14:8] bit B, [15] flip bit B,
       [16] byte word, [17] packet word
   * - 0x001C
     - ``INJECT_CMD``
     - W, R
     - 0
     - write: [9:0] counter, [16] target (0 counter memory, 1 snapshot bank).
       Read: [0] busy
   * - 0x0020
     - ``LOG_COUNT``
     - R, any write clears the overflow count
     - 0
     - [5:0] records not yet read (0 to 32), [23:16] overflow count,
       saturating at 255
   * - 0x0024
     - ``LOG_DATA``
     - RO, a read takes the oldest unread record
     - 0
     - [31] valid, [18:16] kind, [9:0] counter
   * - 0x0028
     - ``NOSLOT_COUNT``
     - R, any write clears
     - 0
     - [15:0] no-slot reports, saturating at 65535
   * - 0x4000 to 0x7FFC
     - snapshot window
     - RO
     - 0
     - four words per counter, see `Snapshot window`_

Bits outside the fields read as zero, and writes to them are ignored. Address
bits [1:0] are ignored.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - kind
     - meaning
   * - 0
     - ``log_overflow``
     - sticky
     - a CE or no-slot record was dropped because the log had no place for it
   * - 1
     - ``noslot_seen``
     - A0: reserved, reads 0. A1: sticky
     - A1: a no-slot report, or a RECOVERING scrape answer without a slot,
       reached the REC (the events that ``NOSLOT_COUNT`` counts) since the
       later of the last core reset and the last ``STATUS`` write
   * - 8
     - ``sweep_done``
     - live
     - the snapshot bank has been cleared after the core reset
   * - 9
     - ``scrape_busy``
     - live
     - a scrape command is running
   * - 10
     - ``inject_busy``
     - live
     - an injection has not been performed yet
   * - 11
     - ``rebuild_waiting``
     - live
     - a rebuild waits for a place in the error log
   * - 12
     - ``recovering``
     - live
     - at least one delta slot is held

A write of any value to ``STATUS`` clears every sticky bit. The core side
performs an accepted write in exactly one ``clk`` cycle between its
acceptance and its response, whatever the phase of ``aclk``. A sticky bit
whose event comes in that same cycle stays set. A read of ``STATUS`` takes its
value in one ``clk`` cycle between its acceptance and its response. Its
sticky bits therefore show every event that came between the last write
answered before the read was accepted and that acceptance, and none that
came after the read's response.

In A1, ``noslot_seen`` is set at the ``clk`` edge at which ``NOSLOT_COUNT``
counts the event, also while the count stands at 65535. Once a read of
``NOSLOT_COUNT`` shows an event counted after the last ``STATUS`` write,
every later read of ``STATUS`` shows bit 1 set until the next write or core
reset. A core reset clears the bit. An AXI reset alone leaves it as it is,
and a ``STATUS`` write that the core side performed before the AXI reset has
cleared it, as with any register access that has a side effect. A write of
``STATUS`` made to clear ``log_overflow`` clears ``noslot_seen`` too. A
no-slot event that lands between the read and that write is still counted in
``NOSLOT_COUNT``, which a write of ``STATUS`` does not clear.

Scrape
~~~~~~

A write of ``SCRAPE_CMD`` with bit 0 set starts a scrape of counters
``first`` to ``last`` of ``SCRAPE_RANGE`` (``first`` greater than ``last``
scrapes nothing and completes at once). It gets SLVERR while a scrape is
busy. The engine reads every counter of the range and writes its counts into
the snapshot bank, with the word's cleared flag set when bit 1 (clear) was
set, in which case the counter is set to zero at the point of its scrape.
``scrape_busy`` falls when every counter of the range is in the snapshot. A
counter in recovery is scraped after its rebuild. The order in which the
counters of the range are scraped is free, as is the interleaving with
events.

Injection
~~~~~~~~~

A write of ``INJECT_CMD`` starts one injection. It gets SLVERR while
``inject_busy`` is set.

* Target 0 flips the selected bits (bit A and bit B, 0 to 63) of the stored
  word of the byte count (``INJECT_BITS[16]``), the packet count
  (``INJECT_BITS[17]``) or both, of the named counter, after the counts of the
  operation that performs the injection have been encoded. The counts are not
  changed. One flipped bit gives a CE at the next access, two give a UE.
* Target 1 flips bits A and B (0 to 127) of the stored snapshot word of the
  named counter. Bits 0 to 122 are the coded word. Bits 123 to 127 are unused,
  are written zero and never checked, so flipping them gives no error.

``inject_busy`` falls when the flipped word has been written. An injection
uses the value of ``INJECT_BITS`` at the write of ``INJECT_CMD`` that started
it. With bit A equal to bit B and both flip bits set, nothing is flipped.

An injection is an operation of its own in the pool. An operation one to four
slots behind it on the same entry does not read the flipped word, so it takes
the injected error over and reports it as if it had read that word (a CE for
one flipped bit, a UE for two). An injection into an entry that is held in a
delta slot, or whose word is uncorrectable, flips nothing. A single-bit error
that the injection itself corrects is not logged.

Snapshot window
~~~~~~~~~~~~~~~

Counter C occupies the four words at ``0x4000 + 16*C``:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - byte count [31:0]. A read latches the decoded snapshot word of C
   * - 1
     - [24:0] byte count [56:32]
   * - 2
     - packet count [31:0]
   * - 3
     - [24:0] packet count [56:32], [30] snapshot uncorrectable, [31] cleared

Words 1 to 3 return the latched word when it belongs to the same counter, and
SLVERR with data 0 otherwise. So a count is never torn by a scrape that writes
the snapshot between two reads. A window read waits while the snapshot bank
is being cleared after a core reset. A snapshot word with a single-bit error
is corrected and written back by the first read that finds it (a window,
rebuild or scrub read), and logged once as kind 5. An uncorrectable snapshot
word reads as zero counts with bit 30 set and bit 31 clear.

Error log and interrupt
~~~~~~~~~~~~~~~~~~~~~~~

The error log is a FIFO of 32 records. A read of ``LOG_DATA`` returns the
oldest record that no earlier read has returned, or 0 when there is none. The
record stays in the log until the master takes that read's response, and it
leaves the log within four ``clk`` cycles of that handshake. If an AXI reset
discards the response, the record is the oldest unread record again, so a
record is never lost or returned twice, also with two reads outstanding.
``LOG_COUNT`` counts the records that no read has returned.

.. list-table::
   :header-rows: 1

   * - kind
     - record
   * - 1
     - CE in a counter word (corrected)
   * - 2
     - no-slot: a UE found by an update or a scrape found no free delta slot
   * - 3
     - rebuilt: a UE was recovered from the snapshot
   * - 4
     - rebuilt from zero because the snapshot word was uncorrectable
   * - 5
     - CE in a snapshot word (corrected)

CE, no-slot and snapshot-CE records are taken only while the log holds fewer
than 24 records, so the last eight places are kept for rebuilt records. A
record that is not taken is counted in the overflow count and sets
``log_overflow``. A rebuild is started only when a place is reserved for its
record, so no rebuilt record is ever lost. At most eight places are reserved
at once, one for each pool, so the 24 records that other kinds may fill and
the reserved places never exceed 32. While it waits,
``rebuild_waiting`` is set and the slot goes on absorbing updates.

A record that has been read keeps its place until it leaves the log, so the
limit of 24 counts it. A record that leaves and a push in the same cycle are
both performed, and the push is judged against the records held after the
record has left.

``err_irq`` is 1 while the log holds a record whose kind is enabled in
``IRQ_ENABLE``, while the overflow count is not zero, or while a rebuild
waits for a place in the log. It follows its cause by at most four ``clk``
cycles.

Resets
------

Each reset is synchronized on its own clock by two register stages at the top
and is asserted and released synchronously.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

Let k be the first rising edge of ``clk`` at which ``rst_n`` is sampled 1
after being 0. Events sampled at edges k and k+1 are ignored, and the event
sampled at edge k+2 is the first one counted. An event sampled while
``rst_n`` is 0 is ignored, and so is one at the two edges after the first
edge at which ``rst_n`` is sampled 0. A core reset of at least one cycle
clears every counter, the error log, the overflow and no-slot counts, the
delta slots and pending rebuilds, the running scrape and injection, and every
register to its reset value. The snapshot bank is then cleared by a sweep of
256 ``clk`` cycles, during which ``sweep_done`` is 0, scrapes and window
reads wait, and register accesses are served.

While the core side is in reset the AXI slave holds ``axi_awready``,
``axi_wready`` and ``axi_arready`` at 0. A transfer accepted before the core
reset, or presented before the reset ends and accepted up to three ``clk``
edges after the first edge at which ``rst_n`` is sampled 0, is either answered
SLVERR and changes nothing, or performed before or after the reset and
answered OKAY. The ready outputs of a channel that holds no such transfer are
1 again no later than the fourth rising edge of ``aclk`` after edge k+1 of
``clk``, and an access that the master presents in the first cycle after the
reset ends (or earlier, waiting for ready) is accepted then and served.

AXI reset (``aresetn``)
~~~~~~~~~~~~~~~~~~~~~~~

An AXI reset alone resets the AXI slave and the top's register slice. No
response of a transfer accepted before it is given. ``axi_bvalid`` and
``axi_rvalid`` are 0 after every edge that samples ``aresetn`` at 0, and a
handshake at such an edge takes no response. Counting, scrapes, rebuilds and
the log go on, and the registers and the snapshot window latch keep their
values. The core side discards the answer to any request that was open when
the AXI reset arrived. A command write that the core side has already
performed stays performed, and a ``LOG_DATA`` read whose answer is discarded
leaves its record in the log (see `Error log and interrupt`_).

Let m be the first rising edge of ``aclk`` at which ``aresetn`` is sampled 1
after being 0. The ready outputs are 1 again no later than edge m+5. The
top's register slice may then take one transfer on each channel while the
core side still discards an open request from before the reset, and that
transfer waits in the register slice until the core side is idle. An access
that the master presents in the first cycle after the reset ends is accepted
at the first edge with ready at 1 and served, and its response never carries
the answer of an older request.

Scan
----

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run
at 10 ns. Every register is a scan flop (SDFHx1), whose output is inverted,
so each chain delivers the complement of what was shifted in when it holds an
odd number of inverting stages. Chains never mix ``clk`` and ``aclk``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - 0 to 7
     - ``clk``
     - chain ``c`` (0 or 1) of slice ``s`` is top chain ``2*s+c``, between a
       top head and tail register
   * - 8
     - ``clk``
     - the REC's ``clk`` chain and the top's own ``clk`` registers
   * - 9
     - ``aclk``
     - the REC's ``aclk`` chain and the top's own ``aclk`` registers

``test_mode`` holds the partitions' resets released so that a capture cycle
does not depend on them.

Partition ports
---------------

Every partition port is registered at the partition edge. Partition inputs
arrive at most 0.5 ns after the mean clock arrival at the partition's
registers, and partition outputs leave at most 0.4 ns after it. The top puts
one register stage on every lane, request and return bus between the
partitions.

Slice ``slc``
~~~~~~~~~~~~~

Parameter ``DELTA_SLOTS`` (4 to 16) has its default set at synthesis, and
``SLOT_BITS`` is 4.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered synchronous reset from the top, active low
   * - ``evt0_valid``, ``evt0_index``, ``evt0_length``
     - in
     - 1, 7, 14
     - pool 0 event port (lane ``2*s``)
   * - ``evt1_valid``, ``evt1_index``, ``evt1_length``
     - in
     - 1, 7, 14
     - pool 1 event port (lane ``2*s+1``)
   * - ``req_valid``
     - in
     - 1
     - a request from the REC in this cycle
   * - ``req_op``
     - in
     - 2
     - 0 scrape, 1 scrape with clear, 2 inject, 3 rebuild write
   * - ``req_pool``
     - in
     - 1
     - pool
   * - ``req_index``
     - in
     - 7
     - entry (scrape, inject)
   * - ``req_slot``
     - in
     - 4
     - delta slot (rebuild write)
   * - ``req_data``
     - in
     - 114
     - rebuild: {packet count, byte count} to add to the deltas.
       Inject: ``INJECT_BITS[17:0]``, bits 6 and 14 ignored
   * - ``ret0_valid``, ``ret1_valid``
     - out
     - 1
     - a message from pool 0 or 1 in this cycle
   * - ``ret0_kind``, ``ret1_kind``
     - out
     - 3
     - 0 scrape answer, 1 CE, 2 UE, 3 no-slot, 4 rebuild done, 5 inject done
   * - ``ret0_index``, ``ret1_index``
     - out
     - 7
     - entry
   * - ``ret0_slot``, ``ret1_slot``
     - out
     - 4
     - slot (UE, rebuild done, scrape answer with ``slot_valid``)
   * - ``ret0_flags``, ``ret1_flags``
     - out
     - 4
     - scrape answer: [0] recovering, [1] new UE, [2] slot valid, [3] CE.
       Other messages carry zero
   * - ``ret_data``
     - out
     - 114
     - scrape answer: {packet count, byte count}
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - scan chains

The REC keeps at most one scrape and one injection outstanding per slice, and
at most one rebuild write outstanding per pool (until its rebuild done), so
the slice accepts every request and holds one rebuild value per pool.
A request is answered by exactly one message on the lane of its pool: a scrape
answer, an inject done or a rebuild done. An event or scrub step sends at most
one message (CE, UE or no-slot). A scrape answer with ``recovering`` set
clears nothing. It means that the entry is held in slot ``slot`` (``slot
valid`` set, with ``new UE`` set when this scrape found the error), or that a
new UE found no free slot (``slot valid`` clear). The REC accepts every
message in the cycle in which it is sent.

Recovery partition ``rec``
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``, ``aclk``
     - in
     - core and AXI clocks
   * - ``rst_n``, ``aresetn``
     - in
     - registered synchronous resets from the top, active low
   * - ``s<S>_req_*`` (S = 0 to 3)
     - out
     - request bus of slice S, the ``req_*`` ports of ``slc``
   * - ``s<S>_ret*`` (S = 0 to 3)
     - in
     - return bus of slice S, the ``ret*`` ports of ``slc``
       (``s<S>_ret0_valid`` and so on, and ``s<S>_ret_data``)
   * - ``axi_*``
     - in, out
     - AXI4-Lite slave, from the top's register slice
   * - ``axi_rtaken``
     - in
     - the master took the R response that the register slice held, at an
       edge that sampled ``aresetn`` high (one ``aclk`` cycle, one cycle
       after that edge)
   * - ``irq``
     - out
     - interrupt, registered at the top to drive ``err_irq``
   * - ``scan_en``, ``test_mode``
     - in
     - scan controls
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - chain 0 on ``clk``, chain 1 on ``aclk``
