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
