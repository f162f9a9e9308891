Darter-STC integration notes
============================

Darter-STC is the statistics counter and error-recovery block of the switch.
The chip carries eight instances, one per packet pipeline. Each is a hard
block ``darter`` of 381.24 x 190.62 um (fixed at RTL freeze) in ASAP7, with signal routing up to M7 and a power grid on M8
and M9, fed by flip-chip bumps. The function, ports and registers are given in
"Darter-STC interface", and the design in "Darter-STC design specification".

Views
-----

The Makefile builds all views of revision A0 from a clean checkout
(``make views-slc views-rec views-darter`` for the GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF and SDC of each level in ``build/<level>/``, and
``make targets`` for the spare-cell map in ``build/<level>/spares.csv``).
Each Liberty view is written in a session of its own from constraints
without a driving cell. Revision A1 is made from
the final A0 databases by ``make a1-slc a1-rec a1-darter``, and ``make
handoff`` collects both revisions in ``build/handoff`` ("Darter-STC
hand-off").

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``darter`` with its partitions, revisions A0 and A1
   * - LEF
     - abstract of ``darter`` (outline, pins, obstructions), and the abstracts
       of ``slc`` and ``rec``
   * - Liberty
     - ``darter``, ``slc`` and ``rec`` at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C)
   * - netlist
     - ``darter``, ``slc`` and ``rec``, A0 and A1
   * - SPEF
     - extracted parasitics of each level, A0 and A1
   * - SDC
     - one file for each mode, ``func`` and ``shift``, of each level, which
       reads without the sign-off installation
   * - A1 ECO
     - spare-cell map and ECO scripts

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``aclk``
     - 2.0 ns, rising on every other rising edge of ``clk``
     - 10 ns

Both clocks must come from one source. The block times the crossings between
them as synchronous paths and assumes at most 40 ps of skew between its
``clk`` and ``aclk`` pins, at all corners. The chip must meet that bound and
check it in chip timing, because the block cannot see it. The insertion
delays of both pins are carried in the Liberty views of ``darter`` as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, at each corner.
They have not been read from a final top database yet.

Resets
------

``rst_n`` (core, on ``clk``) and ``aresetn`` (AXI, on ``aclk``) are active
low. Each meets a two-stage synchronizer on its own clock, so a reset driven
asynchronously is accepted, and the first edge at which it is sampled is then
uncertain by one cycle. Both clocks must run while a reset is asserted,
because the block has no asynchronous reset.

The two resets can be applied in either order, together or alone. A core
reset of at least one ``clk`` cycle clears the counters and the error state,
after which the block sweeps its snapshot bank for 256 ``clk`` cycles.
Scrapes and window reads issued during the sweep wait for it, and
``sweep_done`` in ``STATUS`` shows its end. An AXI
reset alone leaves counting and recovery running. Which edges are ignored and
when each port accepts transfers again are given in "Darter-STC interface",
section "Resets". With ``test_mode`` at 1 the partition resets are held
released.

Port timing
-----------

The block is signed off with these external delays, counted from the mean
clock arrival at its port registers. Each input is assumed to be driven by a
BUFx2_ASAP7_75t_R and each output to see 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - input delay
     - output delay
   * - ``evt<L>_*``
     - ``clk``
     - ``func``
     - 450 ps
     -
   * - ``axi_*``
     - ``aclk``
     - ``func``
     - 900 ps
     - 900 ps
   * - ``err_irq``
     - ``clk``
     - ``func``
     -
     - 500 ps
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``, ``aclk``
     - ``shift``
     - 3 ns
     - 3 ns

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``evt0_*`` to ``evt7_*``, in lane order from north to south, centred
       on the mid-height of the edge
   * - north
     - ``axi_*``, ``err_irq``, ``clk``, ``aclk``, ``rst_n``, ``aresetn``,
       above the middle of the block
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
   * - east
     - none

The exact pin positions and layers are those of the LEF abstract.

Layers
------

The block routes signals on M1 to M7, and M8 and M9 carry its power grid. The
LEF obstructs every layer that the block occupies over the whole outline, so
the chip cannot route across the block. Chip wiring reaches the block only
at its pins.

Power
-----

The block is fed at flip-chip bumps on a 50 um pitch per rail. The chip bump
plan must also place one VDD and one VSS bump over each of the two REC bank
pairs, which lie in the south half of the block about 30 um either side of
its vertical center line (first cut). The block IR analysis takes each bump
as the strap points under its 16 um pad.

The static IR drop limit is 2% per rail, counted from ideal bumps, so the drop
in the package and bumps comes on top of it. Inside the block it is shared as
1.6% for the top grid and 0.4% for each partition. The block power has not
been measured yet. At the estimated 1.5 to 2 W/mm2 one block draws about 80
to 110 mW, of which about 48 mW is the estimate for its 20 SRAM macros, and
the eight blocks draw about 0.65 to 0.9 W.

Revision A1
-----------

A1 is a metal-only respin for the next stepping. Only metal and via layers
from M1 up change, and all layers below M1 are identical to A0. The outline,
the pins and the LEF abstract do not change, so the chip floorplan and routing
stay as they are. The A1 netlist, SPEF, Liberty and GDS replace those of A0,
and the chip timing must be run again with them. The base-layer comparison of
the A0 and A1 GDS (``make a1-base-layers``, every layer below M1) found no
difference at ``slc``, ``rec`` and the merged top, on A1 made from the A0
databases of slc-route-4, rec-route-4 and darter-route-4.

A1 changes two behaviours, both described in "Darter-STC interface": the
clear-on-read rule (section "Clear-on-read rule") and the ``noslot_seen`` bit
of ``STATUS`` (section "Registers"). Both revisions ship. The block has no
revision register (``ID`` reads the same in both), so the chip must tell
software the stepping by other means before software relies on either
behaviour.
