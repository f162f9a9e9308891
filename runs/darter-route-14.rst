darter-route-14: the scan inputs' flops repaired before routing
===============================================================

darter-route-13 left the scan inputs' first flops unrepaired, since their
clock pins were looked up by names that ``get_pins`` did not match. With
the list taken from the timing paths of the scan inputs (commit 3e2f259),
the top was built again from its floorplan on the same views (``make
gds-darter report-darter NUM_THREADS=7``, 03:49 to 05:45). Everything up to
the tree step's choice of the REC's ``clk`` buffer is the same as in
darter-route-13 (BUFx6f, LVT, 5.3 ps after ``aclk`` at SS and 35.2 ps after
it at FF).

==========================  ====================  ====================
stage                       darter-route-12       darter-route-14
==========================  ====================  ====================
REC clk pin at SS / FF      17.4 / 41.7 ps after  5.3 / 35.2 ps after
shift hold repair of the    none                  9 buffers at the tree,
scan inputs' flops                                12 at global route
cells after global route    7,589                 7,806
global route setup / hold   +75.5 / +4.4 ps       +73.0 / +4.1 ps
detailed route              3,186 s, 0 left       2,507 s, 0 left
hold after routing          +2.4 / -6.9 ps        -3.0 / -3.0 ps
(func / shift)
ECO cells                   129                   73
ECO route                   full reroute, 27      full reroute, 13
                            passes, 7,705 s in    passes, 3,844 s in
                            all, 0 left           all, 0 left
second ECO round (7_fix)    none needed           none needed (hold
                                                  +4.7 / +4.7 ps)
==========================  ====================  ====================

The held route of the ECO's 143 touched nets ended with no violation, but
the router's checker marked 140 shapes against 50 held nets over their
extent (69 end-of-line keep-outs, 38 corner spacings, 15 metal spacings,
9 minimum widths and 9 end-of-line spacings), which the router does not
see against wiring held as special. The ECO therefore routed the top again
in full, as on darter-route-12. That reroute and the REC's build are the
longest steps of ``make signoff`` (runs/signoff-run-1.rst).

Sign-off
--------

``make signoff-darter NUM_THREADS=7`` (commit 3e2f259): SIGNOFF OPEN, 28
checks pass (lock included), open only on the aspect-ratio goal, the
'tool:' row (signoff 1.6d, the same as before)::

  setup +79.0 ps (func SS, evt3_valid), hold +5.2 ps (FF, evt0_length[8]),
  shift hold at SS +14.9 ps (scan_in[5] to core_scan_head[5]),
  VDD drop 1.433%, VSS 1.088%, port skew 25.7 ps, worst slew 304.0 ps at SS,
  clock slew 21.9 ps at TT, power 191.4 mW, routing, DRC and LVS pass

``make flat-timing`` passes in both modes at both corners::

  func SS setup worst_slack_ps 6.6
  func SS hold worst_slack_ps 27.2
  func FF hold worst_slack_ps 6.9
  shift SS hold worst_slack_ps 29.0
  shift FF hold worst_slack_ps 6.9

The worst flat hold at FF is now between two of the top's registers
(``g_bus[2].u_bus.rec_ret_data[76]`` to ``rec_ret_data[7]``). The REC's
``aclk``-to-``clk`` crossing, +4.8 ps on darter-route-12, is no longer
among the worst paths of the report, and its own figure was not taken.
The setup at SS is the REC's own path as before.

``make targets`` passes every check (summed drop VDD 1.751% and VSS
1.404%, outline 2.0000, channels 8.1 um at most, SLVT 0.00%), and ``make
scan-darter`` passes (10 chains over 5,807 edges). The merged picture is
runs/img/darter-route-14-merged.png (flow/darter/picture.py).

A1 on this top
--------------

The A1 top is the A0 top streamed again with the A1 partitions (``make
a1-darter A1_THREADS=4``, then ``make signoff-darter-a1``): SIGNOFF OPEN
with 29 checks passing, the levels check on both partitions' A1 runs
included, open only on the same aspect-ratio row. ``make a1-checks``
compares the layers below M1 of A0 and A1 with 0 shapes differing at slc,
rec and the merged top, and change 1 uses 2 spare inverters a slice and
change 2 six spare cells of the REC, as before.
