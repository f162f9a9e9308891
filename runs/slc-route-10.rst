slc-route-10: spare clusters drawn about the loop's own cells
===============================================================

On slc-route-9 ``make target-spares`` failed at the slice: the farthest
spare of the pool 1 cluster stood 20.9 um from the centre of the loop's
cells, and pool 0's 15.4 um, against the specification's 15 um.

Cause
-----

The global placement step drew each cluster as a ring of half the 15 um
reach about the centre of the pool's P4 and P5 registers. The spare check
measures from the centre of the P4 stage as a whole: the select and result
registers and both 57-bit adders, 1,993 cells, of which the adders are most.
The ring was therefore drawn about another point than the one it is judged
against. The two centres were not compared on the old database.

Fix
---

flow/slc/global_place.tcl now takes the adders' cells
(``u_byte_adder/*``, ``u_packet_adder/*``) into each cluster's centre with
the registers, and draws the ring within 10 um instead of 15, since
placement, the tree and repair still move the loop's cells after that step.
The REC's cluster and the grid of other spares are drawn as before.

The block was rebuilt from an empty build folder (``make views-slc
NUM_THREADS=7``, flow of commit 91d2d17), the first run on this machine, so
every stage ran. The spare check on the intermediate databases::

  3_place  cluster pool0: 190 cells, farthest 9.3 um from (34.7, 62.7)
  3_place  cluster pool1: 190 cells, farthest 10.9 um from (95.0, 73.1)
  4_cts    cluster pool0: 190 cells, farthest 10.0 um from (34.7, 62.7)
  4_cts    cluster pool1: 190 cells, farthest 11.8 um from (95.0, 73.1)
  final    cluster pool0: 190 cells, farthest 10.0 um from (34.7, 62.7)
  final    cluster pool1: 190 cells, farthest 11.5 um from (95.0, 73.1)

The ECO found 21 pins over the 300 ps slew target on 6 nets, buffered them
with 21 cells new, moved or resized, and routed the block again in full
(0 violations).

Results
-------

Sign-off (``signoff run signoff/slc.toml --record``):

============================  ====================  ====================
figure                        slc-route-9           slc-route-10
============================  ====================  ====================
spare clusters (own check)    15.4 and 20.9 um      10.0 and 11.5 um
setup at SS                   +22.3 ps              +18.4 ps
hold (worst, FF)              +7.5 ps               +7.5 ps
slew at SS                    worst 307.1 ps        worst 306.2 ps
VDD drop                      0.318%                0.318% (2.23 mV)
VSS drop                      0.317%                0.317%
port skew                     35.1 ps               33.9 ps
utilization                   55.46%                55.52%
routing violations            0                     0
verdict                       PASS (28 checks)      PASS (28 checks)
============================  ====================  ====================

The worst VDD point is ``clkbuf_macro_1`` at the pool 0 pin channel, as
before.

The layout is in img/slc-route-10.png (spares in red, flops in blue). Each
pool's cluster is the dense red group beside the inner macro of its pair.
