slc-place-1: slice placed at full size
=======================================

The slice was taken from RTL to detailed placement with ``make place-slc``
at ``DELTA_SLOTS`` 16, the RTL default, on 4 threads. Timing is at SS with
the 5% derates, 30 ps of setup uncertainty, ideal clocks and placement
parasitics. The register files have a typical view only and carry a 10%
derate.

.. image:: img/slc-place-1.png

Outline
-------

The outline is sized from the synthesized area by the rule of the
specification, section "Floorplan": scan flops swapped in, 15% for repair and
the clock tree, 2% for spare cells, and 56% utilization counting cells, taps
and macros.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (yosys, with the four macros)
     - 23,201
   * - synthesized cell area, plain flops
     - 3,316 um2
   * - after the scan swap (6,797 flops to SDFHx1)
     - 3,811 um2
   * - with 15% growth and 2% spares, plus 1,124 um2 of macros
     - 5,594 um2
   * - core at 56%
     - 9,990 um2
   * - die (core inset by 1.08 um)
     - 120.096 x 86.4 um, core 9,935 um2

The die width is a multiple of 0.432 um and the height of 2.16 um, so that
rows, sites and the M2 to M5 tracks repeat across the edges of the mirrored
copies at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack
     - endpoint
   * - inputs
     - +367.3 ps
     - ``u_request.request_valid``
   * - P1
     - +192.6 ps
     - ``g_pool[0].u_pool.u_byte_macro.u_macro/raddr_in[6]``
   * - P2
     - +257.6 ps
     - ``g_pool[1].u_pool.p3_written``
   * - P3
     - +102.7 ps
     - ``g_pool[1].u_pool.p4_base_packet[8]``
   * - P4 (forwarding select and adder)
     - +196.6 ps
     - ``g_pool[1].u_pool.p5_byte[56]``
   * - P5
     - +182.8 ps
     - ``g_pool[1].u_pool.u_packet_macro.u_macro/wdata_in[63]``
   * - return
     - +304.8 ps
     - ``u_return.ret_data[90]``

No endpoint fails, so WNS and TNS are zero. The worst hold slack with ideal
clocks is -7.5 ps, which the clock tree step will repair.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (spares and tie cells included)
     - 23,708
   * - cell area
     - 4,281.8 um2
   * - utilization (cells, taps and macros over the core)
     - 55.0%
   * - LVT share, SLVT share
     - 15.6%, 0%
   * - spare cells
     - 74 kits of 1.14 um2, 19 beside each pool's P4 stage
   * - scan chains
     - 3,436 and 3,435 flops, both on ``clk``

The P4 loop ends at 760 to 800 ps of arrival: the duplicated select register
drives 10 loads and one buffer of 14, and the Kogge-Stone adder takes about
390 ps of it.

Stage times on 4 threads: synthesis 35 s, floorplan 6 s, grid 16 s, global
placement 73 s, repair and detailed placement 28 s, each timing view 8 to
10 s.

What was not checked
--------------------

Hold is not judged before the clock tree. A trial global route of this
database (not a flow stage) left an overflow of 42 on M3 and M5 after
3.3 minutes, and with its parasitics the worst setup slack reads -101 ps, so
the placement estimate is optimistic here and routing will need attention.
