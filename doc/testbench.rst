Darter-STC testbench
====================

The top-level testbench ``darter_tb`` drives the eight event lanes and the
AXI4-Lite port of ``darter`` and checks every output against a reference
model written from the interface specification (Darter-STC interface). The
design stands once, as ``dut``, and the partitions are tested where they
stand, so the same runs serve the levels ``darter``, ``slc`` (``dut.u_slc0``
to ``dut.u_slc3``) and ``rec`` (``dut.u_rec``). The bench reaches nothing
inside the design, overrides no parameter, uses no DPI and writes no file.
The pin-to-write latency is checked by a second top around the bench, which
sign-off does not build (see `Pin-to-write latency`_).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/darter_tb.sv``
     - top module ``darter_tb``: clocks, resets, lane generators, register
       expectations, the ``err_irq`` and ready checks, and the runs
   * - ``tb/darter_model.sv``
     - package ``darter_model_pkg``: counter model, error log model, random
       source and failure report
   * - ``tb/axi_master.sv``
     - AXI4-Lite master with the protocol checks
   * - ``tb/inside/darter_latency_tb.sv``
     - top module ``darter_latency_tb``: the bench as ``bench`` and the
       latency check on the macro write ports
   * - ``tb/inside/icg_cell.sv``
     - model of the ``ICGx1_ASAP7_75t_R`` clock gate for that build

Clocks and timing
-----------------

``clk`` has the period given by ``+period_ns`` (1.0 ns in every run) and
``aclk`` rises on every other rising edge of ``clk``, both from time zero.
Cycle n is the interval after rising edge n of ``clk``. Every input of the
design changes on the falling edge of ``clk`` and every output is sampled
on a rising edge, so flops on gated clocks never race the bench. An event
sampled at edge t is taken when ``rst_n`` was sampled 1 at edges t, t-1 and
t-2, and it occupies pool slot t+2.

Reference model
---------------

The slot that a scrape takes is not visible at the ports, so the model keeps
every history of a counter that the specification allows and drops those
that an answer rules out. A scrape may take any free slot of its pool (a
cycle with no event in P1) between the write of ``SCRAPE_CMD`` and the read
that sees it no longer busy. Each update of the counter while its scrape is
open splits the history into "scrape before this update" and "not yet". The
packet count read from the window then selects the histories, so the model
predicts exactly what it can and bounds the rest. At the full rate there is
one free slot in 16 cycles, and the scrape is pinned to it.

The A0 rule drops the first update of an entry within four slots of a scrape
with clear of that entry, whatever maintenance operations lie between them.
When the clear could have taken more than one free slot and only some of
them are within four slots, both outcomes are kept. ``+rule=a1`` makes the
model add such updates instead, for the next revision. The runs use A0.

A double-bit error in the counter memory sets the count to the snapshot
value, or zero when the snapshot was taken with clear or is uncorrectable,
and every later update adds to it. The bench holds back the events of an
injected entry until ``inject_busy`` falls, unless the case places events
behind the injection on purpose. Updates that find no free slot are dropped
from the model for exactly the cycles in which the case has every slot held.
Where only one of two entries can take the last free slot, the updates of both
are kept as added and as dropped until a window read settles them.

The log model holds the records that the injections must produce, with the
number of times each may appear, whether a full log may drop it, an order
group, and a cycle by which it must be in the log. A popped record must be
expected and must not pass an older group. At the end of a run every record
must have appeared, except those that a full log may drop, which are then
accounted for by the overflow count.

A record leaves the log only when the master takes the R response that
carries it. A ``LOG_DATA`` read whose answer an AXI reset discards therefore
pops nothing, and the model keeps its record as the oldest one held. A
``LOG_COUNT`` read that follows a ``LOG_DATA`` read is checked after that
read's record has been popped, because the count leaves out a record on its
way to the master. A ``LOG_DATA`` answer that waits across a core reset
carries a record of the cleared log or none, so it is checked against the
records held before the reset, and taking it pops nothing from the model.

Pin-to-write latency
--------------------

