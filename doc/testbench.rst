Darter-STC testbench
====================

The top-level testbench ``darter_tb`` drives the eight event lanes and the
AXI4-Lite port of ``darter`` and checks every output against a reference
model written from the interface specification (Darter-STC interface). The
design stands once, as ``dut``, and the partitions are tested where they
stand, so the same runs serve the levels ``darter``, ``slc`` (``dut.u_slc0``
to ``dut.u_slc3``) and ``rec`` (``dut.u_rec``). The bench reaches nothing
inside the design, overrides no parameter, uses no DPI and writes no file.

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
   * - writes
     - OKAY or SLVERR as the register map, the strobe and the busy state
       give, and no change after a SLVERR.
   * - AXI protocol
     - a response holds its value until taken, no response without an
       accepted transfer, codes 0 or 2 only, at most two reads and two writes
       held, responses in order of acceptance, no response of a transfer
       accepted before an AXI reset.
   * - resets
     - every ready output 0 from 8 cycles after the first edge of a core or
       AXI reset until its release, ``axi_rvalid`` and ``axi_bvalid`` 0 during
       an AXI reset, and an access presented at the release accepted within
       the stated bound.
   * - ``err_irq``
     - every cycle in which the case knows its causes, from 5 cycles after
       the change that set them. It is left unchecked while a cause may be
       changing.
   * - throughput
     - ``FIGURE update_rate_ppm``, the least over the eight pools of events
       taken in per million cycles, counted over whole 16-cycle periods at
       15 events in 16.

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
     - 32,000
     - every delta slot of every pool held while the log is full, with
       cleared and kept snapshots in alternate slots, back-to-back updates to
       a further poisoned entry of each pool, a scrape of one, late drain
       one record at a time with every held entry updated after each pop.
   * - ``log``
     - 12,000
     - 24 CE records, overflow, eight rebuilt records, every slot of pool 3
       held with a scrape that finds no free slot, two rebuilds waiting for a
       place, injections into a held entry, late drain, ``err_irq``.
   * - ``core_reset``
     - 9,000
     - core resets of 20 cycles and of one cycle in mid-traffic, with events
       at each edge around them and accesses presented at the release.
   * - ``axi_reset``
     - 8,000
     - AXI resets in mid-traffic with a write address left without data, a
       read and a write cut by the reset, and a window read open in the sweep.
   * - ``recover``
     - 21,000
     - scrapes that find a new UE, scrapes of ranges with recovering entries,
       injections placed ahead of events on every pool, snapshot errors in
       every bank.
   * - ``scrub``
     - 12,000
     - single-bit errors in entries never scraped or updated, whose numbers
       set and clear every index bit, on every pool, while pool 0 is scraped
       continuously at the full event rate.
   * - ``window``
     - 34,000
     - window reads interleaved with scrapes, the window latch, the AXI
       protocol cases, and a double flip of every coded snapshot bit in
       every bank.
   * - ``random``
     - 19,000 each
     - random lane rates, scrape ranges, injections, window reads and
       register traffic, seeds 1 and 2.

The twelve runs take about 12 s of simulation together.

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

Results
-------

Every run passes on the present RTL, and sign-off reports the following.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - RTL lines covered
     - 98.3 % (936 of 952)
   * - RTL branches covered
     - 97.5 % (353 of 362)
   * - mutants caught, all modules
     - 26 of 30 (86.7 %, the bar is 85 %)
   * - mutants caught, control logic
     - 19 of 20 (95 %)
   * - simulation time of the twelve runs
     - 12.0 s
   * - ``update_rate_ppm``
     - 937,500

The previous bench caught 24 of the same 30 mutants. Two more are caught now.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect at the ports
     - caught by
   * - slot retirement compare in slice 2, pool 1
     - a rebuild frees the neighbouring slot, so the rebuilt entry keeps
       absorbing updates that are then lost
     - ``slots``, late drain one pop at a time
   * - snapshot bank 1, write data bit 76 held at 0
     - packet count bit 19 of a snapshot word is never stored
     - ``window``, double flips of every coded bit

Four mutants survive.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - byte adder carry of slice 0, pool 1
     - It changes only carries above 2\ :sup:`30`. A byte count of
       2\ :sup:`30` takes at least 65,541 events of maximum length on one
       counter.
   * - double-bit decode data of slice 1, pool 1
     - It changes only the corrected data of a word with a double-bit error,
       which no operation uses.
   * - request data bit 52 of slice 2
     - It changes only a scrape or injection request, whose data the slice
       ignores above bit 17.
   * - scrape walker of slice 1 held on the answer's slot
     - The walker waits for the rebuild-done of the slot that a no-slot
       answer carries, in place of the pool's next rebuild-done. In both
       arrangements of the ``log`` run (the answer before any rebuild, and
       the answer one or two slots behind a rebuild) the ports behave as
       without the mutant, so that slot was the pool's next rebuild each
       time. Separating the two needs a rebuild picked between a slot being
       taken and its UE report reaching the REC, which the bench cannot time
       from the ports.

An earlier RTL let ``err_irq`` fall for 10 cycles after the first
``LOG_DATA`` pop of the late drain in the ``log`` run while a second rebuild
still waited for a place. The RTL now keeps ``rebuild_waiting`` set in that
case, and the run passes.

Known failures
--------------

None.

Not covered
-----------

* The pin-to-write latency (DR-2) and anything else inside the partitions.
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
* A pop and a push of the log in one cycle, and a sticky bit set in the
  cycle of its clearing write.
* ``err_irq`` while its causes change, and the scan chains.
