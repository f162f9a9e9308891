slc-cts-1: scan chains restitched by clock leaf after the tree
=============================================================

The first clock tree of the slice was built with the macro clock pins taken
off before ``clock_tree_synthesis`` and hung on the nearest register leaf
after it, then repaired for setup and hold at the slow and fast corners. Hold
repair stopped on the buffer limit::

  [INFO RSZ-0046] Found 5599 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 5552 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

At the fast corner with no margin, 814 of the failing endpoints were scan
inputs, 246 were macro inputs and 238 were register data pins. The clock
arrivals spread over 208 to 234 ps at FF (420 to 496 ps at SS), and the chains,
stitched by location at global placement, pass from one leaf to another at
almost every flop, so a flop that is clocked early often shifts straight into
one clocked late. The macros sat on the latest leaves (248 ps at FF), behind
data launched at about 215 ps that must hold for 50 ps.

Three changes followed. The clock stage restitches each chain after the tree,
so that it visits the flops of one leaf net in a run (about 500 runs per
chain in the slice), and only the steps between runs can fail hold. Each macro
gets a BUFx4 clock buffer of its own beside its pins, fed from the tree net
that brings it nearest to 15 ps ahead of the register mean at SS, because a
macro on a register leaf loaded that leaf and made its registers late. The
hold margin went from 20 ps to 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - macros on own buffers, margin 10 ps
     - chains by leaf, margin 5 ps
   * - hold endpoints failing before repair
     - 5,599
     - 4,462
     - 750
   * - hold buffers
     - 5,552, stopped
     - 7,725
     - 2,120
   * - of them on scan inputs
     -
     - 3,885
     - 228
   * - utilization after repair
     -
     - 64.7%
     - 60.6%
   * - macro clock at SS
     - 491 ps
     - 531 ps
     - 439 to 454 ps

The macros still arrive about 50 ps after their target of about 390 ps,
because the nets higher in the tree are far from the macro pins and the longer
wire takes back what the earlier tap gives. About 1,100 of the 2,120 hold
buffers are strings on the 235 macro inputs.

Setup is met after the tree with placement parasitics (worst +53.4 ps, on P3
into ``p4_base_byte``), and hold stands at +3.9 ps. The stage took 196 s on 4
threads.
