rec-cts-1: clk and aclk trees balanced at the root
==================================================

The REC's two clocks are timed together as synchronous paths, so after
``clock_tree_synthesis`` the stage compares the mean register arrival of the
two trees at SS and adds BUFx2 delay cells at the root of the earlier one
until the means lie within 10 ps. The ``clk`` tree holds 4,285 flops behind
172 clock gates, and the ``aclk`` tree 106 flops::

  clock: clk minus aclk is 225.3 ps
  clock: clk minus aclk is 202.7 ps
  ...
  clock: clk minus aclk is -2.4 ps

Ten delay cells, about 22.7 ps each at SS, went on the ``aclk`` root. The
chains were restitched by clock leaf as in the slice (696 runs on the ``clk``
chain, 15 on the ``aclk`` chain).

Hold repair then needed 5,019 buffers on 1,360 endpoints. Many of them are on
inputs: the slice return ports and the host ports arrive at the mean clock
arrival with no delay, and their port registers sit on leaves up to 60 ps
later at FF, while the crossings between ``clk`` and ``aclk`` carry 50 ps of
hold uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree and repair
   * - clk minus aclk mean arrival at SS
     - ideal
     - -2.4 ps
   * - hold buffers
     -
     - 5,019
   * - worst setup slack
     - +58.4 ps (ideal clocks)
     - +6.9 ps
   * - worst hold slack
     - -7.4 ps (ideal clocks)
     - +4.9 ps
   * - utilization
     - 56.3%
     - 60.1%

The stage took 259 s on 4 threads. Setup failed on 140 endpoints before repair,
the worst of them clock gate enables in the error log
(``u_log.g_entry[*].u_entry_gate``), whose gates are clocked well ahead of
their registers.
