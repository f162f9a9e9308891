darter-route-7: the top on the views of slc-route-8 and rec-route-7
===================================================================

The top was built from its floorplan (commit 3f57bb3's flow) on the
partitions' new views, with the stage commands of ``mk/top.mk`` run outside
make (``NUM_THREADS=7``), as in darter-route-6, and signed off in full with
``--record``.

Clock contract on the final database (final.func.clocks.txt), mean register
arrival at SS::

  top clk registers   728.7 ps    top aclk registers  755.3 ps
  u_slc0..3 clk       733.1 to 742.6 ps (pin + view 458.9 ps)
  u_rec clk, aclk     753.4, 756.8 ps (pin + views 470.2, 481.6 ps)

Flow figures::

  global route     setup +111.3 ps, hold +4.9 ps, no slew miss
  detailed route   0 violations (13 passes)
  ECO              hold +2.1 ps in both modes, no slew miss, no violation: kept as routed
  final            setup +120.3 ps, hold +2.1 ps (func and shift), no slew miss

Sign-off (``signoff run signoff/darter.toml --record``): every check of the
top's own passed but the static IR drop::

  FAIL  ir    drop/VDD 1.6686 % (at most 1.6), 11.7 mV at delaybuf_4_aclk (190.782, 190.35)

The drop at the slices' supply pins, 2.01% in darter-route-6, is gone with M8
at half pitch over them. The worst instances are now the 21 BUFx8 of the aclk
delay chain that the clocking contract puts ahead of the top's aclk
registers: legalization packs them into the top row at the aclk pin, where the
rail is fed only by the north channel's stack columns, 10.7 um apart. The
chain is left in signoff/pending; spreading it along the north channel has
not been tried. The level check stays open until the slice signs off.

Verdict::

  SIGNOFF FAIL darter (not signed off): 26 passed; failed: ir; open: levels, goals

Setup +120.0 ps and hold +2.1 ps at sign-off; routing, LVS, DRC, clocks,
electrical and the benches pass. The drop was listed in signoff/pending
after this run. ``goals`` is open on the 'tool:' row of the aspect ratio,
and ``levels`` on the slice.

``make gds-darter report-darter NUM_THREADS=7`` afterwards rebuilt the top
from placement through make (its stamps hash the command line, which the
hand-run stages did not match) and gave a final DEF and netlist identical to
the signed-off ones (same MD5).
