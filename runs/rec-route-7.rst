rec-route-7: the REC's clk port skew traced at both ends of the tree
===================================================================

rec-route-6 failed clocks on port skew: 145 of 1,128 clk port registers
were more than 50 ps from the mean clk arrival at SS (worst +75.0 ps at
spare_grid_0_SDFHx1_0), and one at TT (+57.1 ps).

Early end
---------

128 of the 145 were the ``u_slice0.req_data[*]`` registers behind the
request clock gate ``u_slice0.u_request_gate.u_icg``, 53.7 to 57.3 ps before
the mean of 482.0 ps, and ``u_slice2``'s request gate was 44.9 to 48.5 ps
early. Both gates hang on one macro-tree leaf with two of the tree builder's
delay buffers ahead of them, where the slice 1 and slice 3 request gates got
four: the tree builder balances gated branches against the free register tree
on its own estimate and misjudged these two. ``balance_branches``
(flow/lib/tree.tcl) now puts a BUFx8 ahead of any clock gate whose registers
average more than ``branch_tolerance`` (25 ps in the REC) ahead of the mean at
SS, until none does. The REC's trees are kept at least as late as the
insertion its views promise the top (``least_insertion``, 490 ps on the tree
stage's estimate).

Late end
--------

``clkbuf_4_9__f`` stood at (19.6, 76.7) um, inside the pin channel between
banks 0 and 2 and 8 um below the top of the bank row, pulled there by two of
its six loads. Four loads sit above the row. Global routing laid its feed
(27 um between pins) in 74.7 um and its own net (46 um of half-perimeter) in
98.6 um round the channel's bus wiring, and the subtree came out 28.7 ps later
against the mean than on the tree stage's estimate, where its siblings moved
1 to 7 ps. ``lift_channel_buffers`` now moves a mid-level tree buffer below
the macro row whose loads lie mostly above it to the median of its loads
(four buffers in the REC), and a register's own leaf that is fed from a
repeater's input is placed at the repeater. The feed then routed in 24.5 um
and the buffer's net in 72.4 um.

Global route, port registers' clk arrival around the mean (SS)::

                        rec-route-6        rec-route-7
  clk port registers    -72.3 to +72.6 ps  -25.8 to +42.6 ps
  over 50 ps            273                0
  clk, aclk mean        509.5, 510.1 ps    519.1, 509.8 ps

Routed (``make views-rec NUM_THREADS=7`` at commit 9bf467c with the ECO
threshold added): the detailed route took 58 minutes, and the ECO (hold -0.9
ps, 7 slew pins) changed 953 cells and routed the block again in 54 minutes
with no violation. Final flow figures: setup +9.5 ps, hold +8.5 ps (func) and
+11.4 ps (shift), no slew miss. Views: clk 470.2 ps and aclk 481.6 ps at SS,
251.1 and 254.7 ps at FF.

The global route stage reads the constraints after routing, so it finds no
clock net (GRT-0019) and routes the clock nets on M2 and up with the signals
instead of on M4 and up. That is left as it is here, since the slice's route
was judged with it.
