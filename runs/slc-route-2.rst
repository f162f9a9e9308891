slc-route-2: stopped on a netlist that failed equivalence
=========================================================

The second detailed route of the slice, on slc-grt-2, ended its first pass
with 13,282 violations in 25 minutes (15,851 in slc-route-1), and the REC's
with 9,800 (13,507 before). While they ran, sign-off's equivalence check was
run on the databases of each stage, and failed from the clock stage on::

  FAIL  equiv        5 of 6 items passed
        fail registers: 24 of 7121 registers' next states differ from the
        synthesised netlist: g_pool[0].u_pool.p3_written,
        g_pool[0].u_pool.p5_byte[35], ...
  FAIL  structure    5 of 6 items passed
        fail drivers: 1 nets with drivers that can fight: scan_out[0]

The placed database passes. Stage by stage, the difference appeared when the
chains were restitched by clock leaf. The netlists before and after differ only
in their SI pins and scan outputs: the old last flop of chain 0 kept a net
named ``scan_out[0]`` after the port left it, and in the written netlist that
net and the port are one signal, so two flops drive it. The restitch now
renames such a net, and with that the restitched database differs from the
synthesised netlist only at the macro clock pins, which are still unhooked at
that step. The clock stage also gave the macro clock buffers and the
balancing cells nets of their own names, since an instance and a net of one
name stop Yosys from reading the netlist (``Cannot add cell
`\clkbuf_macro_0'``).

Both routes were stopped, because their netlists were wrong, and the stages
from the floorplan on must run again on the corrected scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - slc-route-1
     - slc-route-2
   * - violations after the first pass, slice
     - 15,851
     - 13,282
   * - violations after the first pass, REC
     - 13,507
     - 9,800
   * - first pass, 4 threads
     - 23 min
     - 25 min
   * - equivalence of the clock stage
     - not run
     - 24 registers differ, corrected