An event sampled at the pins at edge t must be written into both macros of
its pool, at its entry, at edge t+7. That is eight edges counting edge t
(Darter-STC interface, section "Latency"). The ports do not show it, so
``darter_latency_tb`` samples the write enable and write address of every
``fakeregfile_128x64`` model at
``bench.dut.u_slc<S>.g_pool[P].u_pool.u_byte_macro.u_macro`` and
``u_packet_macro.u_macro``, on the edge at which the macro samples them. A
missing write, or a write of another entry at that edge, is a bench error.

Sign-off fails a bench that reaches inside ``dut``, so ``tb/inside/`` is
outside the sign-off bench, and ``make bench-latency`` builds this top with
Verilator and runs the twelve runs of the bench with it. An entry given a
double-bit injection may be held in a delta slot, whose updates leave the
memory word unwritten. Until the next core reset its events may therefore
have no write, but a write at their edge must still be of their entry. Events
in flight at a core reset are not judged, because the reset clears the
counters. Each run ends with one ``LATENCY`` line per lane, which gives the
latencies that fit every judged event, the expected latency, the events
checked and those absorbed by a slot.

``+latency_shift=1`` expects the write one edge late. ``make
bench-latency-bad`` runs ``tests/cases/latency_shift.args`` with it and passes
only when the run fails on a missing write.

Checks
------

.. list-table::
   :header-rows: 1

   * - item
     - check
   * - counters
     - every window read against the model's possible snapshots. Words 1 to 3
       must come from the word that word 0 latched, and a word 1 to 3 read
       without a latched value of that counter must be SLVERR with data 0.
   * - registers
     - exact value of ``ID``, ``CONFIG``, ``IRQ_ENABLE``, ``SCRAPE_RANGE``,
       ``INJECT_BITS`` and the clear bit of ``SCRAPE_CMD``. Reserved bits
       read 0. Live ``STATUS`` bits where the case knows them, and
       ``sweep_done`` is 0 in a read answered before 256 cycles after the
       core reset and 1 in a read issued 320 cycles after it. ``LOG_COUNT``
       and ``NOSLOT_COUNT`` within the bounds that the model gives.
   * - log
     - every popped record, its order, its deadline, and completeness.
       ``LOG_COUNT`` exactly, after ``LOG_DATA`` reads cut by an AXI reset,
       also when older answers were held across a core reset.
   * - writes
     - OKAY or SLVERR as the register map, the strobe and the busy state
       give, and no change after a SLVERR.
   * - AXI protocol
     - a response holds its value until taken, no response without an
       accepted transfer, codes 0 or 2 only, at most two reads and two writes
       held, responses in order of acceptance, no response of a transfer
       accepted before an AXI reset. A handshake at an edge at which
       ``aresetn`` is sampled 0 is not a transfer.
   * - resets
     - every ready output 0 from 8 cycles after the first edge of a core or
       AXI reset until its release. ``axi_rvalid`` and ``axi_bvalid`` 0 in
       every ``aclk`` cycle that follows an edge at which ``aresetn`` is
       sampled 0, from the first release on. An access presented at the
       release accepted within the stated bound (edge m+6 of ``aclk`` after
       an AXI reset) and answered OKAY.
   * - ``err_irq``
     - every cycle in which the case knows its causes, from 5 cycles after
       the change that set them. It is left unchecked while a cause may be
       changing.
   * - throughput
     - ``FIGURE update_rate_ppm``, the least over the eight pools of events
       taken in per million cycles, counted over whole 16-cycle periods at
       15 events in 16.
   * - pin-to-write latency
     - every event taken in written at its entry on both macros of its pool
       at edge t+7, on every lane (``make bench-latency`` only).

A ready output that the specification gives as 1 "no later than" an edge is
taken to rise at that edge, so an access waiting for it is accepted no later
than the next ``aclk`` edge. A read presented at the same ``aclk`` edge as a
write of the same register may return the old or the new value, because the
specification fixes the order only for requests that reach the core side in
the same ``clk`` cycle. A later read must return the new value.

Runs
----

