rec-route-9: the REC's crossings budgeted for the top's tree
=============================================================

Flat timing of darter-route-10 failed hold at FF only inside the REC, on
its crossings from ``aclk`` to ``clk`` (-15.7 ps in func mode, -8.2 ps in
shift mode), with the REC's ``clk`` pin 32 ps after its ``aclk`` pin with
derates. The REC's constraints gave those crossings 50 ps of hold
uncertainty (10 ps within a clock and 40 ps between the chip's clock
ports), which leaves nothing for the top's tree between its ports and the
REC's pins: two branches of their own of about 180 to 200 ps at FF, whose
early and late derates alone open about 19 ps between them. The same
crossings set the worst setup at SS in flat timing (+1.6 ps, aclk to clk),
so the top cannot mend the hold by moving one pin against the other.

Change (flow/rec/func.sdc and shift.sdc, the specification's "Clock
contract between levels"): the crossings' hold uncertainty is 90 ps in both
directions; setup keeps 70 ps.

The REC was built from an empty folder in a work tree of its own with that
change (the REC flow of commit b0a918a, built from commit 25bdafd with the same
change, ``make views-rec NUM_THREADS=7``, 09:40 to about 12:45, build
folder apart from the main one), and signed off there
(``make signoff-rec NUM_THREADS=7``).

=============================  ================  ================
figure                         rec-route-8       rec-route-9
=============================  ================  ================
hold buffers at the tree       6,944             7,277
sign-off                       PASS (28)         PASS (27; lock not
                                                 compared in the work
                                                 tree)
setup                          +9.5 ps           +4.6 ps
hold                           +8.5 ps           +8.4 ps
VDD / VSS drop                 0.289 / 0.292%    0.289 / 0.292%
port skew                      40.2 ps           43.3 ps
worst slew at TT               309.4 ps          263.6 ps
utilization                    56.62%            56.74%
=============================  ================  ================

Not done on this pass: a top built on rec-route-9's views, and flat timing
on it, which is what shows whether 90 ps covers the top's tree. The top of
record (darter-route-10) and the A1 REC stay on rec-route-8, and
runs/signoff.csv keeps rec-route-8's rows, since the top's sign-off reads
them.

Sign-off in the main checkout
-----------------------------

``make signoff-rec NUM_THREADS=7`` on the same database, with the locked
limits in place (commit a461ab2): SIGNOFF PASS, 28 checks, the lock
included, with the figures above (setup +4.6 ps, hold +8.4 ps, VDD 0.289%,
VSS 0.292%, port skew 43.3 ps). runs/signoff.csv now holds its figures.
The top of the eighth pass, darter-route-11, is built on it.
