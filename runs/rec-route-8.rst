rec-route-8: the REC rebuilt from an empty build folder
========================================================

The REC's flow did not change after rec-route-7. This run rebuilt it on a
new machine from an empty build folder (``make views-rec NUM_THREADS=7``,
flow of commit 91d2d17), so that every figure of this pass comes from one
build. The only new output is the list of each output's view arc and
earliest derated arrival beside each view (``rec_ss.early`` and the like),
which the top's hold repair reads.

Detailed routing took 3,575 s and the ECO, which routes the REC again in
full, about as long. The ECO changed 953 cells and ended with 0 routing
violations::

  eco: hold -0.9 ps in func and 1.3 ps in shift, 7 pins over the slew target, 0 routing violations
  eco: 953 cells new, moved or resized
  eco: 0 routing violations after the buffer round

Sign-off (``signoff run signoff/rec.toml --record``) gives the figures of
rec-route-7 again:

============================  ====================  ====================
figure                        rec-route-7           rec-route-8
============================  ====================  ====================
setup at SS                   +9.5 ps               +9.5 ps
hold (worst)                  +8.5 ps               +8.5 ps
VDD drop                      0.292%                0.289%
VSS drop                      passed                0.292%
clk port skew at SS           40.2 ps               40.2 ps
utilization                   56.62%                56.62%
verdict                       PASS (28 checks)      PASS (28 checks)
============================  ====================  ====================

The smallest ratio of earliest arrival to view arc over the REC's outputs is
0.834 (``s1_req_index[1]`` at SS, 602.8 ps against 722.6 ps).
