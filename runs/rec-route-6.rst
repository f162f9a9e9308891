rec-route-6: the REC's buffer-and-reroute ECO, finished, and its sign-off
=======================================================================

The third pass of rec-route-5 went on from its threshold-swap ECO
(5_eco.odb: setup +5.1 ps, hold +7.4 ps at FF in func and +11.5 ps in
shift, 7 pins over the slew limit, no routing violation). The ECO repaired
hold in both modes with a 9 ps margin and slew on the placement estimate
with a 10% margin (18 buffers on 9 nets): 827 cells new, moved or resized.

Attempt 1: fresh global route in the ECO's session
--------------------------------------------------

Global and detailed route passed (0 violations after 57 minutes of
detailed routing), and then the run stopped before writing its database::

  Error: eco_route.tcl, 109 extra characters after close-quote

The script had been rewritten in place while the run was still reading it
(OpenROAD reads a sourced script as it goes). Scripts are since replaced by
a rename, never rewritten under a running stage.

Attempt 2: fresh global route, one process an attempt
-----------------------------------------------------

The same revision of the ECO as the slice's attempt 2 (slc-route-6). Routed
with 0 violations; the flow's final report read::

  setup -49.2 ps at SS (TNS -805 ps)  hold +1.1 ps at FF (func), +11.6 ps (shift)
  25 pins over the 320 ps slew limit, worst 372 ps at _21161_/A

as on the slice: a fresh global route lays some nets much longer than the
guides that the global route stage repaired timing on.

Attempt 3: guides kept (commit b58d2e9)
---------------------------------------

The incremental global route, ended before any wire came off, passed on the
827 changed cells (with every wire off first it had given up with GRT-0232
in rec-route-5). Detailed route ended with 0 violations. Total wire length
259,887 um against 259,048 um after the first route.

Flow figures on the extracted final database::

  setup +5.2 ps at SS (registers group)   hold +8.2 ps at FF (func), +11.8 ps (shift)
  no pin over the slew limit

Mean register arrival from the ideal pin, written with the views
(rec_ss.clocks, rec_ff.clocks)::

  SS  clk 473.0 ps  aclk 489.5 ps
  FF  clk 248.8 ps  aclk 257.2 ps

The two trees were 6.8 ps apart after the tree stage; the ECO's buffers and
the reroute leave them 16.5 ps apart at SS and 8.4 ps at FF. The top
corrects each pin to its own mean (darter-route-5).

Sign-off (``signoff run signoff/rec.toml --record`` on commit b58d2e9)::

  SIGNOFF FAIL rec (not signed off): 27 passed; failed: clocks
  setup_slack_ns=0.005217 hold_slack_ns=0.008166 cell_area_um2=4305.3 power_mw=32.355
  fail port_skew/func/SS/clk: 0.074973 ns (at most 0.05), spare_grid_0_SDFHx1_0/CLK at 0.557,
       mean 0.482; 145 of 1128 port registers over
  fail port_skew/func/TT/clk: 0.057097 ns (at most 0.05); 1 of 1128 port registers over
  fail pending/slew/*: nothing fails under the pending row rec:clocks:slew/*: remove the row

The clock pin over 60 ps of rec-route-4 is gone, and electrical, slack, IR
drop, routing and DRC pass. The REC's clk registers are clocked from 425 to
561 ps at SS (sign-off's timing table); those beyond 50 ps of the port
registers' mean are spare scan flops of the clock grid (the first takes
scan_in[0]), and u_snapshot and u_slice0 registers. rec-route-4's tree,
without the pin buffer and the BUFx8 balancing, passed this check; the
cause in the new tree has not been traced. The slew row was replaced by a
port skew row in signoff/pending.
