rec-route-4: second full pass of the REC
========================================

The REC was rebuilt from synthesis at commit 9376c49 on 7 threads, with the
fixes that rec-route-3 called for: clock pins drawn 0.024 um wide on M5, a
BUFx2 beside each scan output pin, leaf clusters of at most 30 um and 16
sinks, a 12 ps hold margin, and repair_design once more after hold repair
at global routing.

At global routing every group met setup at SS (worst +8.2 ps in the bank
group) and hold was +13.1 ps at FF, so the scan hop of rec-route-3 (-11.2
ps) is mended by the margin. Detailed routing took 44 minutes, with 9,361,
1,515, 1,087, 26 and 0 violations after its passes.

The threshold-swap ECO made six swaps for setup. Its clock step gave the
level-3 buffer ``clkbuf_3_4_0_clk_regs`` the faster flavour, since one of
its sinks, ``u_slice2.message_data[90]``, hangs 33 um from it and read over
65 ps of clock slew at SS. Sign-off then failed the port skew of that
register::

  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/clk: 0.053403 ns (at most 0.05), u_slice2.message_data[90]$_DFF_P_/CLK at 0.3237, mean 0.3771; 1 of 1128 port registers over

The ECO now undoes a clock swap that brings any sink within 10 ps of that
limit. With the slower flavour kept, the same pin is 1.2 ps over the clock
slew limit at TT, and every other check passes::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 61.166 ps (at most 60), u_slice2.message_data[90]$_DFF_P_/CLK; 1 of 4392 pins over
  SIGNOFF FAIL rec (not signed off): 26 passed; failed: clocks

With that pin listed in signoff/pending, the run again gave
``SIGNOFF OPEN rec (not signed off): 26 passed; open: clocks``.

The pin needs a leaf of its own, which is a change of the clock stage and
another detailed route. It stands in signoff/pending. The buffer-and-reroute
ECO stage (flow/lib/eco_route.tcl) found nothing to mend here (hold +0.7 ps
at FF, no slew over the limit, no routing violation) and kept the database.

.. list-table::
   :header-rows: 1

   * - figure
     - rec-route-3
     - rec-route-4
   * - setup WNS at SS (sign-off)
     - +8.2 ps
     - +10.5 ps
   * - hold WNS at FF (sign-off)
     - -11.2 ps
     - +0.7 ps
   * - utilization
     - 55.4%
     - 55.7%
   * - detailed route violations
     - 0
     - 0
   * - static IR drop, VDD / VSS
     - 0.381% / 0.436%
     - 0.282% / 0.280%
   * - sign-off checks failed
     - structure, ir, drc, slack, electrical
     - clocks (one pin, 1.2 ps)

The mutants, gate-level and RTL checks ran in the same sign-off run and
passed. The SRAM timing and power rest on the typical-only fakeram view, so
the bank figures are estimates.
