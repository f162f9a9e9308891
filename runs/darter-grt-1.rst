darter-grt-1: global route after the tree
=========================================

The first global route after the clock tree, with a tenth of M2 to M7 held
back as in darter-groute-1, ran all 50 of its extra passes in 21 minutes and
stopped with an overflow of 26::

  M4              230903         48351           20.94%             1 /  0 /  3
  M5              178478         29538           16.55%             0 /  1 /  3
  M6              534672         32674            6.11%             2 /  0 / 20
  Total          2586923        248848            9.62%             3 /  1 / 26
  [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing global cell lay at the bus pin groups of the south slices,
on the slice edge at x = 122.6 to 123.7 um and 237.1 to 238.8 um, y = 68 to
80 um, most of them one track short (capacity 3, usage 4). The slices' bus
pins are M4 shapes 0.096 um apart, and the hold buffers and the clock leaves
of the bus registers now share the channel beside them. Before the nets
between the west and east halves were bridged through the north channel
(darter-cts-1), the route also had three nets over the REC and an overflow
of 561 after five passes.

With M4 to M7 given whole and only M2 and M3 holding back a tenth for pin
access, the same database routed with no overflow in 26 s. The top uses
under a fifth of any layer, and M4 to M7 carry no cell pins at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - a tenth held back on M2 to M7
     - a tenth on M2 and M3 only
   * - overflow
     - 26
     - 0
   * - run time of the first route
     - 21 min
     - 26 s
   * - wire length
     - 157,907 um
     - 133,968 um

Both routes ran on the copy of the partitions' earlier views described in
darter-cts-1. The stage then repairs design rules, setup and hold on the
routed estimate, which added 28 hold buffers, and routes again
incrementally.
