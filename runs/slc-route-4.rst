slc-route-4: second full pass of the slice, with the buffer-and-reroute ECO
===========================================================================

The slice was rebuilt from synthesis at commit 9376c49 on 7 threads, with
the fixes that slc-route-3 called for: the slot index arrays mapped to flops
before the memory passes (so the registers keep their RTL names), leaf
clusters of at most 30 um and 16 sinks, a 12 ps hold margin, and
repair_design once more after hold repair at global routing.

At global routing setup was met at SS in every stage (P3 +10.2 ps, P4
+133.1 ps) and utilization was 55.7%. Hold repair stopped at one scan hop
into the gated flip-register tree, whose last stage has 93 ps of delay::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  Startpoint: g_pool[0].u_pool.written[92]$_SDFFE_PP0P_   Endpoint: g_pool[0].u_pool.p5_packet_flips[10]$_DFF_P_   -9.7   slack (VIOLATED)

Detailed routing took 49 minutes. It ended with one short between a
register-file read data wire and the macro's M4 obstruction, which held
from the seventh pass to the last::

  11332 1762 1356 102 6 3 3 2 2 ... 1 1 1

  violation type: Short
        srcs: inst:g_pool\[0\].u_pool.u_byte_macro.u_macro net:g_pool\[0\].u_pool.u_byte_macro.macro_data\[30\]
        bbox = (9.2530, 65.9520) - (9.3400, 65.9760) on Layer M4

The threshold-swap ECO made three swaps for setup and three for slew, and
left hold at -5.2 ps at FF and seven pins over the slew limit, worst 429 ps
at ``_18742_/A``. The new ECO stage (flow/lib/eco_route.tcl) then repaired
on the extracted parasitics, which added one hold buffer and resized one
cell, took every signal wire off and routed the slice again along its
guides in 53 minutes. The same short came back, and the rest routed clean.

On the final database's own extraction::

  setup +18.5 ps at SS (P3), hold +4.2 ps at FF
  _24954_/A                             320.00  327.34   -7.34 (VIOLATED)
  u_return.ret_data[22]$_DFF_P_/D       320.00  323.79   -3.79 (VIOLATED)
  place812/A                            320.00  321.12   -1.12 (VIOLATED)

The ECO's repair_design saw only two of the seven slew misses, because it
takes no parasitics of its own from the SPEF and falls back to wire load
(EST-0027), so three remain.

.. list-table::
   :header-rows: 1

   * - figure
     - slc-route-3
     - slc-route-4
   * - setup WNS at SS
     - +8.7 ps
     - +18.5 ps
   * - hold WNS at FF
     - +1.1 ps
     - +4.2 ps
   * - pins over the slew limit
     - 13, worst 376 ps
     - 3, worst 327 ps
   * - detailed route violations
     - 0
     - 1 (short at a macro pin)
   * - utilization
     - 55.5%
     - 55.7%

Sign-off on the final database::

  FAIL  routing      5 of 6 items passed
        fail rules/Short/M4: 1 in .../routing/violations.txt: g_pool[0].u_pool.u_byte_macro.macro_data[30] and inst:g_pool[0].u_pool.u_byte_macro.u_macro at 9.296 65.964 um
  ir          drop/VSS: 0.53586 % (at most 0.4), 3.75 mV at clkbuf_macro_0 (10.773, 88.02)
  clocks      slew/func/TT: 106.73 ps (at most 60), g_pool[1].u_pool.p5_packet[44]$_DFF_P_/CLK; 16 of 7129 pins over
  electrical  slew/func/SS: 3 pins over; worst _24954_/A 0.3273 ns (at most 0.32)
  SIGNOFF FAIL slc (not signed off): 22 passed; failed: rtl, routing; open: ir, clocks, electrical

With the short listed and the two stale rows removed, the run again gave
``SIGNOFF OPEN slc (not signed off): 23 passed; open: routing, ir, clocks, electrical``.

The RTL comparison now passes (the failures under rtl are the two pending
rows of slc-route-3, which nothing fails any more), and so do the
register-file inputs that it could not decide before. The clock slew is
worse than in slc-route-3 (8 pins at 70 ps). The ECO kept one leaf
(``clkbuf_leaf_2_clk``) at the slower flavour under its new early-clock
guard, and the worst pin lies in a pool's gated tree, whose last stage read
93 ps of delay at global routing. The cause was not traced further. The IR drop is
unchanged, since the grid and the macro clock buffers' places are.
