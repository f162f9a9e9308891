darter-route-5: the top of the third pass, on the views of slc-route-6 and rec-route-6
=====================================================================================

The top was built from synthesis (commit b58d2e9, ``make report-darter
gds-darter NUM_THREADS=7``) on the partitions' final views, with every top
fix of the third pass: input port buffers, hold repaired in both modes, the
tree corrected to the views' mean register arrivals, and the ECO stage.

Clock contract, after the tree (5_cts.clocks.txt), mean register arrival at
SS::

  top clk registers  760.2 ps (741.8 to 811.1)   top aclk registers 755.5 ps
  u_slc0..3 clk      pin 318.0 to 320.0 + view 427.9 = 745.9 to 747.9 ps
  u_rec clk          pin 281.7 + view 473.0 = 754.7 ps
  u_rec aclk         pin 275.0 + view 489.5 = 764.5 ps

The top's two clocks meet within 4.7 ps, and every partition within 14.3 ps
of the top's registers of its clock (bound 15 ps). In the second pass the
aclk registers were delayed 121 ps behind ten balancing cells.

Flow figures::

  tree stage      setup +36.8 ps (bus group)  hold +5.2 ps at FF
  global route    setup +75.4 ps              hold +5.0 ps at FF, utilization of the core 90.0% with the partitions
                  slew: bridge_0_west/A 491.8 ps, input_test_mode261/Y 376.9 ps
  detailed route  3 violations after 40 passes (74 minutes)

The last violations are M3 shorts between signal nets and the VDD and VSS
via stacks that drop from the M9 strap at x = 244.0 to 245.6 um to every
row's M2 rail, in the 8 um channel between the REC (to x = 240.3 um) and
u_slc1 (from x = 248.3 um), where about 60 bus registers (g_bus[1]) and 90
INVx1 sit within 6 by 7 um. The stacks land on M3 to M8 at each 0.54 um row
and leave the router a narrow path past them.

ECO stage: hold -1.6 ps in func and in shift, 1 pin over the slew limit and
3 routing violations, so the ECO inserted 2 hold buffers and 2 slew buffers
(7 cells new, moved or resized), and lays the top again along its guides.

The ECO's reroute took 81 minutes and ended with 2 violations. The final
report (flow, extracted, both corners) reads func hold +5.2 ps at FF and
setup met, but shift hold -28.9 ps at SS and -17.1 ps at FF: the ECO
repaired hold before the reroute, which changed the scan paths' wiring.
GDS was written; sign-off, flat timing and ``make targets`` were not run.
