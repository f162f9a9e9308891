darter-route-17: host ports in the REC's pin order, 0.192 um apart
==================================================================

darter-route-16's detailed route stayed at about 2,200 violations where the
host nets crossed one another over the REC's host pins. This run (commit
6e56b98, ``make views-darter NUM_THREADS=7`` in a separate worktree and
build folder on the views of slc-route-10 and rec-route-11) places the 114
host ports in the x order of the REC pins that they meet through the
register slice, 0.192 um apart and centred over those pins (x 171.3 to
195.5 um, the pin row skipping the M9 strap centres), with ``aresetn``,
``aclk``, ``clk``, ``rst_n`` and ``err_irq`` east of them, and M2 and M3
again keep a tenth for pin access.

==========================  ====================  ====================
stage                       darter-route-16       darter-route-17
==========================  ====================  ====================
hold cells at the tree      1,376 + 33 + 9        1,295 + 22 + 9
cells after the tree        6,318                 6,223
tree setup / hold           +30.3 / +3.3 ps       +31.3 / +3.0 ps
global-route stage          145 s, no overflow    39 s, no overflow
                            (a twentieth held)    (a tenth held)
global route setup / hold   +73.5 / -0.9 ps       +71.0 / -3.1 ps
detailed route, iterations  6,499  3,999  3,637   4,625  2,158  1,561
0 to 5                      2,396  2,238  2,184   623    549    510
==========================  ====================  ====================

Later iterations went 487, 468, 444, 444, 432, 386, 386, 380, 371, 359,
359 and 993 (iteration 17), when the route was stopped. The violations of
iteration 5 that lay in x 170 to 180 um and y 180 to 190 um (411 of 510)
were in the rows right under the ports' west half, y 187 to 190 um: 183
end-of-line keep-outs, 128 shorts, 42 end-of-line spacings, 30 metal
spacings and 24 cut spacings, 176 on M2, 101 on M4 and 80 on M3. The top
rows there held 37 port buffers, 44 hold cells and 35 logic cells (read on
6_grt.odb, y 189.27 to 190.35 um).

A variant that kept the three rows under the host ports free of cells
(placement blockages between the taps) was tried from the same floorplan:
its global-route stage went past 130 extra iterations and took the
non-default rules off clock nets, and it was stopped. The next run
(darter-route-18) keeps the order and puts the ports 0.384 um apart.

This run's make was stopped by mistake together with the variant's; its
detailed route ran on alone until it was stopped after iteration 17.
