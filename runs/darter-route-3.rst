darter-route-3: the top with spare cells and the partitions' second pass, stopped
==================================================================================

The top was placed and routed on the views of slc-route-4 and rec-route-4
(commit 9376c49 with the pin rule that f41d894 commits). Three things differed from
darter-route-2: 16 spare kits in the channel rows, the port pins kept clear
of the grid's via stacks, and the hold margin of 12 ps that the partitions
now take from the shared settings.

Global routing had no overflow, and setup was met at SS on every group (east
lanes +380.8 ps). Hold repair put 710 buffers in after the tree and 125
after global routing, against 639 and 69 in darter-route-2. The detailed
route then fell slowly::

  5269 2835 2659 1446 1264 1193 1136 1071

Its report placed the violations in two spots, the north channel under the
AXI write pins and the east vertical channel beside the REC's bus pins::

     count  x (um)   y (um)   layer
       139  245-250  135-140  M3
       132  240-245  135-140  M3
       104  245-250  135-140  M4
        73  175-180  185-190  M2
        59  180-185  185-190  M2

A 7 x 6 um window of the first held 336 cells in 42 um2 of rows, 134 of
them BUFx2 hold buffers on the AXI inputs. A 13 x 10 um window of the
second held 133 hold buffers, 58 BUFx10 wire buffers and the 203 output
inverters of the east bus registers. The hold buffers fill the rows, since
each AXI input and bus register needs about five BUFx2 at FF to cover the
skew of the top's registers, the 10 ps of uncertainty and the margin.

A run before this one, which kept the pins clear of the stacks by taking
the rows within 0.6 um of the north and south edges away instead, stood at
417 violations after about ten passes and was stopped too, since those rows
are where the AXI input buffers go. Its log was overwritten.

The route was stopped after eight passes. The top now keeps the 5 ps hold
margin of darter-route-2 (flow/darter/settings.tcl), and darter-route-4
follows with it.

.. list-table::
   :header-rows: 1

   * - figure
     - darter-route-2
     - darter-route-3
   * - hold margin
     - 5 ps
     - 12 ps
   * - hold buffers after the tree / after global routing
     - 639 / 69
     - 710 / 125
   * - violations after the eighth pass
     - 225
     - 1,071