The sign-off entry of the bench is ``"top": "darter_tb"`` with these
``plusargs``::

    ["+test=workload", "+test=forwarding", "+test=clear", "+test=slots",
     "+test=log", "+test=core_reset", "+test=axi_reset", "+test=recover",
     "+test=scrub", "+test=window", "+test=random +seed=1",
     "+test=random +seed=2"]

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - contents
   * - ``workload``
     - 46,000
     - every lane at 15 events in 16 with random entries and lengths. Scrapes
       of each pool in turn, with and without clear, while the next pool's
       scrape runs. Every counter is read back. Two double-bit injections
       per pool turn, on every pool and both words, and single-bit
       injections into quiet entries. Prints the figure.
   * - ``forwarding``
     - 14,000
     - one entry updated at distances 1 to 5 and interleaved with up to four
       other entries, on every pool. One entry in every event slot, with
       scrapes in the single free slot. 16 events in 16 cycles.
   * - ``clear``
     - 25,000
     - scrapes with clear of five entries per pool, each updated 1 to 5 slots
       before the free slot and 1 to 5 slots after it (all 25 pairs), a
       second update behind a dropped one, and two free slots in a row.
   * - ``slots``
     - 37,000
     - every delta slot of every pool held while the log is full, with
       cleared and kept snapshots in alternate slots, back-to-back updates to
       a further poisoned entry of each pool, a scrape of one, late drain
       one record at a time with every held entry updated after each pop.
       All four words of every held entry are read at the end.
   * - ``log``
     - 17,000
     - 35 CE records pushed while ``LOG_DATA`` is read back to back, then 24
       CE records, overflow, eight rebuilt records, every slot of pool 3
       held with a scrape that finds no free slot, two rebuilds waiting for a
       place, injections into a held entry, late drain, ``err_irq``. Then
       ``LOG_DATA`` reads cut by AXI resets of one to five cycles, one read
       or two outstanding, and two ``LOG_DATA`` answers held across a core
       reset.
   * - ``core_reset``
     - 28,000
     - core resets of 20 cycles and of one cycle in mid-traffic, with events
       at each edge around them and accesses presented at the release. A
       reset while the rebuild writes of slice 0 wait for a free slot, and
       one-cycle resets at 32 distances from a UE whose rebuild runs. Core
       resets of one and two cycles released at an even and an odd edge,
       with a write and a read presented right after the release.
   * - ``axi_reset``
     - 9,000
     - AXI resets in mid-traffic with a write address left without data, a
       read and a write cut by the reset, and a window read open in the sweep.
       AXI resets of one to three cycles placed three to six ``aclk`` cycles
       behind a write and behind a read, with ``bready`` and ``rready`` held
       at 1, and a read presented at the release.
   * - ``recover``
     - 41,000
     - scrapes that find a new UE, scrapes of ranges with recovering entries,
       injections placed ahead of events on every pool, snapshot errors in
       every bank, scrapes that find a CE, rebuilds of all eight pools at
       once, and rebuilds from a snapshot word with a single-bit error.
   * - ``scrub``
     - 40,000
     - single-bit errors in entries never scraped or updated, whose numbers
       set and clear every index bit, on every pool, while pool 0 is scraped
       continuously at the full event rate. Then the counter code on slice 0:
       every bit flipped alone, every check bit with the parity bit, and an
       injection that selects neither word.
   * - ``window``
     - 52,000
     - window reads interleaved with scrapes, the window latch, the AXI
       protocol cases, a double flip of every coded snapshot bit in every
       bank by bit A and by bit B, scrapes into banks that hold
       uncorrectable words, and snapshot CEs read before the scrub repairs
       them.
   * - ``random``
     - 19,000 each
     - random lane rates, scrape ranges, injections, window reads and
       register traffic, seeds 1 and 2.

The twelve runs take about 10 s of simulation together.

Review and model cases
----------------------

