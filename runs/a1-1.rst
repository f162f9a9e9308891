a1-1: A1 made from the third pass's A0 partitions
=================================================

``make a1-slc a1-rec NUM_THREADS=7 A1_THREADS=3`` on the A0 databases of
slc-route-6 and rec-route-6 (commit d25a113, A1_BASE = build). The ECO
scripts found their hooks and spares by query on the new databases and
routed the touched nets with every other net held as fixed wiring::

  slc  round 2: 5 nets routed, 0 routing violations; 1 neighbour net rerouted with them
  rec  round 1: 15 nets routed, 0 routing violations

Own checks (``make a1-gates a1-spare-map``)::

  slc: change 1 (clear-on-read rule) uses 2 spare cells (2 INVx2) and rewires 2 other cells
  rec: change 2 (noslot_seen) uses 6 spare cells (1 AO22x1, 4 NOR2x1, 1 SDFHx1) and rewires 1 other cell
  spare-cell maps after A1: slc 760 spares, 2 marked used; rec 600 spares, 6 marked used

Sign-off (``signoff run signoff/<level>-a1.toml -D base=build``)::

  SIGNOFF FAIL slc-a1: 28 passed; failed: electrical, record
  SIGNOFF FAIL rec-a1: 29 passed; failed: clocks, record

equiv (each A1 netlist against its patched RTL), frozen (placement, base
layers, pins, outline and clock tree against A0), the bench with the A1
rule on the patched RTL and the A1 netlists, slack, IR drop, DRC and LVS
pass at both levels. Setup +8.1 ps and hold +7.4 ps at slc-a1, +5.5 ps and
+8.1 ps at rec-a1. The failures are A0's own (the slice's 45 slew pins and
the REC's clk port skew, now listed for slc-a1 and rec-a1 in
signoff/pending), and ``record``: the make targets of the A1 sign-off runs
lacked ``--record``. They now pass it, and both runs were made again with
it and the pending rows (commit a23003b)::

  SIGNOFF OPEN slc-a1 (not signed off): 28 passed; open: electrical
  SIGNOFF OPEN rec-a1 (not signed off): 29 passed; open: clocks

The REC's corner-spacing marks of the prototype did not come back.

Not run: the top's A1 and the base-layer comparison, which needs the A0
top's GDS of darter-route-5; release 1.0.
