darter-cts-1: clk split into west and east trunks
==================================================

The first clock tree of the top was built by ``clock_tree_synthesis`` over
the whole die, with the partitions' clock pins as sinks. It ran on the
partitions' earlier views, whose Liberty was written from placed databases:
their clock pins carried the whole internal clock net (1,465 fF on the slice,
1,117 fF on the REC) and the tree builder, balancing against that load, put
272 delay buffers in series on ``clk`` and reached 10.6 ns of latency. Those
runs, and the ones below, therefore read a copy of the views with the clock
pins at 2 fF and no insertion delay, so the figures here judge the tree's
structure, not the final timing.

On that copy the tree had five to six levels, and its middle levels stood
over the REC, where legalization moved them into the west vertical channel.
A buffer at x = 130.6 um then drove leaf buffers at x = 232 um::

  clknet_4_12__leaf_clk_regs: clkbuf_leaf_70_clk_regs/A(233.766,133.65) ...
      clkbuf_4_12__f_clk_regs/Y(130.572,132.03)

No top wire can cross the REC, so these nets, and three others, were routed
straight over it through global cells of no capacity. The register arrivals
spread over 133 ps at SS, and hold repair needed 2,705 buffers::

  [INFO RSZ-0046] Found 967 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2705 hold buffers.

The clock stage now splits ``clk`` before the tree. The clock entry drives a
BUFx12 trunk buffer at the top of each vertical channel, and every sink of
``clk`` except the REC's own pin moves to the trunk of its half (840 west, 665
east). The tree builder then builds each half below its trunk. Nets that
still join the two halves with no pin in the north channel (``test_mode``, a
branch of ``scan_en``, one repair net and the east lanes) get a buffer at the
top of each vertical channel, so that each part of the route runs along one
channel.

.. list-table::
   :header-rows: 1

   * - figure
     - one tree over the die
     - west and east trunks
   * - levels below the root
     - 5 to 6
     - 3 to 4
   * - clk register arrival at SS
     - 414.1 to 547.3 ps
     - 372.6 to 439.5 ps
   * - hold endpoints failing before repair
     - 967
     - 158
   * - hold buffers
     - 2,705
     - 444
   * - nets over the REC, global route of 5 passes
     - 19
     - 3
   * - global route overflow, 5 passes
     - 10,872
     - 561

The ``aclk`` tree reaches only the REC's pin and the north channel, and took
11 BUFx2 delay cells at its root to meet the ``clk`` mean within 12 ps. The
final figures, on the partitions' routed views, are in darter-route-1.