Each case prints a line beginning with ``CASE`` and its name when it runs.

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - case
   * - DR-1
     - ``clear``
     - Every update before the clear is in the snapshot. A0 drops the update
       1 to 4 slots behind it and adds the one 5 slots behind it, and an
       update behind a dropped one is added.
   * - DR-2
     - ``forwarding``
     - One entry fills every event slot, so a scrape answer must cut the
       updates exactly at a free slot. The pin-to-write latency itself is not
       visible at the ports.
   * - DR-2
     - all runs, ``make bench-latency``
     - The write of every event taken in lies eight edges after its pin
       edge, on every lane.
   * - DR-4
     - ``slots``
     - Every slot of every pool held, then four updates of a further
       poisoned entry in consecutive slots are all dropped and reported as
       no-slot, on each pool. A scrape of one creates no recovery and stays
       busy. The late drain pops one record at a time, so one rebuild goes
       through per pop, and every held entry is updated between two pops.
       After it every entry holds its snapshot (or zero after a clear) plus
       all its updates, so a rebuild that frees the wrong slot loses counts,
       and the entries that found no slot count again.
   * - DR-5
     - ``log``
     - The log full of CE records, CE records beyond 24 counted as overflow,
       eight rebuilt records in the kept places, two rebuilds waiting. Every
       rebuilt record appears, in order, and ``err_irq`` follows enabled
       records, the overflow count and the waiting rebuilds.
   * - DR-6
     - ``core_reset``
     - Events at the two edges before the reset, in it, and at edges k to
       k+4 after it, on every lane. Only k+2 and later are counted.
   * - DR-7
     - ``core_reset``, ``axi_reset``
     - Ready low during each reset, accesses presented at the release
       accepted and served, a window read waiting in the sweep answered with
       SLVERR by a further core reset, no answer to a transfer cut by an AXI
       reset, and a read after an AXI reset that never gets the old answer.
   * - DR-7
     - ``axi_reset``
     - The master holds ``bready`` and ``rready`` at 1, as AXI allows, and
       an AXI reset of one, two or three ``aclk`` cycles is first sampled
       three to six edges after a write of ``INJECT_BITS`` or a read of
       ``ID`` is accepted. These places catch the response that the slave
       hands over in the last edges before the reset. No B or R response may
       appear from the release on, and neither output may be 1 after an edge
       that samples ``aresetn`` at 0. A read of ``INJECT_BITS`` presented in
       the first cycle after the release must return the register (the old or
       the new value after a cut write), not the answer to ``ID``.
   * - DR-7
     - ``core_reset``
     - ``IRQ_ENABLE`` holds 0x3E, and a core reset of one or of two ``clk``
       cycles ends at edge k, with k even and odd. A write of 0x14 to
       ``IRQ_ENABLE`` and a read of it are presented right after edge k. Both
       must be accepted within the ready bound and answered OKAY, the read
       with 0 or 0x14, and a later read must return 0x14.
   * - DR-8
     - ``recover``, ``log``
     - A scrape with clear right after a double-bit injection, a range with
       recovering entries, and a scrape of an entry whose rebuild waits.
   * - DR-10
     - ``scrub``
     - Every CE record must be in the log within 4,096 cycles of its
       injection, plus 600 cycles for the injections and the log.
   * - DR-11
     - ``window``
     - Words 1 to 3 read after a scrape of the latched counter return the
       latched word.
   * - DR-16
     - ``recover``
     - Snapshot CE logged as kind 5 in every bank, snapshot UE read as zero
       with bit 30, then a UE of the counter rebuilt from zero as kind 4.
       Flipping the unused bits 123 to 127 gives no error.
   * - DR-16
     - ``window``
     - Counts in a short run stay far below the upper snapshot bits, so
       every coded bit 0 to 122 of every bank is set by a double flip (bits
       j and j+61) of a word still zero from the sweep. Each word must read
       uncorrectable, with no kind 5 record.
   * - M-1
     - ``clear``
     - Two free slots in a row, so a scrub step may lie between the clear and
       the update, which A0 still drops.
   * - M-7
     - ``core_reset``
     - A double-bit injection into an entry of a pool kept busy since the
       reset, then an event three slots behind it.
   * - M-8
     - ``recover``
     - A double-bit injection placed in the one free slot of a full lane,
       with events 1 to 5 slots behind it on every pool, and a single-bit
       injection with an event one to four slots behind it.
   * - M-9
     - ``log``
     - Single- and double-bit injections into an entry held in a slot change
       nothing.
   * - M-5, M-10
     - ``log``
     - Every slot of pool 3 held with the log full. A scrape of a new UE and
       a rebuild wait together behind 16 events in 16 cycles, and three idle
       cycles put the scrape one or two slots behind the rebuild, so it finds
       no free slot. After the next pop, which lets one more rebuild of the
       pool through, two new UEs must leave at least one no-slot report,
       because the waiting scrape has taken a freed slot. The scrape then
       completes within one pop per slot, with every held entry updated
       between pops.
   * - M-2, M-11
     - ``log``, ``slots``, ``recover``
     - covered by the DR-4 and DR-8 cases.

