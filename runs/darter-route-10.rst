darter-route-10: the top's hold repair on the partitions' earliest arrivals
===========================================================================

On darter-route-8 flat timing (``make verify``) failed hold on the paths
from partition outputs into the top's registers, -29.3 ps at FF and
-27.7 ps at SS, while sign-off of the top on the partitions' views read
+3.0 ps.

Cause
-----

The partition views are written by ``write_timing_model``, one corner a
session. Each output gets one clock-to-output arc, made from the latest
arrival at the port with the derates set aside, and the top's early derate
of 0.95 is then applied to that arc. The arc therefore stands in for the
earliest arrival at the top's hold checks. On the slice at FF, measured in
a session that reads the final slice as the view is written and in an STA
session that reads the view alone, both at a 10 fF load on
``ret_data[102]``::

  slice, earliest derated arrival    287.7 ps
  slice, latest derated arrival      332.1 ps
  view arc, times the top's 0.95     322.0 ps

so the top's hold on that output read 34.3 ps better than the slice's own
earliest arrival, which is the difference between sign-off on the views and
flat timing. The views being written one corner a session did not change
this, and neither did setting the derates differently in that session,
since the model generator sets them aside.

Fix
---

Each view now lists every output's arc at 10 fF beside its earliest derated
arrival (``flow/lib/abstract.tcl``, ``slc_ss.early`` and the like). The
ratio of the two runs from 0.833 to 0.895 over the slice's outputs at SS and
FF, and from 0.834 at the REC. The top's hold repair and its ECO's hold
check time the arcs of each partition's instances early at the smallest
ratio (``view_early_derates`` in flow/darter/setup.tcl), 0.833 for the
slices and 0.834 for the REC, in place of the 0.95 of the constraints.
Sign-off reads the views and constraints unchanged.

The top was built from an empty folder on the views of slc-route-10 and
rec-route-8 (``make gds-darter report-darter NUM_THREADS=7``, flow of
commit 18d9d3a). The same top without the change (commit 91d2d17) was
built beside it at lower priority, as darter-route-9.

Results
-------

The hold repair put in far more buffers than on darter-route-9, and the
detailed route took longer, but global routing had no overflow and the
detailed route ended clean:

