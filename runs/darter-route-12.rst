darter-route-12: the REC's clk pin after its aclk pin
=====================================================

Flat timing of darter-route-11, with the boundary nets stitched, failed
setup at SS by 4.2 ps inside the REC, on an ``aclk``-to-``clk`` path into
the enable of a request clock gate. The REC's crossings carry only the
40 ps between the chip's clock ports, and the top's tree reached the REC's
``clk`` pin 10.6 ps ahead of its ``aclk`` pin at SS once its own branches
were derated. The tree step now adds buffers ahead of the REC's ``clk``
pin until that lead is gone (flow/darter/clock.tcl, commit 501b2a2). The
views did not change, so the top was built again from its tree stage
(``make gds-darter report-darter NUM_THREADS=7``, 21:14 to 00:27).

Build
-----

==========================  ====================  ====================
stage                       darter-route-11       darter-route-12
==========================  ====================  ====================
REC clk pin lead at SS      10.6 ps               -17.4 ps (one BUFx8)
REC clk pin lag at FF                             41.7 ps
hold buffers, tree stage    2,521                 1,882
hold buffers, global route  523                   710
global route setup / hold   +84.2 / +4.1 ps       +75.5 / +4.4 ps
detailed route              5,014 s, 0 left       3,186 s, 0 left
ECO cells                   121                   129
ECO route                   full reroute in       full reroute, 27
                            2,791 s, 0 left       passes, 7,705 s in
                                                  all, 0 left
second ECO round (7_fix)    none needed           none needed (hold
                                                  +4.8 / +1.5 ps)
==========================  ====================  ====================

The tree step's lines::

    clock: u_rec/clk pin 10.6 ps ahead of u_rec/aclk at SS, derates included
    clock: u_rec/clk pin -17.4 ps ahead of u_rec/aclk at SS, derates included
    clock: u_rec/clk pin 41.7 ps after u_rec/aclk at FF, derates included, against 40 ps

The lag at FF is 1.7 ps over the 40 ps that the REC's crossing hold
budgets for the top's tree. Flat timing reads the REC's worst
``aclk``-to-``clk`` hold at FF as +4.8 ps (``u_host.read_address[10]``),
where darter-route-11 read +21.7 ps. With the REC's ``clk`` registers
later, the REC's outputs into the top need fewer hold buffers (639 fewer
at the tree stage). The detailed ECO reroute took 27 passes, against 11 on
darter-route-11, and is most of this run's time.

Sign-off
--------

``make signoff-darter NUM_THREADS=7`` (commit 501b2a2): SIGNOFF OPEN, 28
checks pass (lock included), open only on the aspect-ratio goal, the
'tool:' row (signoff 1.6d, the same as before)::

  setup +74.4 ps, hold +2.2 ps (shift, TT), VDD drop 1.433%,
  port skew 34.7 ps, worst slew 282.9 ps at SS, power 191.5 mW,
  routing, DRC and LVS pass

``make targets`` passes every check: summed drop VDD 1.751% and VSS
1.404%, outline 2.0000, channels 8.1 um at most.

Flat timing
-----------

``make flat-timing`` with the boundary nets stitched (commit b78cd38):

=========  ==========================  ==========================
session    darter-route-11, stitched   darter-route-12
=========  ==========================  ==========================
func SS    setup -4.2, hold +27.2 ps   setup +6.6, hold +27.2 ps
func FF    setup +262.5, hold +7.5 ps  setup +251.2, hold +4.8 ps
shift SS   hold +30.3 ps               hold +29.7 ps
shift FF   hold +7.5 ps                hold +4.8 ps
=========  ==========================  ==========================

Every session passes. The REC path that failed is no longer among the
three worst of the ``clk`` group at SS, the third of which reads +10.3 ps;
the worst is the REC's own ``u_rebuild.row_valid[108]`` into
``u_registers.read_data[11]`` at +6.6 ps. Its exact figure was not
reported.
Hold inside the slices and the REC stays as the partitions give it.

This is the top of record of the ninth pass. Its merged picture is
runs/img/darter-route-12-merged.png (flow/darter/picture.py).

A1 on this top
--------------

The A1 top is the A0 top streamed again with the A1 partitions (``make
a1-darter A1_THREADS=4``, then ``make signoff-darter-a1``): SIGNOFF OPEN
with 29 checks passing, the levels check on both partitions' A1 runs
included, open only on the same aspect-ratio 'tool:' row (setup +74.4 ps,
hold +2.2 ps). ``make a1-checks`` compares the layers below M1 of A0 and A1
in 43 s (slc), 49 s (rec) and 188 s (the merged top), with 0 shapes
differing at every level; change 1 marks 2 spares a slice and change 2
six.