Error code and log cases
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - case
   * - ``scrub``
     - Every bit 0 to 63 is flipped alone in both words of its own entry, on
       both pools of slice 0, with a bit B field that differs from bit A and
       its flip bit clear. Each injection must give exactly one kind 1
       record, and all four window words read after a scrape must be
       unchanged.
   * - ``scrub``
     - Each check bit (word bit 57 to 62) is flipped with the overall parity
       bit 63, in the byte word alone and in the packet word alone. The
       syndrome then has exactly one bit set and the parity is even, which
       must be a UE, rebuilt and logged.
   * - ``scrub``
     - An injection that selects neither word, placed in the one free slot of
       a full lane with events 1 to 3 slots behind it, must flip nothing and
       log nothing.
   * - ``window``
     - Snapshot double flips with bit B at each of 0 to 61 and bit A at
       B + 61 must read uncorrectable. Both word bits of ``INJECT_BITS`` are
       set, and the counter memory must not be touched.
   * - ``window``
     - Scrapes of 41 counters into each of banks 1 to 3 while the walks leave
       uncorrectable words in them, read back in all four words.
   * - ``window``
     - A snapshot CE in a data bit of a nonzero word, read right after the
       injection, must return the corrected counts.
   * - ``recover``
     - A CE in an entry held back from events is scraped at once, on every
       lane and three more times on lane 5. The record is kind 1 whether the
       scrape or the scrub finds the error.
   * - ``recover``
     - All eight pools find a UE in the same cycle, and one of them has an
       uncorrectable snapshot. Each pool takes that role in one of eight
       rounds, and only its record may be kind 4.
   * - ``recover``
     - A counter UE and then a snapshot CE in a data bit, just before the
       event that finds the UE, so the rebuild reads the snapshot word before
       the scrub repairs it. Exactly one kind 5 record must be logged,
       because the rebuild read corrects and writes back the word.
   * - ``log``
     - 35 CE records found by the scrub at their own times while
       ``LOG_DATA`` is read back to back. Every record must appear, and the
       oldest record of the full log that follows is not at place 0.
   * - ``log``
     - With at least three CE records in the log, each pushed alone so that
       their order is known, a ``LOG_DATA`` read is presented and ``aresetn``
       falls 0 to 10 cycles later for one to five ``aclk`` cycles, and 12 and
       14 cycles later for one cycle. ``aresetn`` is sampled on ``aclk`` only,
       so the delay steps by two cycles. The answer is presented 14 cycles
       after the read, so it is discarded up to 12 cycles and taken just
       before the reset at 14. ``LOG_COUNT`` read
       after the reset must count every record that no answer carried, and
       the next answered read must return the oldest of them.
   * - ``log``
     - Two ``LOG_DATA`` reads presented back to back, so that one waits in
       the register slice while the REC serves the other, and an AXI reset 8
       to 22 cycles after the first. Both answers are discarded or only the
       second, and no record may be lost or returned twice. A ``LOG_COUNT``
       read right behind a ``LOG_DATA`` read must leave out its record.
   * - ``log``
     - With ``rready`` at 0 and two records in the log, ``LOG_DATA`` read X
       waits in the register slice and read Y in the REC when a core reset
       of two cycles arrives. Two CE records are then pushed without a read.
       X is taken, read Z is presented and takes the older new record in the
       REC while Y waits in the register slice, and Y is taken. X and Y must
       each carry 0 or the old records in order. Z is left waiting and is
       discarded by an AXI reset of two ``aclk`` cycles, after which
       ``LOG_COUNT`` must be 2 and the next reads must return both new
       records in order, because taking Y pops nothing.
   * - ``core_reset``
     - Both lanes of slice 0 at 16 events in 16 cycles hold a rebuild write
       each when a core reset arrives. After it no record may appear,
       ``recovering`` is 0, and the entries read zero.
   * - ``core_reset``
     - A one-cycle core reset at each distance from 14 to 45 cycles after the
       event that finds a UE on an otherwise idle lane. No record may appear
       after the reset.

Results
-------

