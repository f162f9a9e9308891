darter-route-1: pin access on the partitions' clock pins, and the grid's via stacks
===================================================================================

The first detailed route of the top stopped in pin access, before any
routing::

  [INFO DRT-0165] Start pin access.
  [ERROR DRT-0073] No access point for u_rec/aclk (rec).

The same error came from the floorplan database, before the grid and any
cell, and from ``u_rec/clk`` once ``aclk`` was taken off its net. Both are
M5 shapes 0.048 um wide and 0.4 um deep on the REC's north edge, and the
slice's ``clk`` is drawn the same way. Every other partition pin is 0.024 um
wide and has an access point. The abstract covers M1 to M6 of the REC, pins
included, with one obstruction each, and the router places no 0.024 um wire
on a wider pin inside it. The floorplan stage now reads a copy of each
abstract in which pins wider than 0.024 um on a vertical layer are narrowed
to 0.024 um about their centre line. The narrowed pin lies inside the drawn
one, so the partition's GDS still covers the wire that reaches it. With that
copy, pin access completed on all 2,723 pins.

The route on the partitions' routed views then ended its first three passes
with 11,428, 6,501 and 6,091 violations, 25 minutes in all. After the second
pass, 3,327 were M3 shorts, most of them against VDD and VSS in the vertical
channels and the north channel::

  ('Short', 'M3') 3327   ('Lef58EolKeepOut', 'M4') 406   ('Metal Spacing', 'M3') 387
  srcs: VDD 2179, VSS 1637, bus register nets 1708

The top grid joins every channel rail to M9 through a via stack at each
strap. Each stack was as wide as the 1.6 um strap, so under every strap pair
the M3 to M8 tracks were cut at every row, and about 40% of the 8 um vertical
channel was closed to vertical wiring, where the bus nets run between the
slice and REC pin groups. The stacks now take two cuts across the strap
(``add_pdn_connect -max_columns 2``), and their pads shrank from 1.52 to
0.15 um on M3.

.. list-table::
   :header-rows: 1

   * - figure
     - stacks as wide as the strap
     - stacks of two cuts
   * - violations after the first pass
     - 11,428
     - 4,811
   * - violations after the third pass
     - 6,091
     - see darter-route-2
   * - global route overflow
     - 0
     - 0
   * - hold buffers at global route
     - 0, worst hold -5.0 ps at FF
     - 69, worst hold +2.0 ps at FF

The rails now carry their row's current through fewer cuts to M9. The static
IR drop of the changed grid has not been run.
