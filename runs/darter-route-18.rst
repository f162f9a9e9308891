darter-route-18: the top routed clean with the host ports 0.384 um apart in the REC's order
==========================================================================================

The host ports keep the REC's pin order of darter-route-17 and stand
0.384 um apart again (commit e38bdc8), x 160.4 to 208.0 um, with the clocks
and resets east of them (x 208.8 to 210.7 um). The top was built from its
synthesis on the views of slc-route-10 and rec-route-11 (``make views-darter NUM_THREADS=7`` from
11:50, in a separate worktree and build folder, whose build/darter was then
copied into the working build folder; every stage there reads "inputs
unchanged").

==========================  ====================  ====================
stage                       darter-route-17       darter-route-18
==========================  ====================  ====================
hold cells at the tree      1,295 + 22 + 9        1,435 + 28 + 9
cells after the tree        6,223                 6,369
tree setup / hold           +31.3 / +3.0 ps       +30.6 / +3.0 ps
REC clk pin (SS / FF)                             8.7 ps ahead of aclk at
                                                  SS, 28.1 ps after at FF
                                                  (no buffer), 8.7 ps margin
global-route stage          39 s, no overflow     36 s, no overflow
hold cells at global route  197 + 8 + 5           236 + 21 + 7
global route setup / hold   +71.0 / -3.1 ps       +21.9 / -4.8 ps
detailed route              stopped after 17      0 violations after 9
                            iterations (993)      iterations, 1,467 s
ECO                         (not reached)         none needed: hold +5.2 ps
                                                  in func and shift, no
                                                  slew miss, 0 violations
==========================  ====================  ====================

Detailed route, violations after iterations 0 to 8: 4,299, 1,545, 1,149,
136, 28, 14, 13, 13, 0. The last ones were shorts to VDD on M3 at x 244.8
um, y 129 to 134 um in the east vertical channel, and none was left in the
north channel after iteration 5.

Final report (build/darter/reports/final.*.metrics): setup +15.5 ps at SS,
hold +5.2 ps at FF (func), +25.0 ps at SS; shift hold +5.2 ps; cell area
1,076.2 um2 of the top's own cells.

Sign-off
--------

``make signoff-darter NUM_THREADS=7`` on commit e38bdc8: SIGNOFF FAIL, 24
checks pass; failed: rtl, crossings, electrical, levels, goals::

  setup +15.3 ps (func SS), hold +5.2 ps (FF), aspect_ratio 2,
  3,541 synthesised cells, power 6.06 mW of the top's own cells

- rtl and goals failed only on pending rows that nothing fails under any
  more: darter:rtl (the layout is of the present RTL) and
  darter:goals:aspect_ratio (the goal passes at 2.0). Both rows are
  removed.
- crossings: ``aresetn`` is reported once, into ``axi_reset_sampled_n``
  (build/signoff/darter/crossings/crossings.tsv), which the "other" entry
  takes, so the synchroniser entry found nothing left for ``aresetn``. The
  synchroniser entry now names ``rst_n`` alone, in darter.toml and
  darter-a1.toml.
- electrical, port_buffers: ``axi_bvalid`` and ``axi_rvalid`` meet the
  gates that mask the register slice's valids with no buffer between.
  Every output port now gets a buffer at placement (commit e48ea58), which
  needs a new layout (darter-route-19).
- levels: slc and rec had no sign-off run of their own on their GDS as
  rebuilt in this pass; ``make signoff-slc`` and ``make signoff-rec`` were
  run again.
