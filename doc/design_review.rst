Design review
=============

Before design work began, the plan was reviewed against the requirements alone
by reviewers who had no part in writing it. They worked concrete cases through
it and recomputed its budgets, and each fault below was shown with its failing
case. The plan was fixed as the table states, and no requirement was eased.
DR-1 to DR-16 come from that review. SR-1 to SR-3 come from a second reading
of the revised plan. A1-1 to A1-3 are the cases of revision A1 found while
its ECO was built. A1R-1 to A1R-9 come from a review of the A1 section
against the requirements alone. Testbench runs are named by their plusarg and flow runs
by level and stage.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 35 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - A scrape with clear one slot behind an update of the same entry takes
       its base from memory. It returns the count without the update and then
       overwrites the result of the update with zero, so the update is in
       neither the snapshot nor the counter. Forcing zero at P4 instead would
       put a gate on the loop.
     - The clear loads zero into its base at P3 and clears its d = 1 flag. Its
       returned value is assembled one cycle later from H6 or the delayed
       base, off the loop.
     - ``+test=clear`` at distances 1 to 5 with the A0 and A1 rules, pipeline
       model
   * - DR-2
     - serious
     - Counted from the top event pins, the two lane stages and P0 to P5
       already take eight of the nine cycles. The three spare cycles first
       planned would give eleven.
     - The latency is counted from the top pins. One cycle is spare, at most
       one stage may be added, and a stage between read and write widens the
       window to five.
     - ``+test=forwarding`` checks that every event takes the pool slot that
       the latency gives it. ``make bench-latency`` asserts the write of
       every event eight edges after its pin edge on every lane, in all
       twelve runs, and ``make bench-latency-bad`` shows it failing at nine
   * - DR-3
     - serious
     - The east lanes cannot cross the REC. M7 runs vertically, M6 belongs to
       the REC and M8 carries power, which leaves 88 wires without a
       horizontal layer over it.
     - The east lanes run up the west vertical channel, through the north
       channel and down the east vertical channel, about 490 um with
       repeaters between the two lane stages.
     - darter global route without overflow, darter sign-off timing at SS on
       the east lanes
   * - DR-4
     - serious
     - With all slots held, an update that finds a double-bit error is dropped
       but stays in the forwarding window. The update behind it forwards from
       it and writes the miscorrected word plus its length back under a good
       code, which hides the error.
     - A drop for lack of a slot is decided at P3 and is never a forwarding
       source. The operation behind uses the read it made and searches for a
       slot itself.
     - pipeline model at two entries with one slot held, ``+test=slots``
   * - DR-5
     - serious
     - With the log full of CE records and CE masked, a rebuilt record finds
       no place. The pending row of that pool and slot is still held when the
       slot is reused, and the interrupt does not rise.
     - A rebuild is issued only with a log place reserved, and UE and rebuilt
       form one record. CE and no-slot records never take the last eight
       places. Overflow and a waiting rebuild raise the interrupt.
     - ``+test=log``
   * - DR-6
     - serious
     - The core reset reached the slice through one register more than an
       event, so the events of the first cycles after the reset were dropped.
       The first access after a reset must be served.
     - The synchronized reset gates event valid at the first lane stage and
       reaches the slice through as many registers as an event. The ignored
       cycles are stated in "Darter-STC interface", section "Core reset".
     - ``+test=core_reset`` with events in the last reset cycle and in each of
       the first three cycles after it
   * - DR-7
     - serious
     - The AXI register slice at the top was reset by ``aresetn`` alone. During
       a core reset it accepted transfers while the logic behind it was in
       reset, and it was released before the slave. The planned asynchronous
       assertion cannot be built from SDFHx1, which has no reset pin.
     - Both resets are asserted and released synchronously, with stated
       latencies. The register slice takes its ready from the same combined
       reset state as the slave and is released at the same edge.
     - ``+test=core_reset`` and ``+test=axi_reset``, each with an access in
       the first cycle after the reset ends
   * - DR-8
     - moderate
     - A scrape that finds a new error needs both a RECOVERING answer and a UE
       report, but a return lane carries one message per operation. Either
       the scrape waits forever or the slot is never rebuilt.
     - The scrape answer carries the error flags and the slot, and the REC
       takes it as both.
     - ``+test=recover``
   * - DR-9
     - moderate
     - A reserved ``STATUS`` bit that is constant zero in A0 lets synthesis
       remove the write strobe, the combined no-slot event and the read-mux
       term. The metal-only A1 change would then need far more than a few
       spare cells.
     - A0 has write-to-clear sticky bits in ``STATUS`` and a no-slot counter,
       which keep the strobe and the event through synthesis, and spare flops
       on ``clk`` leaves beside the status register.
     - A1 ECO run of rec with the spare cells used, the nets rerouted and the
       base-layer comparison
   * - DR-10
     - moderate
     - With scrapes ahead of the scrub, a host that polls a few counters at
       the full event rate takes every free slot, and the scrub never runs.
     - Scrape and scrub alternate when both wait, which bounds a scrub pass
       at 4,096 cycles.
     - ``+test=scrub``
   * - DR-11
     - moderate
     - A 57-bit count read as two 32-bit window words can be torn by a scrape
       that lands between the two reads.
     - A read of the first word latches the decoded word of the counter for
       the other three.
     - ``+test=window``
   * - DR-12
     - moderate
     - A throughput figure taken from the counter contents fails in A0, where
       the clear-on-read rule drops updates, and passes in A1.
     - The figure counts events taken in, and the model applies the A0 rule
       when it checks the counters.
     - ``+test=workload`` in A0 and A1
   * - DR-13
     - moderate
     - At SS with OCV the P4 loop has about 775 ps, not 880 ps. The default
       adder (Brent-Kung, eleven levels) and one select flop driving 114
       selects leave almost no margin.
     - A hand-written parallel-prefix adder, duplicated select flops with
       about 30 loads each, and LVT allowed on the loop.
     - slc placement, slc sign-off timing at SS with the P4 paths reported
       by path
   * - DR-14
     - moderate
     - At about 1.5 to 2.2 W/mm2 with 50 um bumps, the drop of the top grid
       alone comes to about 1.4 to 1.8%, above the 1.4% share first given to
       it, while a partition grid drops about 0.2%.
     - Shares of 1.6% for the top and 0.4% for each partition, and a bump
       pair over each REC bank pair.
     - IR drop at every level, and the summed drop per rail from the project
       script
   * - DR-15
     - moderate
     - The bank row of the REC covers its side edges up to 86 um, where the
       buses of the south slices arrive. Those ports cannot be registered at
       the edge, and about 800 wires crowd past the banks.
     - All bus pins sit above the bank row near the center height, and the
       bus pins of the slice sit at its corner nearest the die center.
     - rec placement with the pin map and congestion map, darter global
       route, sign-off timing on the bus ports
   * - DR-16
     - moderate
     - Nothing scrubbed the snapshot bank. Single-bit errors in counters that
       are not scraped build up into uncorrectable ones, and a later
       rebuild has no snapshot to use.
     - A scrub walks each bank in idle cycles. A snapshot UE rebuilds from
       zero plus the deltas and is logged.
     - ``+test=recover``
   * - SR-1
     - serious
     - A scrape that finds a new double-bit error while all slots are held
       was answered RECOVERING with a slot number. The REC then replaced the
       pending row of another entry.
     - The scrape answer carries a slot-valid flag ("Darter-STC interface",
       section "Slice slc"). With the flag clear the REC creates no pending
       row and counts a no-slot report.
     - ``+test=slots``
   * - SR-2
     - serious
     - After an AXI reset alone, a new read could receive the answer to a
       request that was open before the reset, for example a window read
       waiting for the sweep.
     - The AXI reset is passed to the core side, which discards the open
       answer, and the AXI ready outputs stay low until the core side is idle
       ("Darter-STC interface", section "AXI reset").
     - ``+test=axi_reset``
   * - SR-3
     - serious
     - The crossings between ``clk`` and ``aclk`` were timed with zero skew
       between two separate clock pins. A chip-level skew of 40 ps would
       fail hold.
     - A maximum skew of 40 ps between the two pins is specified and checked
       at chip level, and the crossing paths carry it in their setup and hold
       uncertainty.
     - rec and darter sign-off timing in ``func`` and ``shift``
   * - A1-1
     - serious
     - An update one to four slots behind a scrape with clear of its entry
       must be added to zero in A1, while A0 drops it. The addend gate at P4
       is the only place where the two revisions differ, and a change on
       the base side would load the loop.
     - The drop flag's gate input is held open by a spare inverter tied low,
       and the loop nets are not touched.
     - ``+test=clear +rule=a1`` on the A1 RTL and netlists, equiv of
       ``slc-a1``, the loop slack before and after in slc-a1-proto-1
   * - A1-2
     - moderate
     - ``noslot_seen`` must be sticky on ``clk``, set by the combined no-slot
       event, cleared by a write of ``STATUS`` and read at bit 1, from spare
       cells alone.
     - A spare flop on a ``clk`` leaf with three NOR2 gates for its next
       state, and a NOR2 and an AO22 on the register terms of read data
       bit 1, all on nets that the A0 netlist keeps.
     - ``+test=slots +rule=a1`` and ``+test=window +rule=a1``, equiv of
       ``rec-a1``, rec-a1-proto-1
   * - A1-3
     - serious
     - A detailed route on the A0 database lays every net again over its old
       wires, and a design read back from DEF loses the adders' module
       hierarchy, which left their parasitics unannotated and the loop
       60 to 80 ps optimistic. A router that holds the other nets as special
       wiring does not apply corner spacing against them (four marks in the
       REC, one in the slice).
     - The touched nets are routed with every other net held as fixed
       wiring, their wiring is encoded onto the A0 database, and the
       router's checker runs around them. A net found too close is routed
       again with them in the next round. Where five rounds leave marks,
       only the nets of the change are routed globally again, every
       signal wire is taken off and the block is routed again in detail
       on that global route.
     - frozen of ``slc-a1`` and ``rec-a1`` (cells, places and the clock
       tree's cells kept), sign-off routing, ``a1-base-layers``,
       slc-a1-proto-1, rec-a1-proto-1, a1-4
   * - A1R-1
     - serious
     - equiv compares the A1 layout with a netlist that the ECO scripts write
       themselves, so a spare input that a script ties the wrong way is
       copied into the reference and passes.
     - The proof of each change against its patched RTL is sign-off's rtl,
       which reads the A1 final netlist. equiv is kept as the check of the
       routing and the reconnections, and the specification says what each
       proves. The points that rtl leaves to random runs (754 of 21,920 in
       the slice, 144 of 14,162 in the REC) are the P3 select, the slot
       table, the check bits of the write data and the snapshot decoder, as
       in A0. The check passes with them, so they stand in its note and not
       in signoff/pending. The prover pairs the sticky flop with
       ``noslot_seen`` by function, and ``p4_gate``, which drives no logic
       in A1, is left unmatched. RTL registers were not renamed after spare
       instances, because a wrong edit already fails rtl and its report
       names the spare flop.
     - rtl of ``slc-a1`` and ``rec-a1``, and the fault
       ``seen_clear_tied_low`` of ``rec-a1``, a spare input tied low that
       rtl must fail (rec-a1-proto-1)
   * - A1R-2
     - moderate
     - The interface did not say which wins when a no-slot event and a
       ``STATUS`` write meet in one cycle, how long the write acts, in which
       cycle a read samples, or what an AXI reset alone does to the bit.
     - A write acts in exactly one ``clk`` cycle, an event in that cycle
       keeps the bit set, a read samples in one ``clk`` cycle between its
       acceptance and its response, the bit rises with the count, and an
       AXI reset alone leaves it ("Darter-STC interface", section
       "Registers").
     - ``+test=slots +rule=a1``
   * - A1R-3
     - moderate
     - Three NOR2 gates suffice only when the reset that clears the bit is
       active high. With ``rst_n`` an inverter is missing.
     - The gates take ``core_reset``, the REC's active-high core-side reset,
       so no inverter is needed. The specification names the net and gives
       the gate equation.
     - rtl of ``rec-a1`` (reset and next state of ``noslot_seen``),
       ``+test=slots +rule=a1``
   * - A1R-4
     - moderate
     - A sticky flop on a gated clock leaf misses the events and writes of
       the cycles in which the gate is closed.
     - The ECO query takes only a spare flop whose clock pin is reached
       from the ``clk`` port through buffers and inverters alone. Every
       spare flop of the REC meets it, and the flop taken is unchanged.
     - rec-a1-proto-1 (query run on the A0 REC copy)
   * - A1R-5
     - moderate
     - AO22 is not among the spare kinds that the requirements name.
     - The library has no MUX2, so AO22x1 is the kit's mux, and the spare
       table says so. The REC wires it as an AND-OR.
     - ``a1-spare-map``
   * - A1R-6
     - moderate
     - The A1 bench could not catch a write that no longer clears the bit
       or a core reset that no longer clears it, and its rule did not say
       from which write "no ``STATUS`` write since" counts.
     - The bench models the bit (0 after a reset or a write made while no
       event can come, 1 once a count after the last clear proves an event
       or a read has shown it) and checks every ``STATUS`` read. A case sets
       it, keeps it through an AXI reset and clears it by a core reset.
     - ``+test=slots +rule=a1``, ``make a1-bench-slots-bad`` (both faults
       fail)
   * - A1R-7
     - moderate
     - A ``STATUS`` write meant to clear ``log_overflow`` also clears
       ``noslot_seen``, so an event between the read and the write leaves
       the bit clear.
     - None. The requirements ask for a bit cleared on write, as
       ``log_overflow`` is in the same register, and the event is not lost
       since ``NOSLOT_COUNT``, which a ``STATUS`` write does not clear,
       counts it. The interface states this.
     - ``+test=slots +rule=a1``
   * - A1R-8
     - minor
     - The specification said that a clear loads zero into its base and
       returns a value from H6 or the delayed base, which read literally
       makes a lone scrape with clear return zero.
     - The returned value is taken from ``scrape_value``, the P3 select
       before the zeroing, or from H6 at d = 1. The text says so.
     - ``+test=clear +rule=a1``
   * - A1R-9
     - minor
     - The table of the source of an update's base was wrong when an update
       lies between the clear and the update (C, then V at d = 1, then U at
       d = 2).
     - The base comes from the nearest operation of the entry ahead, the
       d = 1 value at P4 before the P3 select, and the table covers only
       the case with no update between.
     - ``+test=clear +rule=a1``, pipeline model with the A1 rule

The review also recomputed and confirmed the first-cut outlines at 56% (slice
56.6%, REC 55.7%), the 2:1 top with 8 um channels, the pin capacity of the
west, north and bus edges, the macro read path into P2 (about 305 ps), the
room in P3 (about 790 ps), the partition port budgets, the forwarding window
of four, the lane mapping, the codes and the AXI handshake at 2:1. Scan
insertion and the verification plan were not reviewed in detail.
