a1-2: A1 made from the fifth pass's A0 partitions
=================================================

``make -j2 -o build/rec/5_fix.odb a1-slc a1-rec NUM_THREADS=7 A1_THREADS=3``
on the A0 databases of slc-route-9 and rec-route-7 (flow of commit
c7bb1b0), then ``make a1-darter`` on darter-route-8. The A1 ECO ran up to
five rounds of neighbour reroutes::

  a1 slc: round 1: 0 violations on rerouted nets, 0 neighbour nets to reroute with them
  a1 rec: rounds 1 to 5: 10, 5, 2, 5 and 11 violations on rerouted nets (15 to 37 nets)
  a1 rec: kept the round with 2 violations on rerouted nets

Own checks (``make a1-base-layers a1-gates a1-spare-map``)::

  CHECKED slc: 17 layers below M1 compared in 53 s, 0 shapes differ
  CHECKED rec: 17 layers below M1 compared in 50 s, 0 shapes differ
  CHECKED darter: 17 layers below M1 compared in 203 s, 0 shapes differ
  CHECKED slc: change 1 (clear-on-read rule) uses 2 spare cells (2 INVx2) and rewires 2 other cells
  CHECKED rec: change 2 (noslot_seen) uses 6 spare cells (1 AO22x1, 4 NOR2x1, 1 SDFHx1) and rewires 1 other cells
  FAULT slc: spare_pool1_14_INVx2_1 of the pool1 cluster is 20.9 um from its stage, more than 15 um

The spare-map fault is A0's own (``spare_clusters`` in signoff/pending):
the same clusters fail ``make target-spares`` on slc-route-9.

Sign-off (``signoff run signoff/<level>-a1.toml -D base=build --record``):

========  ===========================================  =========================
level     verdict                                      setup, hold
========  ===========================================  =========================
slc-a1    PASS (29 checks)                             +22.3 ps, +7.5 ps
rec-a1    OPEN: routing, drc (28 checks pass)          +9.7 ps, +8.4 ps
darter-a1 OPEN: levels, goals (28 checks pass)       as darter-route-8
========  ===========================================  =========================

The first slc-a1 run failed only on its two pending rows for A0's slew and
VDD drop, which nothing failed under any more; they were removed. The
rec-a1 marks are the same two corner spacing marks as on the fourth pass
(M2 between ``_11647_`` and ``net1282`` at 44.736, 146.709 um, M3 between
``_06370_`` and ``_11605_`` at 43.623, 147.282 um): the router applies no
corner spacing to wiring held as special, and more rounds did not remove
them. darter-a1's levels check waits on rec-a1, and its goals check is A0's
aspect-ratio 'tool:' row.
