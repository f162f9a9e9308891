darter-place-2: the top placed on the partitions' abstracts
============================================================

The outline follows from the partitions' own abstracts. The slice is
120.096 x 86.4 um and the REC 97.2 x 172.8 um, so the height is twice the
slice height plus the 8 um centre channel, 180.8 um, rounded up to 670 rows
(180.9 um), and a 2:1 outline is 361.8 um wide. The blocks and their two
8 um vertical channels take 353.39 um, and the rest goes to strips of 4.204 um
along the west and east edges, which carry no rows::

  outline 361.800 x 180.900 um, channels: vertical 8.000, centre 8.100, north 8.100, edges 4.204

The blocks stand R0, MY, MX and R180 in the corners and the REC R0 on the
centre line from the south edge. The bus registers fill the vertical channels
beside the bus pins, the lanes fill the centre channels, and the AXI register
slice and the synchronizers the north channel. The east lanes' pin stage
stands at the top of the west vertical channel.

.. image:: img/darter-place-2.png

Timing is placed, with ideal clocks and placement parasitics, on the
partitions' SS views.

.. list-table::
   :header-rows: 1

   * - group
     - worst setup slack at SS
     - endpoint
   * - clk
     - +212 ps
     - ``g_lane[7].u_lane.pin_valid`` from ``evt7_valid``
   * - aclk
     - +555 ps
     - ``u_axi_slice.s_arready``
   * - resets (max delay)
     - +933 ps
     - ``u_core_reset_sync.stage1``
   * - shift mode
     - +933 ps
     -

On the east lanes (2, 3, 6 and 7), the pin to pin stage path has 212 to
227 ps of slack, the pin stage to slice stage path through the north channel
599 to 620 ps, and the slice stage to the slice's event pins 720 to 754 ps.
Hold with ideal clocks is +23 ps at SS and +5.8 ps at FF, both on the west
lanes' event inputs.

.. list-table::
   :header-rows: 1

   * - cells of the top
     - count
     - area
   * - SDFHx1 flops
     - 1,624
     - 592.0 um2
   * - inverters
     - 1,620
     - 72.4 um2
   * - repair buffers
     - 373
     - 75.6 um2
   * - other logic and buffers
     - 288
     - 25.8 um2
   * - taps and end caps
     - 2,800
     - 81.7 um2

The 3,905 cells other than taps stand against the estimate of 9,000, and
their area of 765 um2 against the 1,810 um2 planned. Half the cells are the
inverters that synthesis puts behind each QN flop.

The floorplan check passes at the top. It fails at both partitions on flops
that their placement sized up to SDFHx2. The early sign-off run passes its
lock, placement, constrained and exceptions checks and fails sdc, because the
sign-off configuration gives no port entry for the clocks, resets and test
controls, for the scan ports in the functional mode, or for the functional
ports in the shift mode. Not run: the clock tree, routing, and the FF corner
beyond the hold figure above.
