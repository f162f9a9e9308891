Darter-STC design specification
===============================

Darter-STC counts bytes and packets for the eight event lanes of one packet
pipeline and rebuilds a counter whose memory word has an uncorrectable error.
It is built in ASAP7 for a 1.0 GHz core clock as a top level ``darter`` with
two hardened partition types. The slice ``slc`` is placed four times and holds
two counter pools. The recovery partition ``rec`` is placed once and holds the
snapshot bank, the scrape engine, the rebuild sequencer, the error log and the
AXI4-Lite slave. What is seen at the ports and in the registers is specified
in "Darter-STC interface" and is not repeated here.

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - cells (estimates of the requirements)
     - macros
     - signal layers
   * - ``darter``
     - eight per switch
     - about 9,000 in the channels (3,532 synthesized)
     - none
     - M1 to M7
   * - ``slc``
     - four per block
     - about 22,000
     - four fakeregfile_128x64
     - M1 to M5
   * - ``rec``
     - one per block
     - about 18,000
     - four fakeram_256x128
     - M1 to M6

Counter pool
------------

A pool owns two fakeregfile_128x64 macros (128 words of 64 bits, one read and
one write port, both clocked by ``clk``). One holds byte counts and the other
packet counts, and the two are read and written in lockstep at the same entry.
A stored word is a 57-bit count under a (64,57) extended Hamming code, laid
out as the data in bits 56 to 0, the six check bits in bits 62 to 57 and the
overall parity in bit 63. One encoder and one decoder module, parameterized by
width, serve the pools and the snapshot bank.

Pipeline
~~~~~~~~

Each slot of the pipeline carries one operation: an event, a rebuild write, an
error injection, a scrape or a scrub step. An event always takes the slot, and
the order among the other operations is given in "Darter-STC interface",
section "Pool slots".

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0
     - slice port register (valid, index, length)
   * - P1
     - operation choice, read address to both macros, index compare with the
       four operations ahead
   * - P2
     - macro read, read data registered beside the macro pins
   * - P3
     - syndrome, single-bit correction, double-bit detection, delta slot
       lookup, base select among the older sources, d = 1 and drop flags
   * - P4
     - final forwarding select and the 57-bit add on both counts
   * - P5
     - encode both words, injection XOR, write data, address and enable to
       the macros
   * - H6 to H8
     - history registers holding the results of older operations for the
       forwarding window

The macros sample write data at the edge that ends P5. The limit of nine
cycles from event to memory write is counted from the top-level event pins.
The two top lane stages, P0 and P1 to P5 take eight edges (counted in
"Darter-STC interface", section "Latency"), which leaves one cycle spare. At
most one stage may be added around the macros. A stage added between the read
and the write widens the forwarding window to five operations.

Forwarding
~~~~~~~~~~

The read of an operation is sampled at the edge that ends its P1, and the
operation four places ahead writes at that same edge. A read returns the old
word when a write to the same entry lands on the same edge, so the forwarding
window is the four operations ahead (distance d = 1 to 4). When an operation
is in P3, the results of d = 2, 3 and 4 are in the P5 register, H6 and H7.
H8 holds the d = 5 result, which only a pipeline with an added stage between
read and write needs, and is otherwise left out.

An operation takes its destination (memory or a delta slot) from the youngest
operation ahead to the same entry. With none in the window it takes the slot
that holds its entry, and otherwise the memory. The d = 1 result is taken at
P4. Apart from it, the starting value is chosen at P3 in this order:

1. the result of the youngest match among d = 2 to 4,
2. the value of the slot that holds the entry,
3. the corrected memory word.

The choice is registered as the base. The d = 1 match flag is registered at P3
beside it, because the d = 1 result does not exist until the end of P4.

P4 loop
~~~~~~~

The only single-cycle loop of the pool is at P4. It contains only a 2:1
select between the base register and the d = 1 result, driven by the
registered d = 1 flag, then the 57-bit adder and the result register. The byte
and packet counts each have one such loop. The flag register is duplicated so
that no copy drives more than about 30 select inputs, which takes four copies
for the 114 selects of a pool. The adder is a hand-written parallel-prefix
adder (Kogge-Stone or Sklansky), because the synthesis default (Brent-Kung,
eleven levels at 57 bits) leaves almost no margin. Its budget is derived in
`Timing budgets`_.

.. list-table::
   :header-rows: 1

   * - operation
     - byte addend
     - packet addend
   * - event
     - length
     - 1
   * - rebuild write
     - rebuild value from the REC (byte count)
     - rebuild value from the REC (packet count)
   * - scrape, scrub step, injection
     - 0
     - 0

Post-route sizing on the loop must be judged on the whole loop. An upsized
select or adder input loads the result register, which starts the same loop,
so the failure moves rather than disappears (the "ping-pong effect" of the
EcoRL-GNN paper on ECO timing closure, section "Introduction").

Scrape and clear-on-read
~~~~~~~~~~~~~~~~~~~~~~~~

A scrape adds nothing and returns the value that its entry holds at its
P4. A scrape with clear loads zero into its base at P3 and clears its d = 1
flag, so the loop computes zero without an added gate and the operations
behind it forward zero. Its returned value is assembled one cycle later, off
the loop, from H6 (the d = 1 result) when its d = 1 flag was set, and
otherwise from the base that P3 had selected before the zeroing, delayed by
one register.

In A0 the addend of an update is gated to zero by a drop flag registered at
P3. The flag is set when a scrape with clear of the same entry lies in the
window ahead and no update of the entry lies between the two. This is the A0
rule of "Darter-STC interface", section "Clear-on-read rule". The gate sits
on the addend side of the adder and not on the base side, to keep it off the
loop and to let A1 remove it without loading the loop.

Memory errors
~~~~~~~~~~~~~

An operation whose destination is memory writes its entry back, unless it is
an update dropped for lack of a slot. A single-bit error is therefore
corrected at the next access and reported as a CE. The scrub walks the entries
in free slots and reaches the entries that no event touches. Each pool keeps
one written bit per entry, cleared by the core reset, and an unwritten entry
reads as zero whatever the macro holds. The first write of an entry (an update
or a scrub step) stores a good word.

