slc-route-3: first routed slice, ECO by threshold swaps, first full sign-off
==========================================================================

The slice of slc-grt-3 (commit 863e005) was routed in detail on 6 threads in
69 minutes. The router's passes ended with 11,969, 1,885, 1,348, 47, 1, 1 and
0 violations, and check_antennas found none (the kit has no antenna rules and
no diode cell). Extracted, the routed slice missed setup at SS on the P4
loop and the P5 write data::

  P4              -12.8      -23.8        2  g_pool[1].u_pool.p5_byte[39]$_DFF_P_/D
  P5               -1.2       -1.2        1  g_pool[0].u_pool.u_packet_macro.u_macro/wdata_in[63]

The worst path runs from the duplicated select register through a BUFx3 (111
ps) and the mux into the Kogge-Stone adder, whose AO21x1 prefix cells take
105 to 124 ps each at SS. A first ECO repaired timing with buffers and sizing
and routed the changed nets incrementally. The detailed router then laid new
wires for every net over the old ones (1,151,711 violations at 80% of its
first pass) and was stopped. The ECO stage now mends the last misses by
threshold swaps alone, which keep every wire: the three slowest stages of
each path under 5 ps go to the next faster flavour, then the drivers of pins
over the slew limit, then leaf clock buffers of register clock pins over 65
ps at SS where hold still meets. A database written in the session that had
extracted its parasitics then failed sign-off's routing rules (Min_Area on
M2 at 15,996 places) and lost seven wires in the GDS, so extraction runs in a
session of its own.

Sign-off on the ECO database (commit fc2c8b5)::

  PASS  slack        36 of 36 items passed
  FAIL  electrical   17 of 19 items passed
        fail slew/func/SS: 13 pins over; worst g_pool[0].u_pool.p5_packet_flips[22]$_DFF_P_/SI 0.3761 ns (at most 0.32)
  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 70.014 ps (at most 60), g_pool[1].u_pool.u_slots.rebuild_value[40]$_DFF_P_/CLK; 8 of 7128 pins over
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 0.536 % (at most 0.4), 3.75 mV at clkbuf_macro_0 (10.773, 88.02)
  FAIL  rtl          4 of 6 items passed
        fail registers: 30 of 7124 registers' next states differ from the RTL: g_pool[0].u_pool.u_slots.held_index[1][0], ...
  SIGNOFF FAIL slc (not signed off): 23 passed; failed: rtl, ir, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup WNS at SS
     - -12.8 ps (3 endpoints)
     - +8.7 ps
   * - hold WNS at FF
     - +0.6 ps
     - +1.1 ps
   * - threshold swaps
     -
     - 20 (9 setup, 9 slew, 2 clock leaves)
   * - pins over the 320 ps slew limit
     - 24
     - 13
   * - detailed route violations
     - 0
     - 0
   * - utilization, spares, taps and macros included
     - 55.5%
     - 55.5%

The 13 slew misses need buffers (scan hops and hold buffers driven by x1
cells), which a swap cannot give. The register-file clock buffers sit where
the VSS drop is highest. The RTL comparison fails on names: the synthesis
widened the slot index arrays into memories and mapped them back under other
bit names (held_index[0][0] to [0][111]), while equivalence to the
synthesised netlist and the gate-level bench pass. DRC passed on the windows
that the deck drew, and LVS traced every pin.
