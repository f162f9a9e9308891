darter-route-4: the first routed top, to GDS
============================================

The top of darter-route-3 was run again with its own hold margin back at
5 ps. It took the slice views of slc-route-4 from before its buffer-and-reroute ECO and
the REC's views before the clock guard of rec-route-4. The two REC builds
differ in the flavour of one level-3 clock buffer, and the REC's view
gives the same insertion delays (clk 361.1 ps, aclk 426.3 ps at SS) in
both.

Placement added 16 spare kits in the channel rows. The tree builder and the
balancing loop left the REC's clk and aclk pins 6.5 ps apart at SS with ten
BUFx2 cells on the aclk root. Hold repair put 559 buffers in after the tree
and 14 after global routing (710 and 125 in darter-route-3). Global routing
had no overflow.

Detailed routing took 65 minutes on 8 threads. The two shorts that stood
for ten passes against grid via stacks at the middle of the north channel
went in the 32nd pass, the first of the router's stubborn-tile passes::

  4784 2209 2174 673 333 319 317 295 236 233 224 139 41 40 24 24 9 9 6 3 3 2 2 2 2 2 2 2 2 2 2 0

Fill, GDS (194 cells, the partitions' own layouts placed in it) and the
reports on the top's extraction followed. Setup is met at SS in every
group, the east lanes at +341.9 ps (DR-3). Hold misses at FF on four
crossings from the synchronized core reset into the AXI register slice::

  Startpoint: core_reset_stage3_n$_DFF_P_   Endpoint: u_axi_slice.s_arready$_DFF_P_   -11.2   slack (VIOLATED)
  Startpoint: core_reset_stage3_n$_DFF_P_   Endpoint: u_axi_slice.s_wready$_DFF_P_     -3.0   slack (VIOLATED)

The AXI register slice is clocked 121 ps after the top's clk registers at
SS (706.7 against 585.6 ps), because the ten balancing cells on the aclk
root delay it as well as the REC's aclk pin, and the crossing carries 50 ps
of inter-clock hold uncertainty. The top has no ECO stage of its own yet.
One net, the west bridge buffer's input, is over the slew limit (396 ps
against 320).

The views give the REC's aclk 65 ps more insertion delay than its clk at
SS, so the pins that the top aligns carry their registers 60 ps apart
(652.3 and 712.7 ps at SS, 353.3 and 359.0 ps at FF). Only flat timing
judges the crossings inside the REC under that offset.

.. list-table::
   :header-rows: 1

   * - figure
     - darter-route-2
     - darter-route-4
   * - detailed route violations
     - 4, stopped after 44 passes
     - 0 after 32 passes
   * - setup WNS at SS
     - +67.8 ps at global route
     - +130.5 ps on extraction
   * - hold WNS at FF
     - +2.0 ps at global route
     - -11.2 ps on extraction
   * - spare kits
     - none
     - 16
   * - GDS
     - none
     - 125.9 MB, 194 cells

Sign-off at the top, on this layout and the partitions' final views::

  FAIL  slack        24 of 30 items passed
        fail hold/func/FF: -0.011246 ns (at least 0), core_reset_stage3_n$_DFF_P_/QN to u_axi_slice.s_arready$_DFF_P_/D; 4 of 4621 endpoints miss
        fail hold/shift/SS: -0.049926 ns (at least 0), scan_in[6] to core_scan_head[6]$_DFF_P_/SI; 12 of 4641 endpoints miss
  FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 1 pins over; worst bridge_0_west/A 0.3961 ns (at most 0.32)
        fail port_buffers: 14 ports meet logic with no buffer or pad between: aresetn, evt0_valid, evt1_valid, evt4_valid, evt5_valid and 9 more
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 75.06 ps (at most 60), core_reset_stage2_n$_DFF_P_/CLK; 1 of 1640 pins over
  FAIL  drc          3 of 5 items passed
        fail rule/M6.W.2: 588 of 'Max. vertical width of M6 : 640nm' at (250.12, 125.56) in darter ...
        fail rule/M7.W.2: 108 of 'Max. horizontal width of M7 : 640nm' at (145.60, 77.19) in darter ...
  FAIL  crossings    2 of 4 items passed
  FAIL  levels       0 of 2 items passed
  SIGNOFF FAIL darter (not signed off): 23 passed; failed: crossings, drc, slack, clocks, electrical, levels

The static IR drop passes at the top's share (VDD 1.340%, VSS 1.421%
against 1.6%), and with the slice's drop the sums are 1.628% and 1.957%
against 2% (make targets). LVS, routing, equivalence, RTL comparison, the
gate-level bench and the mutants passed. The width marks are the 1.6 um
pads that the grid's via stacks leave on M6 and M7 under the M9 straps.
The unlisted crossings were the two response bits that the REC ties low and
the scan inputs in func mode. They are now listed as static with their
reasons, and an old entry for the resets in shift mode, which matched
nothing since sign-off does not search shift mode, is gone. A crossings run
alone then passed (5 of 5 items), and the full run, once the slice and
the REC were open rather than failing, gave::

  SIGNOFF OPEN darter (not signed off): 24 passed; open: drc, slack, clocks, electrical, levels

Flat timing (make verify) fails::

  func SS setup worst_slack_ps -79.3   u_rec/u_host.read_address[13] (aclk) to u_rec/u_slice3.u_request_gate.u_icg (clk)
  func FF hold worst_slack_ps -59.2    u_slc1/u_return.ret_data[102] to g_bus[1].u_bus.rec_ret_data[102]
  shift FF hold worst_slack_ps -43.1

Scan shift passes through all ten top chains, and the four-state run passes
on the final netlists.