An injection XORs its bit mask into the encoded word at P5, after the counts
have been encoded, so the counts themselves are not changed.

Delta slots and rebuild
-----------------------

Each pool has ``DELTA_SLOTS`` delta slots, planned at 8 and accepted from 4 to
16. A slot holds a valid bit, the entry index and 57-bit byte and packet
deltas (122 flops). The slice also keeps the 114-bit rebuild value that the
REC sends until the rebuild operation gets a pool slot, because the slice has
no backpressure. The slot count sets how many entries of a pool can be in
recovery at once. It does not change the update rate, which stays at one
operation per cycle.

When the decoder reports a double-bit error in a word that the operation
uses, that is, when its base comes from memory, the operation takes a free
slot. It starts the deltas at its addend, leaves the memory word unwritten
and sends a UE report that names the slot. Later operations of the
entry find the slot at P3 and add to its deltas.

When no slot is free, the update is dropped and a no-slot report is sent. The
drop is decided at P3, and a dropped operation is never a forwarding source.
An operation behind it sees the drop in its registered flags, uses the
memory read it made, which carries the same error, and runs the slot search
itself.
Each access of the entry therefore tries again, and a miscorrected word is
not written back under a good code.

A scrape that finds its entry in recovery, or that finds a new double-bit
error, clears nothing. It is answered RECOVERING in a single message that also
carries the error flags, the slot number and a slot-valid flag. With the flag
set, the REC takes the answer as the UE report as well and repeats the scrape
after the rebuild of that entry is done. With the flag clear, no slot was
free, so the REC creates no pending row, counts a no-slot report and repeats
the scrape later.

The rebuild sequencer in the REC keeps a pending table indexed by pool and
slot and serves the eight pools in round robin. It issues a rebuild write only
when a place in the error log is reserved for its record, so that each
rebuilt entry is logged, and until then the slot goes on absorbing updates.
It keeps one rebuild in flight per pool and starts the next rebuild of that
pool after the rebuild-done. For each request the sequencer reads the
snapshot word of the counter and sends one of these values:

* the snapshot counts,
* zero when the word has its cleared flag set,
* zero when the snapshot word itself is uncorrectable (logged as kind 4).

The pool rebuild operation adds that value to the deltas of the slot at P4,
writes the sum to memory, frees the slot and answers rebuild-done. Operations
behind it inherit the memory destination through forwarding. The REC logs one
record for the entry when the rebuild is done. Increments between the last
scrape of the counter and the error are lost.

Recovery partition
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - AXI4-Lite slave
     - ``aclk``
     - one read and one write outstanding, OKAY or SLVERR, level handshake to
       the core side
   * - register file
     - ``clk``
     - control, status, scrape command, injection, log access, interrupt
       enable, no-slot counter
   * - scrape engine
     - ``clk``
     - scrapes a counter range into the snapshot bank, one scrape outstanding
       per slice, with or without clear
   * - rebuild sequencer
     - ``clk``
     - pending table, round robin over the pools, snapshot read,
       rebuild-done logging
   * - snapshot bank
     - ``clk``
     - four banks, each with an arbiter and a scrub
   * - error log
     - ``clk``
     - 32-record FIFO with overflow count and the interrupt

Snapshot bank
~~~~~~~~~~~~~

The bank consists of four fakeram_256x128 single-port macros, one for each
slice, addressed by pool and entry. A word holds the host's last scraped value
of one counter under a (123,115) extended Hamming code.

.. list-table::
   :header-rows: 1

   * - bits
     - contents
   * - 56 to 0
     - byte count
   * - 113 to 57
     - packet count
   * - 114
     - cleared flag
   * - 121 to 115
     - check bits
   * - 122
     - overall parity
   * - 127 to 123
     - unused, written zero and not covered by the code

After a core reset a sweep writes zero words to the 256 addresses of each bank
in parallel. Scrapes, rebuilds and window reads wait for the sweep. Each bank
then serves scrape writes first and starts reads in this order of priority:

1. rebuild reads,
2. host window reads,
3. snapshot injections, which read the word and write it back with the
   selected bits flipped,
4. scrub steps, which write back a corrected word.

A host read of the first window word of a counter latches its decoded word,
and reads of its other three words return the latch. A 57-bit count is
therefore not torn by a scrape that lands between two reads.

Registers and log
~~~~~~~~~~~~~~~~~

The status register is on ``clk`` and holds sticky bits that any write clears
(``log_overflow`` in A0). The no-slot counter counts the combined no-slot
event, which is a no-slot report or a RECOVERING scrape answer without a slot.
The write strobe and the combined event are therefore present in the A0
netlist and kept through synthesis. The reserved bit ``noslot_seen`` reads
zero in A0.

The error log reserves its last eight places for rebuilt records. A CE or
no-slot record that finds no place is counted and dropped. UE and rebuild
messages are never dropped, because the pending table has a row for each slot.

Host handshake
~~~~~~~~~~~~~~

The AXI slave passes each request to the core side as a level and holds it
until the answer level returns, so that no request or answer is lost between
the two clock rates. An AXI reset is passed to the core side as well, which
discards the answer to any request that is open, and the slave keeps its ready
outputs low until the core side is idle.

A ``LOG_DATA`` read takes the oldest unread record without removing it. The
answer carries a flag that follows it into the top's register slice, and the
slice reports on ``axi_rtaken`` when the master has taken the answer it held.
Only then does the record leave the log. An AXI reset returns every record
still on its way to the unread ones, which at most two reads can hold (one
answer in the slice and one in the slave).

Slice to REC buses
------------------

Each slice has one request bus from the REC and one return bus to it. A bus is
registered at both partition edges and once more at the top, in the vertical
channel between the slice and the REC.

