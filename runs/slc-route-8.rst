slc-route-8: the slice's detours traced to global routing, macros off the north edge
===================================================================================

The slew misses of slc-route-6 (45 pins at SS, worst 415.5 ps) sat on nets
that the router laid far round the die: net1489, 45 um of half-perimeter, was
routed 296 um, from the pool 0 pin channel west to the die edge, down the
edge and back along the south edge. The detour was already in the global
route's guides. In the final database 27 nets were routed more than three
times their half-perimeter plus 40 um.

Cause
-----

The global route of slc-route-6 reached no overflow only after 60 rip-up
iterations (GRT-0102), and those iterations made the detours. Stopped before
them, the first route read an overflow of 8,130, almost all on the horizontal
layers (M4 5,830, M2 2,035). Two causes were found:

* The macros block M1 to M4 and M5 runs vertically, so nothing crosses a
  macro horizontally. With the macros flush against the north edge, each pin
  channel was closed at its north end, and the 388 nets between a channel and
  the cells beyond its macros (91 of them macro pin nets) could leave only by
  the channel mouth.
* The tree's clock nets carried the tool's double-spacing rule on M4 and M5
  only. Around the 16 slot clock gates of each pool global routing could not
  fit them (up to 607 of demand against 12 tracks in a GCell), spent 49
  iterations there, dropped the rule from one net (GRT-0273) and started
  over for 11 more.

A soft placement blockage over both pin channels was tried first. It emptied
the channels, but global routing then ended with an overflow of 70 and 9%
more wire, so it was not kept.

Fix
---

The macros stand 5.4 um (20 rows) below the north edge, under a corridor of
rows, so each pin channel is open at both ends, and the slice's clock nets
take the default rule (``clock_ndr none``; the REC keeps ``half``). The
outline, layers, macro orientations and halos are unchanged.

The ECO routes the touched nets with every other net held (commit 41054bd).
On the slice's 298 touched nets that route still had 39 violations after 60
passes and 45 minutes, and was stopped; the block was routed again in full
in a process of its own (about 10 minutes). The ECO now takes the touched
route only for 100 nets or fewer.

Results
-------

Flow figures (``make views-slc NUM_THREADS=7`` at commit 9bf467c with the
ECO threshold added), against slc-route-6::

                               slc-route-6    slc-route-8
  global route iterations      60             5
  guide detours (3x + 30 um)   9              0
  global route wire            309,483 um     288,826 um
  detailed route               68 min         10.5 min, 0 violations
  routed detours (3x + 40 um)  27             12 (worst 82 um)
  slew misses at SS, final     45, 415.5 ps   33, 367.6 ps
  setup at SS, final           +8.1 ps        +23.0 ps
  hold, final (func, shift)    +7.4, +10.6 ps +0.8, +11.8 ps

The remaining slew misses are mostly scan flops (SDFHx1, QN) driving nets
of about 100 um to two to six loads, routed about twice their half-perimeter.
The ECO's repair on the placement estimate with a 10% margin does not see
them. Functional hold ends at +0.8 ps, short of the 6 ps that flat timing
needs (the ECO's hold repair ran before the block's full reroute).
