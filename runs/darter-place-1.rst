darter-place-1: register groups held to their channels
======================================================

The first placements of the top ran on interim outlines of the partitions at
their planned sizes (109.75 x 79 and 96.5 x 158 um). With the top's registers
in inclusive regions, global placement ignored the regions: the pin stage of
east lane 2 sat at (289.3, 85.1) um, beside its slice stage in the east centre
channel, so the whole way from the west pins to the turn ran in one hop
before the first register.

Exclusive fences then held the groups, but two faults followed. The 32 x 8 um
fence for the east lanes' pin stage in the north channel never settled::

  2540 |   0.1732 |  1.712793e+05 |   +0.00% |  1.68e+33 |  (lanes_turn)
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

A wider fence there stalled at an overflow of 0.57 the same way. And the AXI
slice's gates, which belong to no group, were kept out of the north fence and
placed in the west centre channel, 140 um from their registers::

  900.00  900.00 ^ input external delay
  229.50 1129.50 ^ axi_arvalid (in)
  ...
   25.03 1538.91 v _3583_/Y (NAND2x2_ASAP7_75t_L)
  ...
         2242.45   data arrival time
         -314.05   slack (VIOLATED)

Three changes followed. A gate whose loads, or whose drivers, all belong to
one group joins it (1,975 gates). The east lanes' pin stage is packed into
the rows at the top of the west vertical channel and held there through
global placement, in place of a fence. The fences are removed after global
placement, and the first legalization may carry a repair buffer 160 um across
and 90 um up, out of a block to the nearest channel row.

.. list-table::
   :header-rows: 1

   * - figure
     - fences alone
     - groups with their gates, turn stage packed
   * - worst setup slack at SS (placed)
     - -314 ps (aclk, AXI read address)
     - +212 ps (clk, lane 7 pin stage)
   * - repair buffers
     - 1,625
     - 373

The run before the change used the interim outlines and the run after it the
partitions' own abstracts, which appeared in between, so the figures compare
two outlines as well as two methods. The lane and AXI paths that failed are
the same in both.