.. list-table::
   :header-rows: 1

   * - bus
     - wires per slice
     - carries
   * - request
     - 129
     - valid, operation, pool, index, slot and a 114-bit data field (scrape,
       scrape with clear, inject, rebuild write)
   * - return
     - 152
     - one lane of 19 wires per pool (valid, kind, index, slot, flags) and a
       shared 114-bit data field

The REC keeps at most one scrape and one injection outstanding per slice, and
one rebuild write per pool (the slice contract allows one per held slot), so
the slice accepts all requests without
backpressure. A return lane carries at most one message per operation. The two
lanes can share one data field because only one scrape is outstanding per
slice. The REC accepts each message in the cycle in which it arrives.

Top level
---------

The top contains the event lane retiming, the bus retiming, an AXI4-Lite
register slice on ``aclk`` in the north channel, the reset synchronizers, the
``err_irq`` output register and the head and tail registers of the scan
chains. Each top port meets a top register, and no path from a top port ends
inside a partition.

Each lane has two register stages, which gives all lanes the same event
latency. The first stage sits beside the event pins on the west edge, and the
second beside the event pins of its slice. No top signal can cross the REC
from west to east, because M7 runs vertically, M6 belongs to the REC and M8
carries power. The four east lanes therefore leave the west mouth of the
center channel, run up the west vertical channel, east through the north
channel, down the east vertical channel and into the east center channel. The
route is about 490 um long, with repeaters in the channels, and lies between
the two lane stages.

Clocks
------

``clk`` (1.0 GHz) and ``aclk`` (500 MHz) are both primary inputs. They are
divided from one source outside the block, and ``aclk`` rises on every other
rising edge of ``clk``. The SDC defines both from time zero with no clock
groups, so the crossings in the REC are timed as synchronous paths, and the
two clock trees are built and balanced against each other.

The two clocks reach the block on separate pins. The block assumes at most
40 ps of skew between the ``clk`` and ``aclk`` pins, which the chip must meet
and check in chip timing. The block constraints add that skew to the
uncertainty of every path between the two clocks.

.. list-table::
   :header-rows: 1

   * - paths
     - setup uncertainty
     - hold uncertainty
   * - within ``clk`` or within ``aclk``
     - 30 ps
     - 10 ps
   * - between ``clk`` and ``aclk``
     - 70 ps
     - 50 ps
   * - between ``clk`` and ``aclk`` inside the REC (its own constraints)
     - 70 ps
     - 90 ps

Clock contract between levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of ``clk`` and ``aclk``, at every level, is clocked at one time
at SS. The partitions' port budgets count from the mean register arrival of
their own clock, so a top register that talks to a partition port must be
clocked at that mean, and the REC's crossings are timed as synchronous paths
inside the REC. The contract is kept in three places.

* Inside each partition, a BUFx12 beside each clock pin drives the tree, so
  the pin sees one small load whether the partition's own constraints (a
  BUFx2 driver) or the top's tree drive it. In the REC, the earlier tree
  takes BUFx8 buffers after its pin buffer until the mean register arrivals
  of ``clk`` and ``aclk`` lie within 10 ps of each other at SS.
* Each partition states, beside its Liberty views, the mean register arrival
  of each of its clocks from an ideal edge at its pin, measured on the final
  layout at each corner in a session of its own (``slc_ss.clocks`` and the
  like).
* The top's tree builder balances a partition pin against the latest
  register of the partition's view, which would clock the slices' registers
  about 55 ps before the top's. The top therefore adds BUFx8 buffers at the
  root of the earlier clock until its own ``clk`` and ``aclk`` registers meet
  within 15 ps, and then ahead of each partition pin until the pin's arrival
  and the partition's mean meet the top's registers of that clock within
  15 ps at SS. The delay buffers at a clock pin are laid out along the north
  channel, 4 um apart, before the partition pins are balanced, because
  packed at the pin they raised the top's VDD drop.
* The REC's crossings between ``clk`` and ``aclk`` carry, for hold, the
  top's tree between its clock ports and the REC's pins as well as the
  40 ps between the ports: 90 ps of hold uncertainty in the REC's own
  constraints. The two clocks reach the REC's pins through branches of
  their own of about 180 to 200 ps at FF, balanced at SS within 15 ps, and
  the early and late derates alone open 0.1 x 190 = 19 ps between them.
  Flat timing of darter-route-10 at FF read the REC's ``clk`` pin 32 ps
  after its ``aclk`` pin with derates, and failed hold by 15.1 ps on
  ``aclk``-to-``clk`` crossings that passed inside the REC with 50 ps.
  Setup keeps 70 ps, which covers the ports alone, so the top must not
  reach the REC's ``clk`` pin ahead of its ``aclk`` pin at SS with the
  early derate on the ``clk`` branch and the late derate on the ``aclk``
  branch. Balanced to the contract alone, ``clk`` reached the pin 10.6 ps
  ahead in darter-route-11, and flat timing missed an ``aclk``-to-``clk``
  path in the REC by 4.0 ps. The crossings' hold allows ``clk`` at most
  40 ps after ``aclk`` at FF, with the late derate on ``clk`` and the early
  one on ``aclk``. After the partition pins are balanced, the tree step
  therefore tries each buffer that repair may use (BUFx2 to BUFx12f, RVT
  and LVT) ahead of the REC's ``clk`` pin, keeps the one that leaves the
  larger of the two margins, and fails where none leaves both. The BUFx8
  of darter-route-12 left 17.4 ps at SS but clk 41.7 ps after aclk at FF.
* A partition's Liberty view gives each output one arc, the latest arrival
  without derate, so the top's hold on that arc reads better than the
  partition's earliest derated arrival (34 ps on the slice's return data at
  FF). Each view lists, per output, its slower arc and that earliest
  arrival, both at the smallest load of the view's tables, since the
  earliest arrival at the 10 fF of the partition's constraints was 40 ps
  later than on the top, where an output drives one buffer
  (``slc_ss.early`` and the like). The top's hold repair times the arcs of
  each partition's instances early at the smallest ratio of the two over
  the partition's outputs at SS and FF (about 0.83 for
  the slice). Sign-off of the top reads the views unchanged, so its hold
  figure is the view's, and flat timing gives the hold across the levels.