==========================  ====================  ====================
stage                       darter-route-9        darter-route-10
==========================  ====================  ====================
hold buffers, tree stage    425                   2,008
hold buffers, global route  101                   814
cells after global route    5,524                 7,820
detailed route              2,641 s, 0 left       4,005 s, 0 left
ECO hold (flow's view)      +2.4 / -12.3 ps       -3.0 / -4.5 ps
ECO cells                   44                    95
==========================  ====================  ====================

(ECO hold is func / shift as the ECO stage reads it, on its own view.)

Flat timing (scripts/flat, the sessions of ``make verify``) on the routed
top before its ECO (7_route, with its extracted SPEF) and the final
partitions, against darter-route-9's final top:

==========  ==============================  ==============================
session     darter-route-9 final            darter-route-10 before ECO
==========  ==============================  ==============================
func SS     setup +3.4, hold -28.8 ps       setup +1.6, hold +18.1 ps
            (TNS -821.9 ps)
func FF     setup +258.5, hold -30.6 ps     setup +255.0, hold -15.1 ps
            (TNS -8,518.5 ps)               (TNS -172.8 ps)
==========  ==============================  ==============================

The slice return paths no longer fail. What is left at FF is of two kinds.
Three paths of the top's own, from the synchronized core reset into the AXI
register slice (-3.0 ps), which its ECO repairs. And crossings inside the
REC from ``aclk`` to ``clk`` (``u_host.write_data[24]`` into
``u_registers.scrape_last[8]``, -15.1 ps): the REC's constraints give its
crossings 40 ps for the skew between its two clock pins, while in flat
timing at FF the top delivers ``clk`` to the REC's pin buffer at 203.5 ps
(late) and ``aclk`` at 171.5 ps (early), 32 ps apart, and the chip-level
40 ps between the top's own clock ports comes on top of that. The budget
the REC carries does not include the top's tree between its ports and the
REC's pins.

Not finished: the ECO's touched-net rounds. Round 1 routed 185 nets with no
router violation and 57 nets in the checker's marks; round 2 (215 nets)
spent over an hour in the router's stubborn-tile iterations at 3
violations, and the session ended before the ECO stage did. No sign-off
run was made on this top.

Seventh pass: the ECO finished, a second round, sign-off
---------------------------------------------------------

The ECO stage was run again with one touched-net round before the full
reroute (commit 25bdafd; the second round of the sixth pass had taken 97
minutes and left 3 violations): round 1 routed 185 nets with 0 violations
and 57 nets in the checker's marks, so the top was routed again in full,
and the detailed route ended with 0 violations
(``make gds-darter report-darter NUM_THREADS=7``, 09:40 to 10:55).

``signoff run signoff/darter.toml --record`` on that top (commit 25bdafd)
said SIGNOFF FAIL on one item: shift-mode hold at FF, -1.1 ps from
``scan_in[1]`` into ``core_scan_head[1]/SI``. The full reroute had moved
every wire after the ECO's hold repair had timed the old ones. Every other
check passed (27), and the aspect-ratio goal stayed a 'tool:' row.

A second ECO round (``flow/darter/eco_fix.tcl``, stage 7_fix, commit
3a388ad) reads the parasitics of the first round's result and repairs what
they show, with the new cells' nets routed alone::

  eco_fix: hold 3.9 ps in func and -1.1 ps in shift, 0 pins over the slew limit
  eco_fix: 3 cells new, moved or resized
  reroute: round 1, 5 nets routed, 0 violations, 0 nets in the marks

The stage took 49 s.

Flat timing (``make flat-timing``) on the final top of commit 25bdafd,
before the second round, with slc-route-10 and rec-route-8:

==========  ==================  ============================================
session     setup               hold
==========  ==================  ============================================
func SS     +2.7 ps             +18.0 ps
func FF     +256.4 ps           -15.7 ps (TNS -189.7 ps), REC aclk to clk
shift SS    +904.6 ps           +18.0 ps
shift FF    +953.5 ps           -8.2 ps, REC aclk to clk
==========  ==================  ============================================

The three top paths from the core reset into the AXI register slice that
failed before the ECO (-3.0 ps) now pass. Every miss left lies inside the
REC, on its crossings from ``aclk`` to ``clk``
(``u_host.write_data[24]`` into ``u_registers.scrape_last[8]`` in func mode,
``u_host.read_request`` into ``u_registers.read_state[0]`` in shift mode),
with the REC's ``clk`` pin 32 ps after its ``aclk`` pin at FF with derates.
A probe on the routed top before its ECO (an STA session on the flat
netlists, 7_route with its SPEF) split the worst slack of the REC's
crossings by direction; at FF it stopped after its first line:

==============================  ==============  ==============
paths                           SS              FF
==============================  ==============  ==============
REC aclk to clk, hold           +45.6 ps        -15.1 ps
REC clk to aclk, hold           +57.0 ps        not read
REC aclk to clk, setup          +1.6 ps         not read
top aclk into REC aclk, hold    +96.2 ps        not read
REC aclk into top aclk, hold    +64.8 ps        not read
==============================  ==============  ==============

The aclk-to-clk crossings set both the worst setup at SS and the worst hold
at FF, in opposite directions, so no shift of one clock pin against the
other at the top mends the hold without breaking the setup. The fix is in
the REC: its crossings now carry 90 ps of hold uncertainty (rec-route-9).

Sign-off of the top after the second round (``make signoff-darter
NUM_THREADS=7``, commit 3a388ad): SIGNOFF OPEN, 28 checks pass (lock
included), and the only open item is the aspect-ratio goal, the 'tool:' row
(``make target-outline`` reads 2.0000)::

  setup +89.0 ps, hold +3.7 ps, VDD drop 1.433%, VSS 1.088%,
  port skew 25.2 ps, worst slew 299.6 ps at SS (287.6 ps at TT),
  power 191.4 mW, 0 DRC violations in the deck's windows

Flat timing on the final top after the second round (``make
flat-timing``) gave the same figures as the table above: func SS setup
+2.7 ps and hold +18.0 ps, func FF hold -15.7 ps (TNS -189.7 ps), shift SS
hold +18.0 ps, shift FF hold -8.2 ps, every miss inside the REC.

This is the top of record of the seventh pass. Its merged picture is
runs/img/darter-route-10-merged.png (flow/darter/picture.py).
