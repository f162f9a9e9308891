a1-3: the A1 respin on slc-route-10 and rec-route-8
====================================================

The A1 ECO scripts, unchanged since a1-2, were run on this pass's A0
partitions (``make a1-slc a1-rec NUM_THREADS=7 A1_THREADS=3``).

slc-a1
------

Change 1 took two grid spares, as before, and its four nets routed in the
first round with no violation::

  round 1: a1: spare_grid_11_INVx2_0 for INVx2, 7.7 um from place1575
  round 1: a1: spare_grid_14_INVx2_1 for INVx2, 8.0 um from place1357
  round 1: a1: 4 nets to route: _06758_, _06909_, a1_pool0_addend_enable, a1_pool1_addend_enable
  round 1: a1: 0 violations on rerouted nets, 0 neighbour nets to reroute with them

``signoff run signoff/slc-a1.toml -D base=build --record`` says SIGNOFF PASS
(29 checks), setup +18.4 ps and hold +7.5 ps, as A0.

This slice run was made while the working copy held the first version of
the wider round check described below, which reads each mark's box. With no
mark in the first round, that check takes no other path than the committed
one, but the A1 ECO stamp of the slice no longer matches, so the next make
runs the slice's A1 ECO again.

rec-a1
------

The REC's A0 database is that of rec-route-7 again, and the rounds gave the
same result: 10, 5, 2, 5 and 11 violations on the rerouted nets, the third
round kept, with the two corner spacing marks of a1-2 (M2 between
``_11647_`` and ``net1282``, M3 between ``_06370_`` and ``_11605_``).

A wider release was tried first, in a copy of the round check that put
every signal net with a wire end or via within 1 um of a mark into the next
round. Round 1 named 857 such nets beside 19 marks. Round 2 routed 872 nets
in 40 minutes and left 4 router violations, and its check, which runs the
router's checker once around each rerouted net, had covered 300 of 1,729
nets after 25 minutes. The run was stopped and the check was left as it
was. Checking the region once instead of once per net is not yet written.

``signoff run signoff/rec-a1.toml -D base=build --record`` says SIGNOFF OPEN:
28 checks pass, and routing and drc are open on the two marks, which stand
in signoff/pending. darter-a1 and the A1 own checks (``make a1-checks``)
were not run on this pass.
