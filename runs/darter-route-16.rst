darter-route-16: the north channel routed globally, not in detail
=================================================================

darter-route-15 stopped at global route with 146 edges of overflow in the
north channel between the REC and the die edge. This run found two causes
there, mended both, and built the top again on the same views (slc-route-10
and rec-route-11) and the same RTL (commit 9872b3f). Global route then ended
without overflow, but the detailed route could not finish the same place,
and was stopped (see the end).

Causes, read on darter-route-15
-------------------------------

Read with OpenROAD on darter-route-15's 5_cts.odb and on the guides of a
global route of it (3 extra iterations, ``write_guides``), in the window x
168 to 182 um above the REC (y 182.5 to 190.6 um), where the overflow was:

- 88 repeaters of the place stage's first ``repair_design`` stood at x 167
  to 187 um and drove bridge buffers at x 135 to 141 um. Repair had put
  them on the straight line over the REC, ``bridge_north`` had then taken
  them as west cells, and legalization had carried them into the channel's
  middle, so each of those nets crossed the host logic three times. The
  repeaters' nets were 729 um of the window's 7,832 um of horizontal
  guides, the bridges themselves 1,748 um.
- The host inputs need about 80 ps of hold delay at FF. Their budgets
  reference the register nearest aclk's mean, and there is no common path
  pessimism removal between that pin and the capture register, so the 5%
  derates over the 600 ps of the top's aclk tree count in full:
  ``axi_rready`` to ``u_axi_slice.r_valid`` has its reference at 580.6 ps
  (early) and its capture clock at 653.4 ps (late). The tree stage put in
  3,134 BUFx2 for the whole top, 453 of them in x 160 to 200 um of the
  channel, whose cells filled 70 to 86% of the channel's area over x 170
  to 190 um.

The aclk leaves of the top's registers themselves agree: all 124 registers
on aclk lie within 615.9 to 618.6 ps at FF with placement parasitics. The
66.7 ps that darter-route-15's record gives is the early reference against
the late capture clock, not a skew of the tree.

Probes
------

Each from darter-route-15's 3_pdn.odb or 5_cts.odb, judged after the tree
stage and at global route with 3 extra iterations (darter-route-15: 137
edges of overflow at that point):

===========================================  ==========  ==========  ===========
variant                                      hold cells  cells       overflow
                                             (tree)      after tree  (3 iter.)
===========================================  ==========  ==========  ===========
darter-route-15 as built                     3,167       8,214       137
hold cells (HB4xp67) free for hold repair    1,391       6,438       1,304
the same, channel cells padded by 4 sites    1,391       6,438       23,703
bridges before the first repair, BUFx2       stopped: buffer limit (RSZ-0060)
bridges first, HB4xp67 free                  1,418       6,318       6
bridges first, hold cells where setup        1,418       6,318       4
keeps 100 ps, then BUFx2 (commit 817aad3)
===========================================  ==========  ==========  ===========

Padding the channel's cells spread them, and global route then sent nets
over the REC (capacity 0 there); that idea was dropped. The HB4xp67 cell
takes about 35 ps at FF and 110 to 150 ps at SS, so with it free everywhere
tree-stage setup fell to +4.8 ps on an event input; offered first only
where setup keeps 100 ps (commit 817aad3), setup after the tree is +30.3 ps.

Global route stage
------------------

With commit 817aad3 the stage's first full route ended without overflow,
but the incremental route after its hold repair (247 buffers) iterated for
more than 40 minutes, taking the non-default rules off the aclk delay
chain's nets one at a time, and was stopped. From the same 5_cts.odb:

- a full route in its place ended after 50 extra iterations with 2 edges of
  M2 overflow, one track each, at x 174 to 177 um beside the REC's host
  pins (``GRT-0116``);
- M2 and M3 given whole over the channel by a region adjustment still
  iterated past 50;
- with ``-allow_congestion`` the stage kept no routes for
  ``estimate_parasitics`` (``EST-0005``);
- with M2 and M3 keeping a twentieth for pin access instead of a tenth,
  every route of the stage ended without overflow (commit 8bcbc60).

The run of record (``make views-darter NUM_THREADS=7`` from 10:04 on
commit 8bcbc60):

==========================  ====================  ====================
stage                       darter-route-15       darter-route-16
==========================  ====================  ====================
hold cells at the tree      3,134 + 33            1,376 + 33 + 9
cells after the tree        8,214                 6,318
tree setup / hold           +21.2 / +4.9 ps       +30.3 / +3.3 ps
global route                GRT-0116, 146 edges   0 overflow, 145 s
hold cells at global route  (not reached)         195 + 37 + 2
global route setup / hold   (not reached)         +73.5 / -0.9 ps
==========================  ====================  ====================

Detailed route
--------------

The detailed route was stopped in its sixth iteration, after about 50
minutes:

=========  ==========  ============
iteration  violations  elapsed
=========  ==========  ============
0          6,499       4 min 1 s
1          3,999       6 min 27 s
2          3,637       3 min 43 s
3          2,396       11 min 37 s
4          2,238       13 min 12 s
5          2,184
=========  ==========  ============

Of the 2,238 violations of iteration 4 (build/darter/reports/
7_route.drc.rpt-4.rpt), 1,886 lie in x 170 to 180 um and y 180 to 190 um,
172 in x 180 to 190 um; by type 840 end-of-line keep-outs, 832 shorts, 225
metal spacings, 179 end-of-line spacings and 135 cut spacings, most on M2
to M4. In that 10 um square, 68% of the area is cells (read on 6_grt.odb: 210 logic cells, 45 of the slice's
registers, 148 hold cells, 31 port buffers), beside the REC's host pins.

Those pins stand in the order that the REC's placement gave them, 0.096 um
apart over x 176.6 to 187.6 um, write and read channels interleaved, while
the top's ports stood with the write channels west (x 162 to 189 um) and the
read channels east (x 190 to 208 um), 0.384 um apart. Every host net came
in from its side and crossed the others over those pins. Global route with
a twentieth of M2 and M3 held back had shown no overflow there, so it had
counted on tracks that pin access needs. The next run (darter-route-17)
places the host ports in the order of the REC's pins.
