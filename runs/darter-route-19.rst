darter-route-19: the top of the present RTL, with a buffer at every output
==========================================================================

darter-route-18 routed clean and failed sign-off's port-buffer item on
``axi_bvalid`` and ``axi_rvalid``, which now come from the gates that mask
the register slice's valids. Every output port now gets a buffer at
placement (commit e48ea58; ``buffer_ports`` put in 52 output buffers).
The top was built from its placement on the views of slc-route-10 and
rec-route-11 (``make views-darter NUM_THREADS=7``, in the worktree and
build folder of darter-route-18, whose build/darter was then copied into
the working build folder; every stage there reads "inputs unchanged").

==========================  ====================  ====================
stage                       darter-route-18       darter-route-19
==========================  ====================  ====================
hold cells at the tree      1,435 + 28 + 9        1,434 + 28 + 9
cells after the tree        6,369                 6,436
tree setup / hold           +30.6 / +3.0 ps       +30.6 / +3.0 ps
global-route stage          36 s, no overflow     180 s, no overflow
hold cells at global route  236 + 21 + 7          249 + 28 + 5
global route setup / hold   +21.9 / -4.8 ps       +64.1 / -0.3 ps
detailed route              0 after 9 iterations  0 after 12 iterations,
                            (1,467 s)             1,658 s
ECO                         none needed (+5.2 ps) none needed (+7.5 ps)
final setup / hold          +15.5 / +5.2 ps       +55.2 / +7.5 ps
==========================  ====================  ====================

Detailed route, violations after iterations 0 to 11: 4,256, 1,750, 1,429,
257, 127, 52, 28, 27, 27, 1, 1, 0. Of the 27 of iteration 8, 19 lay in
x 170 to 180 um, y 180 to 190 um, under the west half of the host ports.

The REC's ``clk`` pin takes no buffer: 8.7 ps ahead of ``aclk`` at SS and
28.1 ps after it at FF, derates included, 8.7 ps of margin against the
REC's crossing budget.

Sign-off
--------

``make signoff-darter NUM_THREADS=7`` (commit 58dc0c1, the crossing entry
and pending rows of darter-route-18 mended; slc and rec signed off again on
their GDS as rebuilt, SIGNOFF PASS with 28 checks each): SIGNOFF PASS
darter, 29 checks::

  setup +54.7 ps (func SS), hold +5.5 ps, aspect_ratio 2,
  3,541 synthesised cells, 1,083.9 um2 of the top's own cells,
  static drop 1.433%, clock skew 63.5 ps, port skew 30.4 ps,
  clock slew 22.5 ps, power 191.5 mW (185.4 mW of it the partitions' views)

Flat timing
-----------

``make flat-timing`` on this layout (the three levels' netlists and SPEF,
both modes, SS and FF): check_setup lists no untimed pin, and all 34,588
register clock pins see a rising edge in every session.

=============  ===========  ===========
session        setup        hold
=============  ===========  ===========
func SS        -14.9 ps     +27.2 ps
func FF        +246.2 ps    +6.2 ps
shift SS       +889.3 ps    +27.2 ps
shift FF       +946.0 ps    +6.2 ps
=============  ===========  ===========

The miss is inside the REC, from ``u_rec/rst_n_q`` (clk) to
``u_rec/u_host.axi_rdata[28]`` (aclk) through the REC's own hold buffers,
a path that the REC alone meets with +8.8 ps. Flat, the top's tree ahead
of the REC's pins (about 300 ps on each clock) is derated as well, late on
the launching clk and early on the capturing aclk. On darter-route-18 the
same path missed by 17.0 ps. Closing it needs more setup margin on the
REC's clk-to-aclk paths, which means building the REC again; it is listed
in signoff/pending.

A1 of the top
-------------

``make a1-darter A1_THREADS=4`` streamed this layout again with the A1
partitions' layouts (slc-route-10's A1 and a1-5) and timed it on their
views; ``make signoff-darter-a1`` (commit 7353d00): SIGNOFF FAIL, 27 checks
pass, setup +54.7 ps, hold +5.5 ps, aspect ratio 2.0. It failed on levels,
since rec-a1's own sign-off fails (runs/a1-5.rst) and slc-a1's GDS, written
again in this pass, had not yet been judged by its own run, and on the
pending rows darter-a1:rtl and darter-a1:goals:aspect_ratio, under which
nothing failed any more (both removed). ``make signoff-slc-a1`` then said
SIGNOFF PASS (29 checks).
