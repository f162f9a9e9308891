darter-route-8: the aclk delay chain spread along the north channel
====================================================================

darter-route-7 failed only its VDD drop: 1.669% against the top's 1.6%
share, at the aclk delay chain of the clocking contract. The chain (16 delay
buffers of the tree builder and 5 root buffers of the contract, all BUFx8)
was placed at the aclk pin, and legalization packed it into the top rows of
the north channel between x = 189 and 192 um, where the edge row's rails fed
it from the channel's stack columns, 10.7 um apart.

Fix
---

After the root buffers balance the top's ``clk`` and ``aclk`` registers,
every buffer of one load within 6 um of a clock pin is laid out in three
rows below the edge row, back and forth about the pin, 4 um apart
(``spread_knot`` in flow/darter/clock.tcl). The root buffers are then
balanced again, and the partition pins after them. The spread added 36.6 ps
to ``aclk`` at SS, which two more root buffers on ``clk`` made up::

  clock: top registers, clk minus aclk -14.4 ps at SS
  clock: 21 buffers at the aclk pin spread over 28 um
  clock: top registers, clk minus aclk -51.0 ps at SS
  clock: top registers, clk minus aclk -21.6 ps at SS
  clock: top registers, clk minus aclk 7.8 ps at SS

The top was rebuilt by ``make -o build/rec/5_fix.odb gds-darter report-darter
NUM_THREADS=7`` (flow of commit c7bb1b0) on the views of slc-route-9 and
rec-route-7. The ``-o`` kept make from repeating the REC's ECO stage, whose
stamp had changed with the shared ECO script while its database had not
(a make of the REC's views after that stage's rerun found every later
stamp unchanged).

The ECO changed 45 cells. Its touched-net rounds routed 86 and then 94 nets
with no router violation, but the checker found the same 17 nets in its
marks both times, so the top was routed again in full, with 0 violations.
Detailed routing took 54 minutes and the ECO 71, both shared with the A1
rebuild of the partitions and two sign-off runs.

Results
-------

Sign-off (``signoff run signoff/darter.toml --record``):

============================  ====================  ====================
figure                        darter-route-7        darter-route-8
============================  ====================  ====================
VDD drop                      1.669% (aclk chain)   1.432% (slice pins)
VSS drop                      passed                1.087%
setup at SS                   +120.0 ps             +102.9 ps
hold (both modes)             +2.1 ps               +3.0 ps
port skew                     passed                40.3 ps
routing violations            0                     0
============================  ====================  ====================

The worst VDD point is now the supply pins of the east slices (311.8 um),
not the chain. The summed drop per rail with the slice's own 0.318%
(slc-route-9) is 1.75% on VDD.

Flat timing (``make verify``) on the final netlists and SPEFs:

==========  ==========  ==========
session     setup       hold
==========  ==========  ==========
func SS     +4.9 ps     -27.7 ps
func FF     +279.8 ps   -29.3 ps
shift SS    +905.0 ps   +16.4 ps
==========  ==========  ==========

The hold misses are on the slices' return data into the top's bus registers
(``u_slc1/u_return.ret_data[102]`` into ``g_bus[1].u_bus.rec_ret_data[102]``,
-29.3 ps at FF, 7.9 ns of total negative slack). In flat timing the slice's
register is clocked at 391.8 ps at FF and the top's at 461.8 ps: the contract
balances the means at SS only, and the 5% early derate falls on the slice's
whole clock path, which the top's timing on the slice's Liberty view does
not derate, and the top's hold in sign-off on those views is +3.0 ps at its
worst. Not done: a top hold margin on the paths from partition outputs
that covers the derate of the partition's clock latency, or the contract
balanced at FF as well.