.. list-table::
   :header-rows: 1

   * - level
     - what is balanced
     - bound at SS
     - last measured
   * - ``rec``
     - mean register arrival of ``clk`` against ``aclk``
     - 10 ps
     - 6.0 ps at SS and 3.0 ps at FF in the final views of rec-route-9
   * - ``darter``
     - the top's ``clk`` registers against its ``aclk`` registers
     - 15 ps
     - 7.8 ps at SS after the tree (darter-route-12 to -14)
   * - ``darter``
     - each partition pin's arrival plus its view's mean against the top's
       registers of that clock
     - 15 ps
     - 8.6 ps at most at SS after the tree (the REC 2.9 ps on ``clk`` before the
       buffer of the next row and 8.6 ps on ``aclk``, the slices 5.3 to
       7.4 ps) (darter-route-12 to -14)
   * - ``darter``
     - the REC's ``clk`` pin, derated early, against its ``aclk`` pin,
       derated late
     - not ahead at SS, at most 40 ps after at FF
     - 5.3 ps after at SS and 35.2 ps after at FF with a BUFx6f (LVT)
       added, after the tree (darter-route-13 and -14)

Mean register arrival from an ideal edge at the pin, in the final views of
slc-route-10 and rec-route-9:

.. list-table::
   :header-rows: 1

   * - partition
     - clock
     - SS
     - FF
   * - ``slc``
     - ``clk``
     - 454.1 ps
     - 237.8 ps
   * - ``rec``
     - ``clk``
     - 483.6 ps
     - 254.3 ps
   * - ``rec``
     - ``aclk``
     - 489.6 ps
     - 257.3 ps

Flat timing reads the netlists of all three levels, each partition copy's
parasitics on its own path and the top's own, one corner a session. sta keys
the parasitics of a net that crosses a partition pin on the top's net, whose
file holds only the top's wire, so on its own it timed the 2,574 such nets
with the pin capacitances alone (a REC output's INVx1 at 7.1 ps instead of
28.6 ps at FF). scripts/flat/stitch.py therefore writes each of those nets
again with the wire on both sides of the pin, and the run fails if any driver
still reaches only part of its loads. Ten REC inputs (the two low address
bits of each AXI channel and ``axi_wdata[31:26]``) have no load inside the REC
and are stitched with the top's wire alone.

