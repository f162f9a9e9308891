slc-route-9: slew repaired on the extracted parasitics, strap pairs at the far-edge rows
======================================================================================

slc-route-8 left two misses at sign-off: 33 pins over the 320 ps slew limit
at SS (worst 367.6 ps at ``_26420_/A``) and a VDD drop of 0.504% against the
slice's 0.4% share, at ``clkbuf_4_7_0_clkpin_clk_net_regs`` (39.37, 51.03 um).
Both were traced on the slc-route-8 database before this run.

Slew
----

The ECO stage measured 12 pins over the limit on its own extraction of the
routed block. Its repair on the placement estimate (``repair_design
-slew_margin 10``) did not see those nets, buffered 21 others with 43 cells
and moved 161 cells. The incremental global route then stopped on
congestion (GRT-0116), the block was routed again from scratch, and the
fresh route's detours gave the 33 misses that sign-off read.

The slice now repairs slew on the extracted parasitics (``eco_slew_target``
in flow/slc/setup.tcl; the REC keeps the placement-estimate repair). Every
signal net with a pin over 300 ps gets a BUFx4 beside its driver, the
existing cells are locked during legalization, and only the touched nets are
routed again, with every other net held. The touched-net route now runs in
rounds shared with the top's ECO (``reroute_rounds`` in flow/lib/reroute.tcl):
nets in the router's violations or in the checker's marks beside a touched
net join the next round.

In this run the ECO found 100 pins over 300 ps on 11 nets and inserted 11
buffers and 13 hold buffers (24 cells). The touched-net rounds did not
converge (48 nets with 3 violations, 51 nets with 0 violations and 21 nets in
the checker's marks, 63 nets with 6 violations), so the block was routed
again in full, as before. The buffered nets kept their margin through the
fresh route::

  ECO log
  eco: hold 0.5 ps in func and 11.7 ps in shift, 100 pins over the slew target, 0 routing violations
  eco: 11 nets over 300 ps on the extracted parasitics take a buffer
  eco: 24 cells new, moved or resized
  reroute: round 3, 63 nets routed, 6 violations, 2 nets in the marks
  eco: every net is routed again

VDD drop
--------

The rows beside a register file's far edge (east of the R0 macros, west of
the MY macros) begin 1.06 um from the macro, where the tap cell's halo cuts
them. The M5 strap there stands 0.64 um from the macro, inside the macro
grid's 1 um halo, and has no stack to the rails, and it lies outside the
row. The two BUFx12 clock buffers at the row start drew their current 2.5 um
along the M1 and M2 rails to the next stack (voltage falling from 0.69996 V
at x = 48 um to 0.69647 V at x = 39.37 um along the rail at y = 51.03 um).
A smaller halo was tried first on a scratch copy of the grid and added no
stack, since the strap is outside the row.

flow/slc/pdn.tcl now adds a strap pair at each row end beside a far edge,
found by query from the macros' orientation. pdngen leaves out the one that
would overlap a strap of the pitch (pool 1's R0 macro already had one), so
two pairs were added.

Results
-------

Sign-off (``signoff run signoff/slc.toml --record``) on the database of
``make views-slc NUM_THREADS=7`` with the flow of commit c7bb1b0:

============================  ====================  ====================
figure                        slc-route-8           slc-route-9
============================  ====================  ====================
slew at SS                    33 pins, 367.6 ps     0 pins, worst 307.1 ps
VDD drop                      0.504%                0.318% (2.23 mV)
VSS drop                      passed                0.317%
setup at SS                   +23.0 ps              +22.3 ps
hold (worst, FF)              +0.8 ps               +7.5 ps
port skew                     37.0 ps               35.1 ps
utilization                   55.67%                55.46%
routing violations            0                     0
verdict                       FAIL (ir, electrical) PASS (28 checks)
============================  ====================  ====================

The first sign-off run failed only on the two pending rows, which nothing
failed under any more; the rows were removed and the second run said
SIGNOFF PASS. The worst VDD point is now a filler beside ``clkbuf_macro_1``
at the pool 0 pin channel (28.13, 82.89 um).

Not done in this run: the touched-net rounds did not converge on the slice,
so its ECO still ends in a full reroute, and the slew margin rests on that
route's detours staying under 20 ps on the buffered nets.
