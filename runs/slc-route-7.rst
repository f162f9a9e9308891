slc-route-7: slew repair by wire length in the slice's ECO, reverted
====================================================================

From the same threshold-swap database as slc-route-6, the ECO's slew repair
on the placement estimate ran with a 20% margin and a 100 um wire limit
(commit 2b966e2), in place of a 10% margin::

  [WARNING RSZ-0065] max wire length less than 178u increases wire delays.
  [INFO RSZ-0034] Found 78 slew violations.
  [INFO RSZ-0037] Found 18 long wires.
  [INFO RSZ-0039] Resized 69 instances.
  [INFO RSZ-0038] Inserted 35 buffers in 26 nets.

238 cells new, moved or resized; the incremental global route passed and
the detailed route ended with 0 violations. Flow figures on the extracted
final database, against slc-route-6::

                   slc-route-6   slc-route-7
  setup at SS      +8.1 ps       +4.7 ps
  hold at FF func  +7.4 ps       +9.5 ps
  hold shift       +10.6 ps      +13.2 ps
  slew misses      45 pins       31 lines, worst 472.9 ps (was 415.5 ps)

The worst pin got worse. Its net, net1489, runs from place1489 (BUFx2) to
five gates within 14 by 30 um (about 45 um of half-perimeter), and is routed
296.7 um long: the miss is a detour of the router, not a net too long for
its driver, so neither the placement estimate nor a wire limit sees it. The
change was reverted, and the slice keeps the ECO of slc-route-6. Where the
detour runs (the M5 strips over the register files' pin edges, or the
macros' channels) has not been traced. Sign-off was not run on this
database.