In the shift mode ``scan_en`` holds the SE pin of every clock gate at 1, and
sta then passes only the falling edge through an ICGx1, because the true
condition of the cell's falling arc switches off its plain arc. Flat timing
therefore reads the sequential cells from copies without that condition, as
sign-off does, so the registers behind a clock gate are clocked in both modes.
A session fails when a register clock pin sees no rising edge, or when
check_setup lists a pin that no timed path covers. A listed endpoint is
accepted where every startpoint that reaches it is an input port with its
delay, since only a false path of the mode can then leave it untimed (the scan
inputs' first registers in the functional mode). The reset ports and their
synchronizers are listed too, and accepted because set_max_delay times them.

Clock gates are ICGx1 cells behind a wrapper, with SE tied to ``scan_en``. The
clock enters in the north channel, and the clock pin of each slice sits at its
corner nearest the die center, so the four slices are nearly equidistant from
the entry.

Resets
------

The flops are scan flops without a reset pin. Each reset is therefore sampled
at the top by a two-stage synchronizer on its own clock and is asserted and
released synchronously. The partitions receive a registered synchronous reset
from the top, and inside them only control state is reset.

The synchronized core reset gates the valid bits at the first lane stage, and
it reaches each slice through two top registers and the register at the slice
edge, as an event passes two lane stages and P0. The first event that the top
accepts after a reset therefore reaches P0 at the edge that releases the
slice. With k the first edge at which ``rst_n`` is sampled high, the
synchronizer releases after edge k+1, the first event counted is the one
sampled at edge k+2, and the reset register at the slice edge goes high at
edge k+4. P0 has no reset, so that the event it takes at edge k+4 is not
cleared by the last reset edge. The gated lanes keep P0 empty while the slice
is in reset.

The REC receives the core reset through one top register and leaves reset one
cycle before the slices. The top holds the bus valid bits low from the first
reset cycle of the REC until the slices have left reset. Without that gate, a
reset of one or two cycles could pass on a message that one side sent before
its reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps running
   * - core (``rst_n``)
     - the counters (through the written bits), the error log and its
       counts, the delta slots, the pending table, the running scrape and
       injection, and the registers. The snapshot bank is swept afterwards.
     - the AXI slave, which answers a transfer that reached it before the
       reset with SLVERR or performs it, holds the next one in the register
       slice, and keeps its ready outputs low
   * - AXI (``aresetn``)
     - the AXI slave, the top register slice and any open answer on the core
       side
     - counting, scrapes, rebuilds, the log and the register contents

While the core side is in reset, the AXI slave and the register slice hold
their ready outputs low and the event lanes ignore their inputs. The register
slice takes its ready from the same combined reset state as the slave (core or
AXI reset, sampled on ``aclk``) and is released at the same edge. Its readies
fall two ``aclk`` edges after the synchronizer's output, so it can still take a
transfer at the start of a core reset. It holds every request while the
synchronized core reset or its first stage is low, which covers the REC's
stretched reset, so that the slave never takes a transfer while its core side
is in reset. The slice masks its response valid outputs with ``aresetn`` as
sampled by one flop beside the synchronizer, because the synchronized reset
would drop a response two edges too late for a reset of one or two cycles. The
edges at which each port is served again are given in "Darter-STC interface",
section "Resets".

A core reset leaves all counters at zero without a clearing pass over the
counter memories, because an unwritten entry reads as zero. No event is lost
to initialization, and an event in the first cycle after the reset ends is
counted.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``aclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 1.0 ns
     - 2.0 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Every flop is an SDFHx1 scan flop. The flops are swapped in by script,
because the scan insertion of the flow fails on ASAP7, and the chains are
inverting. Chains never mix clock domains, and no chain ends on the first
stage of a synchronizer. Each top scan port meets a top register. The chains
are listed in "Darter-STC interface", section "Scan".

Floorplan
---------

Sizing
~~~~~~

The first cut comes from the cell estimates. An ASAP7 logic cell averages
about 0.09 um2 and a scan flop about 0.36 um2. Repair and the clock tree add
15%, and spare cells add 2% of cell area. Macro areas come from their LEF
(fakeregfile_128x64 8.36 x 33.6 um, fakeram_256x128 16.72 x 84 um). The
partitions are sized for 56% utilization, counting cells and macros.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area
     - macro area
     - core at 56%
     - first outline
     - utilization
   * - ``slc``
     - 22,000
     - 4,600
     - 3,780 um2
     - 1,124 um2
     - 8,760 um2
     - 109.75 x 79 um
     - 56.6%
   * - ``rec``
     - 18,000
     - 3,060
     - 2,870 um2
     - 5,618 um2
     - 15,160 um2
     - 96.5 x 158 um
     - 55.7%
   * - ``darter``
     - 9,000
     - 2,700
     - 1,810 um2
     -
     -
     - 332 x 166 um
     - 35% of the channels

The top is a 2:1 rectangle of H by 2H. The REC takes the height less the 8 um
north channel, a slice takes half of that height, and the width holds two
slices, the REC and two 8 um vertical channels. The partitions then fill a 2:1
rectangle of (H - 8) by 2(H - 8). With four slices and the REC at 56% (about
50,190 um2 in all), H - 8 is 158.4 um, and H is taken as 166 um. The 316 um of
partition width is split as 109.75 um for each slice and 96.5 um for the REC,
which puts both within 0.7% of the target. The channels take the remaining
5,184 um2.

The first cut counts about 4,600 flops in a slice and does not include the
held rebuild values. Held for each slot, as the slice contract of "Darter-STC
interface", section "Slice slc", allows, they add 1,824 flops at 8 slots,
which at the same logic count gives about 4,600 um2 of cells and 66% on the
first outline. Held for each pool, which is enough because the REC has one
rebuild in flight per pool, they add 228 flops, which is within the margin of
the first cut. The floorplan is drawn for 8 delta slots, and 16 slots would
add about 2,000 flops to a slice. The outlines are fixed at RTL freeze from
the synthesized area.

At RTL freeze (commit 8250731) the outlines were set from the measured
growth. The clock tree, the hold buffers on the SRAM and register-file inputs
and the repair at global route took the slice from 54.9% placed to 62.2% on
the first outline, so both partitions were grown until the global-routed
figure, spares, taps and macros included, read 56%. Each partition edge is a
whole number of placement sites (0.054 um) and rows (0.27 um) around a
1.08 um core margin. The slice core grew from 109.75 x 79 um to
124.416 x 89.1 um (330 rows), and the REC core to 97.2 x 180.36 um
(668 rows). The top then follows from the partitions as in the first cut:
its height is the REC's 182.52 um plus the 8.1 um north channel, and its
width is exactly twice that, 381.24 um, which holds two slices, the REC and
the two vertical channels, with strips of 6.36 um left on the east and west
edges. These outlines are the locked area goals.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - core
     - utilization at global route
   * - ``slc``
     - 126.576 x 91.26 um
     - 124.416 x 89.1 um
     - 55.5%
   * - ``rec``
     - 99.36 x 182.52 um
     - 97.2 x 180.36 um
     - 55.4%
   * - ``darter``
     - 381.24 x 190.62 um
     - the die
     - channels 8.0 to 8.1 um, edge strips 6.36 um

.. list-table::
   :header-rows: 1

   * - level
     - outline area
     - goal
     - aspect ratio
   * - ``slc``
     - 11,551.3 um2
     - at most 11,552 um2
     -
   * - ``rec``
     - 18,135.2 um2
     - at most 18,136 um2
     -
   * - ``darter``
     - 72,672.0 um2
     - at most 72,672 um2
     - 2.000, within 1.995 to 2.005

The top's own logic came out well under its estimate. Synthesis gives
3,532 cells: 1,624 flops, the 1,617 inverters on their outputs
(the flops that synthesis maps to have only QN), and 291 gates. The top holds only register
stages (two on each event lane, one on each direction of the slice buses, the
AXI register slice and the reset synchronizers) with little logic between
them beyond the reset gating of the valid bits and the slice's handshake, while
the estimate of 9,000 cells allowed for about 2,700 flops and the logic
around them. No function was cut to reach the smaller figure, and the
top-level testbench passes on the synthesized and the final netlists. The
estimates of 22,000 and 18,000 cells for the partitions stay the
requirements' estimates; synthesis gives 23,459 and 22,658 cells.

Top
~~~

The slices sit in the four corners. The REC stands on the vertical center
line from the south edge up to the north channel, which holds the AXI register
slice, the reset synchronizers and the clock entry. All channels are 8 um
wide, under the 10 um limit.

The slice is drawn once with its REC edge on the east and its event edge on
the south. The four copies are placed so that each faces the REC with its bus
edge and the horizontal center channel with its event edge.

.. list-table::
   :header-rows: 1

   * - slice
     - corner
     - orientation
     - lanes
   * - 0
     - north-west
     - R0
     - 0, 1
   * - 1
     - north-east
     - MY
     - 2, 3
   * - 2
     - south-west
     - MX
     - 4, 5
   * - 3
     - south-east
     - R180
     - 6, 7

.. list-table::
   :header-rows: 1

   * - edge
     - top pins
   * - west
     - event lanes in lane order from north to south, centred on the mouth of
       the center channel
   * - north
     - AXI, ``err_irq``, clocks and resets, above the REC
   * - south
     - scan ports

Slice
~~~~~

The two macros of each pool face each other across a pin channel in the north
half of the slice, with their pins facing inward, pool 0 on the west and pool
1 on the east. The macros stand 5.4 um below the north edge, under a corridor of
rows that opens each pin channel at its north end as well as at its mouth. With
the macros flush against the edge, the nets between a channel and the logic
beyond its macros could leave only by the mouth, and global routing sent some
of them round the die edge (slc-route-6). The datapath of each pool lies
between its macro pair and its event pins on the south edge. Request decode, return arbitration, scrub and
injection lie on the east side toward the bus pins. The bus pins sit at the
south end of the east edge, next to the corner nearest the die center, and the
clock pin sits at that corner.

REC
~~~

The four banks stand in one row in the south half as two facing pairs, banks
0 and 2 on the west and banks 1 and 3 on the east, each pair around a pin
channel with its bank datapath. The backs of the outer banks cover the side
edges of the REC up to about 86 um. The four bus pin groups therefore sit
above the bank row, near the center height of the die. Because the bus pins of
each slice also land near the center height in all four orientations, the top
register in each vertical channel takes up the small remaining offset. The AXI
slave, the register file and the error log sit in the north half under the AXI
pins, and the scrape and rebuild engines between the two bus edges.

Spare cells
~~~~~~~~~~~

Spare cells take about 2% of cell area (about 75 um2 in a slice, 55 um2 in the
REC and 35 um2 at the top). They are INVx2, NAND2x1, NOR2x1, AO22x1 as the
mux, because the library has no MUX2, and SDFHx1 flops on existing clock
leaves and chains. A cluster sits within 15 um of the P4 stage of each pool
and of the REC status register and read-data path. The rest are spread evenly.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signals and supplies
     - grid
     - supply pins
   * - ``slc``
     - M1 to M5
     - M1 and M2 rails, M5 straps crossing the M4 supply pins of the macros
     - M5 straps
   * - ``rec``
     - M1 to M6
     - as the slice, with M6 straps added
     - M6 straps
   * - ``darter``
     - M1 to M7
     - M8 and M9, dropped through via stacks onto the partition pins and the
       channel rows
     - flip-chip bumps

The top is fed by flip-chip bumps on a 50 um pitch per rail. Each bump is
modelled as the strap points under its 16 um pad, not as a source at each
strap. A VDD and a VSS bump stand over each REC bank pair, where the power
density is highest.

The static IR drop limit of 2% per rail is shared between the levels, because
a cell inside a partition sees the drop of the top grid at the partition pins
plus the drop of the partition grid. The top takes 1.6% and each partition
0.4%. The top grid carries the whole block current from bumps 50 um apart, and
at about 1.5 to 2 W/mm2 the drop of the top grid alone comes to about 1.4 to
1.8%. A partition grid only spreads the current of its cells over the short
distance between the drops of the top grid, and its drop is about 0.2%. The
macro powers used are 2 mW for each fakeregfile_128x64 and 4 mW for each
fakeram_256x128, which are estimates.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF
(0.77 V, 0 C).

P4 loop
~~~~~~~

The loop starts at an SDFHx1 result register (clock-to-QN about 115 ps at SS,
derated late by 5%) and ends at the same kind of register (setup about
33 ps). With the 30 ps setup uncertainty, the logic between them has

   (1,000 - 30 - 33 - 1.05 x 115) / 1.05 = 777 ps,

about 775 ps, for the select buffering, the 2:1 select and the 57-bit adder. A
Kogge-Stone adder takes about 370 ps there, which leaves about 400 ps for the
select and the wiring. LVT may be used on the loop.

The stages on either side have more room. The macro read path into P2 takes
about 305 ps, and P3 has about 790 ps for decode, correction, slot lookup and
the base select.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered at the partition edge. Partition inputs
arrive at most 0.5 ns after the mean clock arrival at the partition registers,
and outputs leave at most 0.4 ns after it. In the SDC of a partition these are
an input delay of 0.5 ns and an output delay of 0.6 ns. One top register in
the vertical channel covers the distance between two partitions.

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS
   * - partition register to its output pin
     - 400 ps
   * - partition output pin to the top register
     - 1,000 - 400 - 30 - 33 = 537 ps
   * - top register to the partition input pin
     - 500 - 1.05 x 115 = 379 ps
   * - partition input pin to its register
     - 1,000 - 500 - 30 - 33 = 437 ps

The top port delays are given in "Darter-STC integration notes", section
"Port timing".

Hold and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is checked at FF with 10 ps of uncertainty, and 50 ps on the paths
between ``clk`` and ``aclk``. The macro inputs need 50 ps of hold, so the
floorplan leaves room for hold buffers beside the macro pins. SLVT is used
only where a path needs it, on at most 25% of the cells at every level.

Verification
------------

The specification and a transaction model in SystemVerilog come first, then
the RTL, slice pool first. The model applies the clear-on-read rule of the
revision under test.

Two Murphi models are checked before the pool RTL is written. The first
covers the messages between a pool and the REC, in which a message that a
state does not expect is an error. The second follows the pool pipeline cycle
by cycle with its forwarding window, delta slots and history registers, with
only the stalls and bypasses that this specification states. Both run at two
entries and one or two slots, and check ownership, data, order and deadlock.
They are run by ``make model``, outside CI, and have not been run yet.

The self-checking top-level testbench is written from this specification and
"Darter-STC interface" by a different author from the RTL. It drives all
lanes at up to 15 events in 16 cycles, scrapes through AXI, injects errors
through the injection register and checks all counters against the model.
The partitions are tested where they stand in this testbench. The runs are
described in "Darter-STC testbench", section "Runs".

.. list-table::
   :header-rows: 1

   * - run
     - case
   * - ``+test=workload``
     - full rate on all lanes with maintenance running, throughput figure
   * - ``+test=forwarding``
     - updates of one entry at distances 1 to 5 and more, one entry in every
       event slot
   * - ``+test=clear``
     - scrape with clear at distances 1 to 5 around updates of one entry
   * - ``+test=slots``
     - all slots held, then back-to-back updates and a scrape of a poisoned
       entry
   * - ``+test=log``
     - log filled by CE records, then UEs beyond the free places, drained late
   * - ``+test=core_reset``
     - core reset alone in mid-traffic, with events and an AXI access around
       its end
   * - ``+test=axi_reset``
     - AXI reset alone in mid-traffic, with requests open and an access in the
       first cycle after it
   * - ``+test=recover``
     - scrapes that find a new UE or a recovering entry, injected snapshot CE
       and UE, then a rebuild of that counter
   * - ``+test=scrub``
     - full rate with continuous scrapes, scrub progress asserted
   * - ``+test=window``
     - window reads interleaved with scrapes of the same counter, register
       map and AXI protocol cases
   * - ``+test=random +seed=1`` and ``+seed=2``
     - random lane rates, scrapes, injections and register traffic

The pin-to-write latency is not visible at the ports. The bench checks that
every event takes the pool slot that the latency gives it, with scrapes in
the one free slot of 16 (``+test=forwarding``), and a second top that wraps
the bench (``make bench-latency``) checks every event's write at its macro
on every lane in all twelve runs.

The workload run prints ``FIGURE update_rate_ppm`` as the least, over the
eight pools, of events taken in per million cycles, measured over whole
16-cycle periods at the full rate with maintenance running. The goal is at
least 937,500, which is 15/16 of the cycles. Events that the A0 rule drops are
taken in and counted, and the model accounts for the drop. The workload run
also gives the switching activity for power.

Beside the sign-off checks, the project scripts run a scan shift simulation
through each chain, a four-state simulation in Icarus in which no control
output is unknown after reset, flat timing across the hierarchy, and the
targets that sign-off does not measure (utilization, SLVT share, the summed IR
drop per rail and the base-layer comparison of A0 and A1).

Revision A1
-----------

A1 is the next stepping. It waits on a customer approval of the new
clear-on-read rule, so both revisions ship. It carries two changes:

1. An update behind a scrape with clear of the same entry is added to the
   zeroed value instead of being dropped. The drop flag registered at P3 no
   longer gates the addend, which removes the gating without touching the
   base side of the loop. The change takes under 30 gates per slice.
2. ``noslot_seen`` in ``STATUS`` becomes a sticky bit that the combined
   no-slot event sets and any write of ``STATUS`` clears. It is built from
   spare cells beside the status register, including a spare flop on a
   ``clk`` leaf, and spare cells beside the read-data path add it to the
   read mux.

A0 keeps the hooks that make these changes metal-only:

* the gating on the addend side, driven by a flag registered at P3,
* the ``STATUS`` write strobe and the combined no-slot event, kept in the
  netlist by ``log_overflow`` and the no-slot counter,
* the reserved ``STATUS`` bit, which reads zero,
* spare cells within reach of each P4 stage and of the status register.

Only metal and via layers from M1 up change, and no instance is added, removed
or moved. The A0 RTL and scripts stay frozen so that make rebuilds the A0
database. Each change is a patch to a copy of the RTL and a script on that
database. It is proved equivalent to its patched RTL and signed off against
the same limits. A base-layer comparison of the A0 and A1 GDS must show zero
differences.

Clear-on-read in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clear works as in A0 in both revisions, and only the update behind it
differs. The value that a scrape with clear returns and the value that it
writes are kept apart. Its base register is loaded with zero at P3 and its
d = 1 flag is cleared, so the loop computes zero and the operations behind it
forward zero. The value that P3 selected before the zeroing is kept in
``scrape_value``. One cycle later, off the loop, the returned value is taken
from H6 (the result of the operation one slot ahead) when that operation was
of the same entry, and from ``scrape_value`` otherwise. A lone scrape with
clear therefore returns the count that the entry held. The outcome seen at
the ports is tabled in "Darter-STC interface", section "Clear-on-read rule".

An update takes its base from the nearest operation of the same entry ahead
of it. The d = 1 result is selected at P4 and takes priority over the select
made at P3, which takes the youngest of d = 2 to 4, then the slot value and
then the corrected memory word. The table below is the case in which the
clear C is that nearest operation. When another update V lies between C and
U (for example V at d = 1 behind C and U at d = 2), U's base is V's result,
selected at P4, and U is added to it in both revisions.

.. list-table:: Update U behind a scrape with clear C of the same entry, no update between them
   :header-rows: 1

   * - d of U behind C
     - source of U's base
     - A0
     - A1
   * - 1
     - the result of C (zero), selected at P4
     - addend gated to zero
     - addend added
   * - 2 to 4
     - the result of C in P5, H6 or H7 (zero), selected at P3
     - addend gated to zero
     - addend added
   * - 5 and more
     - the memory word that C wrote (zero)
     - addend added
     - addend added

A scrape, scrub step or injection of the entry between C and U does not
change the outcome, since each of them passes C's zero on. An update
ahead of the clear is forwarded into the clear's returned value at every
distance in both revisions, and a clear that is answered RECOVERING clears
nothing.

The ECO
~~~~~~~

A1 is made from the final A0 databases of ``slc`` and ``rec`` by the scripts
in flow/a1 and the RTL patches in eco/. ``make a1-slc a1-rec a1-darter``
applies the patches to a copy of the RTL under build/a1, synthesizes that
copy with the A0 synthesis script, and runs the ECO. The ECO script finds the
hooks and the nearest free spares by query and reconnects them. A routing
session then holds every other net as fixed special wiring and routes only
the nets whose pins changed, and their wiring is written onto the A0
database. The views, the GDS and the reports are written by the A0 scripts.
The top database does not change, and its A1 is the A0 database streamed
again with the A1 partition layouts and timed on their A1 views.

In each pool the QN of the drop flag ``p4_gate`` reaches the 15 addend AND
gates (14 byte bits and the packet bit) through one buffer. A1 moves that
buffer's input to a spare INVx2 whose input is tied low, so the gates always
pass the addend. The flag flop stays in place and on its scan chain, and the
loop nets are not touched.

In the REC the sticky bit is held in a spare SDFHx1. The flop must be clocked
in every cycle in which a no-slot event, a ``STATUS`` write or the core reset
can be active, so the ECO takes only a spare whose clock pin is reached from
the ``clk`` port through buffers and inverters alone, with no clock gate on
the way. Three spare NOR2 gates form its next state from three nets of the A0
netlist: ``core_reset``, the REC's core-side reset, which is active high
(the inverse of the registered ``rst_n`` or ``test_mode``, as sampled by
``u_registers.core_reset_delayed``), the registered no-slot event
``noslot_any`` and the ``STATUS`` write strobe ``status_write``. With Q the
flop's value, the gates compute::

  D = NOR(core_reset, NOR(noslot_any, NOR(QN, status_write)))
  = !core_reset & (noslot_any | (Q & !status_write)),

so the reset clears the bit, and an event in the cycle of a write sets it.
Because the reset is active high, no inverter is needed.

The read data bit 1 response gate is an AO21: its AND pair holds the
register read qualifier, which it shares with bit 0 and which holds for
``STATUS``, and the register value of bit 1; its single term carries the
window and latch paths, which arrive last from the AXI read address and are
left alone. A spare AO22 ORs the ``STATUS`` term into the register value
input. The term is the ``STATUS`` select, ``read_address[5:2]`` = 4'b0010,
ANDed with the flop's value. The address flops launch on ``aclk`` and
``read_data`` captures on ``clk`` at the same edge, where hold carries the
crossing's uncertainty, so the select is decoded from nets that the A0 hold
repair has already delayed: a fourth NOR2 combines the A0 NAND2 of address
bits 2 and 5, which takes them behind their hold buffers, with the flop's
QN, and a spare INVx2 and a fifth NOR2 form bit 3 and not bit 4 from those
bits behind their buffers, through two spare inverters more.

The router's checker runs around the rerouted nets on the A1 database after
each routing round, because the router does not apply corner spacing to the
wiring that it holds. A net found too close is routed again with them in the
next round, from the fourth round every net with a wire within 1 um of a
mark as well, and the round with the fewest marks out of five is kept. Where
marks remain, the A1 connections are made again on the A0 database, only the
nets of the change are routed globally again, every signal wire is taken off,
and the block is routed again in detail on that global route, so that the
router applies every spacing rule between all nets. A fresh global route
lengthens nets, and A1 can add no buffer to make up for it. Only metal and
via layers change either way.

The spare kits hold INVx2, NAND2x1, NOR2x1, AO22x1 and SDFHx1. The library
has no MUX2, so AO22x1 is the kit's mux. The REC uses it as an AND-OR.

.. list-table::
   :header-rows: 1

   * - level
     - spare cells used
     - nets rerouted
     - run
   * - ``slc``
     - 2 INVx2 (one a pool)
     - 4
     - slc-a1-proto-1
   * - ``rec``
     - 1 SDFHx1 on an ungated ``clk`` leaf, 4 NOR2x1, 1 AO22x1
     - 22
     - rec-a1-proto-1

Each level of A1 is proved by two checks of sign-off, which do different
jobs:

* rtl proves the A1 final netlist, read from the A1 layout, against the
  patched RTL, with registers matched to the RTL's from equal start states.
  This is the proof of each change against its patched RTL. A point that the
  prover leaves undecided does not fail it but rests on 64 random runs of
  20,000 cycles, and the check's note names those points. They are of the
  same kinds as in the A0 proof: in the slice the P3 select, the P3 message,
  the slot table and the check bits of the write data (754 of 21,920
  points), and in the REC the snapshot decoder and bank read data (144 of
  14,162). The registers that each change writes (the P4 results and
  ``noslot_seen``) and every output are proved. The prover matches the
  sticky flop to ``noslot_seen`` by function, and ``p4_gate``, which drives
  no logic in A1, is left unmatched.
* equiv proves the A1 layout equal to the A0 synthesis netlist with the same
  spare mapping, which the ECO scripts write in a step of their own. It
  checks that the routing and the reconnections are what the scripts meant,
  but a wrong edit in a script is copied into both and passes. It stands in
  for a proof against a fresh synthesis of the patched RTL, which left 714
  slice registers undecided where ABC had restructured P3.

A spare input wired the wrong way by the ECO is a fault of the REC's A1
sign-off, and rtl must fail on it. The sign-off configurations
signoff/slc-a1.toml, rec-a1.toml and darter-a1.toml include the locked limits
of A0, compare the final layout with the A0 database under [frozen], and add
goals of no cell added, removed, moved or resized. ``make a1-checks``
compares every layer below M1 of the A0 and A1 GDS of ``slc``, ``rec`` and
the merged top, counts the spares of each change from the two netlists, and
writes the spare-cell map with the used spares marked. The hand-off of both
revisions is listed in "Darter-STC hand-off".

The A1 bench is the A0 bench patched to model ``noslot_seen`` as
"Darter-STC interface" specifies it, run with ``+rule=a1`` on the patched
RTL and the A1 netlists (designs/slc-a1.json, rec-a1.json and
darter-a1.json). The bench cannot see the no-slot events inside the REC, so
its model of the bit takes three values:

* 0 after each core reset, and after each accepted ``STATUS`` write made
  while no no-slot event can come,
* 1 once a read of ``NOSLOT_COUNT`` shows an event counted after the count
  was last cleared, with no ``STATUS`` write since that clear, or once a
  read has shown the bit set, until the next write or core reset,
* either value otherwise, while no-slot events may come.

Every ``STATUS`` read is checked against it. The slots run ends with a case
in which a no-slot report sets the bit, an AXI reset alone keeps it and a
core reset clears it. ``make a1-bench-slots-bad`` runs the slots run on two
copies of the patched RTL, one whose write no longer clears the bit and one
whose core reset no longer clears it, and both must fail on a ``STATUS``
read.
