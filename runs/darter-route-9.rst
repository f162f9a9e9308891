darter-route-9: the top rebuilt on the views of slc-route-10 and rec-route-8
============================================================================

The top's flow did not change after darter-route-8. This run rebuilt it
from an empty folder on the views of slc-route-10 and rec-route-8 with the
flow of commit 91d2d17, in a second work tree whose build folder shared the
partitions' (``make gds-darter report-darter NUM_THREADS=7``, at lower
priority than darter-route-10 beside it). It is the top of record of this
pass.

The tree stage put in 425 hold buffers and global routing 101. Detailed
routing took 2,641 s and ended with 0 violations. The ECO changed 44 cells
for hold, its touched-net rounds left one mark, and the top was routed
again in full with 0 violations::

  eco: hold 2.4 ps in func and -12.3 ps in shift, 0 pins over the slew limit, 0 routing violations
  eco: 44 cells new, moved or resized
  reroute: round 2, 95 nets routed, 1 violations, 1 nets in the marks
  eco: every net is routed again
  eco: 0 routing violations after the buffer round

The make of that work tree streamed the slice's GDS again, because the
stream rule compares dates and the tree's copy of the stream script was
newer. The new GDS differs from the one that slc-route-10's sign-off had
judged, so the top's first sign-off run failed its levels check at the
slice, and the slice was signed off again (PASS, 28 checks) before the
top's run of record.

Results
-------

Sign-off (``signoff run signoff/darter.toml --record``):

============================  ====================  ====================
figure                        darter-route-8        darter-route-9
============================  ====================  ====================
setup at SS                   +102.9 ps             +86.9 ps
hold (both modes)             +3.0 ps               +3.2 ps
VDD drop                      1.432%                1.433% (at u_slc3)
VSS drop                      1.087%                1.088% (at u_slc2)
port skew (clk, SS)           40.3 ps               43.4 ps
slew at SS                    pass                  worst 287.6 ps
power (TT, workload)          191.3 mW              191.4 mW
verdict                       OPEN: goals           OPEN: goals
============================  ====================  ====================

The run of record was made in the second work tree, which has no copy of
the locked limits beside it, so its lock check said N/A (27 checks pass,
goals open on the aspect-ratio 'tool:' row, which measured no figure
``width_um`` again). Its figures were copied into runs/signoff.csv.

Flat timing (the four sessions of ``make verify``'s flat timing) on the
final netlists and SPEFs of the three levels:

==========  ==========================  ==========================
session     setup                       hold
==========  ==========================  ==========================
func SS     +3.4 ps                     -28.8 ps (TNS -821.9 ps)
func FF     +258.5 ps                   -30.6 ps (TNS -8,518.5 ps)
shift SS    +905.5 ps                   +15.2 ps
shift FF    +953.7 ps                   -10.8 ps (TNS -146.3 ps)
==========  ==========================  ==========================

as on darter-route-8: the misses are on partition outputs into the top's
registers (darter-route-10 has the cause and the fix).

The merged layout is in img/darter-route-9-merged.png.