Every run passes on the present RTL, and sign-off reports the following for
the level ``darter``.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - RTL lines covered
     - 98.4 % (973 of 989)
   * - RTL branches covered
     - 97.6 % (365 of 374)
   * - simulation time of the twelve runs
     - 9.7 s
   * - ``update_rate_ppm``
     - 937,500
   * - pin-to-write latency
     - 8 edges on every lane in all twelve runs (41,687 to 41,689 events per
       lane in ``workload``)

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in the control logic at
each level, from that level's own RTL, and runs the twelve runs against each.
The bar is 85 % of the draw over all modules and 70 % of the control draw.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, previous bench
     - all modules
     - control logic, previous bench
     - control logic
   * - ``darter``
     - 25 of 30
     - 26 of 30 (86.7 %)
     - 19 of 20
     - 19 of 20
   * - ``slc``
     - 21 of 30
     - 27 of 30 (90 %)
     - 18 of 20
     - 19 of 20
   * - ``rec``
     - 23 of 30
     - 26 of 30 (86.7 %)
     - 15 of 20
     - 18 of 20

Mutants that the tool proves equivalent are not counted, and those that it
sets aside are redrawn. The ``darter`` row comes from the run that added the
case of ``LOG_DATA`` answers held across a core reset, and the ``slc`` row
was not run again for it. The ``rec`` row comes from the run on the error
log whose commit and cancel land in a clk register first (its draw differs
from the earlier one in one control mutant). The new cases catch these mutants.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - effect at the ports
     - caught by
   * - ``darter``
     - REC host interface, the answer flags not cleared by the core reset
     - a ``LOG_DATA`` answer held in the REC across a core reset pops the
       record of the first read after the reset when it is taken, so an AXI
       reset that then discards that read loses its record
     - ``log``, answers held across a core reset
   * - ``slc``
     - packet decoder of pool 0, data bit 56 correction select inverted
     - a single-bit error elsewhere in the word also flips packet count
       bit 56
     - ``scrub``, every bit flipped alone
   * - ``slc``
     - packet decoder of pool 0, flip bit 5 inverted in the single-error
       term
     - a flip of data bit 5 reads as a UE
     - ``scrub``, every bit flipped alone
   * - ``slc``
     - byte decoder of pool 0, bit 2 of the one-hot syndrome test inverted
     - a flip of check bit 2 reads as a UE
     - ``scrub``, every bit flipped alone
   * - ``slc``
     - packet decoder of pool 1, syndrome bit 2 left out of the double-error
       term
     - check bit 2 and the parity bit flipped together read as a good word
     - ``scrub``, check bit with the parity bit
   * - ``slc``
     - flip mask bit 33 of pool 0 set whatever the flip bit B
     - a single flip with 33 in the bit B field gives a UE
     - ``scrub``, bit B field set with its flip bit clear
   * - ``slc``
     - slot 10 of pool 1, packet delta bit 39 held at 1
     - the rebuild of slot 10 adds 2\ :sup:`39` packets
     - ``slots``, all four words of every held entry
   * - ``slc``, control
     - pool 0 takes an injected single-bit error over whatever word is
       selected
     - an event behind an injection that selects neither word reports a CE
     - ``scrub``, injection with neither word
   * - ``rec``
     - snapshot bank 1, repair select of bits 75 to 89 inverted
     - a scrape write takes those bits from the repair path, so a scraped
       word picks up bits of an uncorrectable word
     - ``window``, scrapes into banks that hold uncorrectable words
   * - ``rec``
     - log, the arrival flag of a rebuilt record kept through the core reset
     - a rebuilt record cut by a reset reaches the log after it
     - ``core_reset``, one-cycle resets around a rebuild
   * - ``rec``
     - injection mask, the compare of bit B against one bit number
     - one value of bit B flips the wrong snapshot bit
     - ``window``, bit B walk
   * - ``rec``, control
     - rebuild sequencer, the from-zero flag of one pool set by the read of
       any pool
     - a rebuild of that pool is logged as kind 4 when another pool's
       snapshot is uncorrectable
     - ``recover``, rebuilds of all pools at once
   * - ``rec``, control
     - injection request sent to the slice for a snapshot target
     - a snapshot injection also flips the counter word
     - ``window``, bit B walk with both word bits set
   * - ``rec``, control
     - CE flag of a scrape answer on lane 5 ignored
     - a scrape that corrects a CE on lane 5 logs nothing
     - ``recover``, scrapes that find a CE

