darter-groute-1: global route of the top
========================================

The top's first global route, with the platform's reduction of 25% on every
layer from M2 to M7, ran all 50 of its extra iterations (25 minutes) and
ended with an overflow of 351::

  M3   213149   49226   23.09%   0 / 2 /  96
  M6   494186   33937    6.87%   2 / 0 / 155
  Total                          5 / 6 / 351
  [ERROR GRT-0116] Global routing finished with congestion.

The congested cells lay where the vertical channels meet the slices' bus pin
groups (x about 122.5 and 237.1 to 239.4 um, y 67 to 87 um), each cell
short by one or two tracks. A channel of 8 um is only a few global cells
wide, so the reduction takes away much of the little capacity there, while
the top uses under a third of any layer overall.

With the reduction set to 10% the route has no overflow and takes 3.5
minutes. The REC's obstruction reaches M6 and M7 runs north to south, so no
wire crosses the REC from west to east, and the east lanes run through the
north channel.

.. list-table::
   :header-rows: 1

   * - figure
     - 25% held back
     - 10% held back
   * - overflow
     - 351
     - 0
   * - run time
     - 25 min
     - 3.5 min
   * - wire length
     - 158,687 um
     - 124,172 um
   * - worst setup slack at SS, global route parasitics
     - not reached
     - +191.8 ps (``g_bus[2].u_bus.rec_ret0_valid``)
   * - east lanes, pin to pin stage
     - not reached
     - +198.2 to +265.5 ps
   * - east lanes, pin stage to slice stage
     - not reached
     - +598.4 to +646.2 ps
   * - east lanes, slice stage to slice
     - not reached
     - +713.1 to +743.3 ps
   * - worst hold slack at SS, ideal clocks
     - not reached
     - +21.3 ps

The first route ran on the partitions' abstracts of the earlier hand-off and
the second on those written after it, with the same outlines. Neither route
has been carried to detailed routing, and the hold figure has no clock tree.
