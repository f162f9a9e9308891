rec-route-3: first routed REC, ECO by threshold swaps, first full sign-off
========================================================================

The REC of rec-grt-3 (commit 863e005) was routed in detail on 6 threads in
76 minutes, with 9,280, 1,564, 1,037, 48, 2, 2 and 0 violations after its
passes and no antenna violation. The shared snapshot decoder, which read
-54 ps on an earlier trial route, met timing on the extracted layout
(``u_snapshot.decoded_data[73]`` at +8.2 ps), so it needs no pipeline stage.

Extracted, the REC missed hold at FF on the clk to aclk crossings (50 ps of
inter-clock uncertainty) and on one scan hop from a spare flop::

  Startpoint: u_registers.core_reset_delayed$_DFF_P_   Endpoint: u_host.axi_bresp[1]$_DFF_P_   -7.1   slack (VIOLATED)
  Startpoint: spare_grid_36_SDFHx1_0   Endpoint: u_rebuild.g_pool[3].g_row[1].index[4]$_DFF_P_   -11.2   slack (VIOLATED)

At FF the ten BUFx2 cells that balance aclk against clk at SS leave aclk 31
ps late. The ECO stage gave four of them the faster flavour, one at a time
while the total hold miss fell and setup still met, which cleared every
crossing (-7.1 to +1.5 ps). The spare-flop hop has nothing slower to swap to.

Sign-off on the ECO database (commit fc2c8b5)::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
  FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 7 pins over; worst _34086_/A1 0.3458 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
  FAIL  slack        32 of 36 items passed
        fail hold/func/FF: -0.0112 ns (at least 0), spare_grid_36_SDFHx1_0/QN to u_rebuild.g_pool[3].g_row[1].index[4]$_DFF_P_/SI
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 0.43643 % (at most 0.4), 3.06 mV at clkbuf_macro_1 (80.217, 84.78)
  FAIL  drc          rule/M5.W.3: 4 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (48.49, 182.12) in rec ...
  SIGNOFF FAIL rec (not signed off): 22 passed; failed: structure, ir, drc, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup WNS at SS
     - +1.5 ps, 2 paths under 5 ps
     - +8.2 ps
   * - hold WNS at FF
     - -11.2 ps
     - -11.2 ps (spare-flop hop), crossings +1.5 ps
   * - threshold swaps
     -
     - 10 (6 setup, 4 aclk balancing)
   * - utilization
     - 55.4%
     - 55.4%

The constant and unread AXI bits (response bit 0, address bits 1:0, write
data bits 31:26) are true of the design and are now listed under [[allow]]
with their reasons. The DRC marks are the 0.048 um M5 clock pins, twice the
minimum width. The scan outputs leave straight from their last flop. Each
stands in signoff/pending with the flow change planned for it, none of
which has run yet.
RTL comparison, gate-level bench, LVS and routing passed.
