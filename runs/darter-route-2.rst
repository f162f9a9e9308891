darter-route-2: the top on the partitions' routed views
=======================================================

This run takes the top from its floorplan to detailed route on the partitions'
views written from their final databases (slice 126.576 x 91.26 um, REC
99.36 x 182.52 um). The outline follows at 381.24 x 190.62 um::

  outline 381.240 x 190.620 um, channels: vertical 8.000, centre 8.100, north 8.100, edges 6.364

Clock tree
----------

The views give each partition clock pin its insertion delay, and the tree
builder holds the top's registers back by it. The REC's two pins end within
1 ps of each other at SS after eight BUFx2 cells on the ``aclk`` root, because
the REC balanced its own trees for pins clocked together. The top's ``aclk``
registers then lie 49 ps after its ``clk`` registers at global route, which only the reset and
register slice crossings at the top see.

.. list-table::
   :header-rows: 1

   * - sinks (global route, SS)
     - pin arrival
     - insertion delay of the view
     - sum
   * - slice clock pins
     - 251.1 to 260.9 ps
     - 381.2 ps
     - 632.3 to 642.1 ps
   * - REC ``clk``
     - 270.8 ps
     - 383.2 ps
     - 654.0 ps
   * - REC ``aclk``
     - 271.2 ps
     - 398.2 ps
     - 669.4 ps
   * - top ``clk`` registers
     - 589.1 to 664.7 ps, mean 619.5 ps
     -
     -
   * - top ``aclk`` registers
     - 667.2 to 673.2 ps, mean 668.9 ps
     -
     -

Hold repair took 639 buffers after the tree and 69 after global routing.

Global route
------------

The route has no overflow (5.8% of the resources used, 28 s for the stage).
On the routed estimate, setup is met at SS in every group, and hold is +2.0 ps
at FF and +24.4 ps at SS.

.. list-table::
   :header-rows: 1

   * - group
     - worst setup slack at SS
   * - event lane pin stage
     - +109.5 ps
   * - west lanes, pin to slice stage
     - +762.5 ps
   * - east lanes, pin to slice stage through the north channel
     - +341.9 ps
   * - bus registers
     - +67.8 ps
   * - slice inputs
     - +400.9 ps
   * - REC inputs
     - +516.1 ps
   * - AXI register slice
     - +409.2 ps

Detailed route
--------------

With the two-cut grid stacks (darter-route-1) the violations fell pass by
pass and then held at four::

  4811 2077 1975 783 442 248 231 225 219 206 107 61 53 53 14 14 12 ... 7 6 6 7 4 4 4 4

The four lie at the clock entry in the north channel and under a VSS strap at
the north edge::

  Short          M3  VDD, clknet_0_aclk_regs     (180.396, 187.633)
  Short          M2  _1751_, _1868_              (180.481, 188.262)
  Short          M3  _0127_, VDD                 (180.360, 188.173)
  Metal Spacing  M5  axi_wdata[22], VSS          (177.876, 190.053)

The last is the M5 pad of a grid stack 0.07 um from the ``axi_wdata[22]``
port pin, which no routing can mend. The first three sit where the ``aclk``
delay chain, the ``clk`` root and the M9 VDD strap over the die's middle meet.
The static IR drop of the two-cut stacks has not been run, and ASAP7's
technology LEF carries no antenna rules, so the antenna check and repair pass
trivially (``GRT-0246 No diode with LEF class CORE ANTENNACELL found``).

Stop
----

The detailed route was stopped after 44 passes with three violations left
(three shorts at the clock entry in the middle of the north channel, around
x 180.4, y 188), besides the M5 spacing between the ``axi_wdata[22]`` pin
and a grid via stack, which routing cannot mend. No routed database was
written, so fill, GDS, extracted timing and sign-off of the top have not run.
The next run must move that pin off the via stack and give the clock entry
room before routing again.
