a1-5: the A1 respin of the REC on rec-route-11, routed clean and missing timing
================================================================================

The REC's A1 ECO script (flow/a1/rec.tcl of commit e215480, which decodes
the STATUS address from the address flops with spare gates, since the
synthesis of the present RTL reads ``log_overflow`` through an OR3 and an
OA211) was run on rec-route-11: ``make a1-rec A1_THREADS=4 NUM_THREADS=7``
on commit 4f190ca, then ``make signoff-rec-a1``. ``make a1-slc``
ran beside it and wrote only the slice's A1 GDS, views and reports again.

Routing
-------

The change took one SDFHx1 on an ungated ``clk`` leaf 5.8 um from the
status register, NOR2x1, NAND2x1, INVx2 and two AO22x1 spares 9 to 11 um
from ``_29548_`` (the AO21 of ``u_registers.read_data[1]``). Its nets were
routed with every other net held, in five rounds::

  round 1: a1: 9 violations on rerouted nets, 9 neighbour nets to reroute with them
  round 2: a1: 7 violations on rerouted nets, 16 neighbour nets to reroute with them
  round 3: a1: 6 violations on rerouted nets, 22 neighbour nets to reroute with them
  round 4: a1: 11 violations on rerouted nets, 633 neighbour nets to reroute with them
  round 5: a1: 148 violations on rerouted nets, 4420 neighbour nets to reroute with them
  a1 rec: kept the round with 6 violations on rerouted nets
  full route: a1: 0 violations on rerouted nets after the full route

All marks were corner spacings between rerouted and held nets. The block
was then routed again in full on the A1 connections, with no violation.

Sign-off
--------

``make signoff-rec-a1``: SIGNOFF FAIL, 28 checks pass; failed: slack, and
rtl only because the pending row rec-a1:rtl no longer had anything to
hold (the row is replaced by rec-a1:slack)::

  setup/func/SS: -79.6 ps, u_host.read_address[5] (aclk) to
    u_registers.read_data[1] (clk); 14 of 9,487 endpoints miss, -261.6 ps in all
  hold/func/FF and hold/shift/FF: -8.5 ps, u_host.read_address[3] to
    u_registers.read_data[1]; 1 endpoint

The setup path (build/a1/signoff/rec-a1/timing/func/SS/setup.rpt) runs from
the address flop through the existing read decode (``_28320_`` XNOR2,
``_28321_`` and ``_28378_`` AND4, ``_29547_`` AO22, repair buffer
``place954``) into the spare ``spare_grid_28_AO22x1_0`` (67.8 ps) and then
``_29548_`` (84.4 ps, 8.8 fF and 140 ps of slew on its output after the
full route). rec-route-11 met this endpoint with 8.8 ps. A metal-only change
cannot size ``_29548_``; a decode joined nearer the flop, or spares nearer
the AO21, is the next thing to try. Not run: A1 of the top and its sign-off.