These mutants survive.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason
   * - ``darter``
     - byte adder carry of slice 0, pool 1
     - It changes only carries above 2\ :sup:`30`. A byte count of
       2\ :sup:`30` takes at least 65,541 events of maximum length on one
       counter.
   * - ``darter``
     - double-bit decode data of slice 1, pool 1
     - It changes only the corrected data of a word with a double-bit error,
       which no operation uses.
   * - ``darter``
     - request data bit 52 of slice 2
     - It changes only a scrape or injection request, whose data the slice
       ignores above bit 17.
   * - ``darter``
     - scrape walker of slice 1 held on the answer's slot
     - The walker waits for the rebuild-done of the slot that a no-slot
       answer carries, in place of the pool's next rebuild-done. In both
       arrangements of the ``log`` run that slot was the pool's next rebuild
       each time. Separating the two needs a rebuild picked between a slot
       being taken and its UE report reaching the REC, which the bench
       cannot time from the ports.
   * - ``darter``, control
     - AXI slave, the AXI reset term of the write-failed flag inverted
     - It survives every run and was not analysed further.
   * - ``slc``
     - byte adder of pool 1 and packet adder of pool 0 (two), carry terms
     - They survive every run and were not analysed further. The counts of
       a run stay far below the upper bits (packets below 2\ :sup:`16`,
       bytes below 2\ :sup:`30`), so carries between upper bits are never
       exercised.
   * - ``slc``, control
     - pool 0, the slot reset of the rebuild-waiting flag
     - A core reset while both pools of slice 0 hold a rebuild write shows
       nothing different at the ports afterwards. The entries read zero, no
       record appears and no slot is held.
   * - ``rec``
     - scrape walker of slice 3, slot-free test held at 1
     - It changes when a scrape that found no slot is repeated, which the
       interface specification leaves open ("later, until a slot is free").
   * - ``rec``
     - snapshot decoder, data correction disabled
     - Window reads and rebuild reads of a word with one flipped data bit,
       made before the bank's scrub repairs it, return the corrected counts
       with the mutant as well.
   * - ``rec``
     - log, room after a pop at 24 records held
     - It matters only when a pop and a push meet with 24 records held. The
       push is then taken, while a push one cycle earlier is dropped, and
       neither the record latency nor the pop latency is stated, so the
       bench cannot tell the two apart.
   * - ``rec``
     - rebuild sequencer, the choice of the next pending row held open
     - Rebuilds of all eight pools at once, with distinct snapshots, show no
       difference at the ports.
   * - ``rec``, control
     - log, setting of an entry valid bit
     - Records pushed while the log is read back to back, and a full log
       whose oldest record is not at place 0, show no difference at the
       ports.
   * - ``rec``, control
     - AXI slave, the log commit inverted
     - The commit then stays high and falls for one aclk cycle when an
       answer is taken, so each pop comes one aclk cycle later. The count
       of records held differs only in the two clk cycles after a pop, and
       the interface states no pop latency. No case times a ``LOG_COUNT``
       read or a record push into those cycles.

An earlier RTL let ``err_irq`` fall for 10 cycles after the first
``LOG_DATA`` pop of the late drain in the ``log`` run while a second rebuild
still waited for a place. The RTL now keeps ``rebuild_waiting`` set in that
case, and the run passes.

Known failures
--------------

None.

Not covered
-----------

* Anything inside the partitions apart from the write ports of the counter
  macros, and the pin-to-write latency on netlists.
* Counts above about 2\ :sup:`30`, so the upper bits of the adders and of
  the rebuild value are never 1. The upper bits of a snapshot word are set
  only by injection.
* The model cases M-5 for an update (the slot freed by a rebuild taken three
  slots behind it), M-12 (CE records while places are reserved) and a
  snapshot UE between the rebuild's snapshot read and its write. The interface specification
  states the log rule on records held alone, while the models count the
  reserved places too.
* The scrub pointer is not visible, so M-1 reaches a scrub step of the
  cleared entry only by chance.
* A pop and a push of the log in one cycle with 24 records held, and a
  sticky bit set in the cycle of its clearing write.
* A push with 24 records held while one of them is on its way to the master,
  which still counts against the limit of 24.
* ``err_irq`` while its causes change, and the scan chains.
