a1-6: the A1 respin of the REC on rec-route-11, routed clean and signed off
==========================================================================

The REC's A1 ECO script of commit 59a458f (flow/a1/rec.tcl) was run on
rec-route-11: ``make a1-rec A1_THREADS=4 NUM_THREADS=7``, then
``make signoff-rec-a1``. a1-5 had joined STATUS bit 1 at the single term of
the read data bit 1 gate (``_29548_``, an AO21) through a spare AO22 that
also took the register read qualifier, and missed setup by 79.6 ps and hold
by 8.5 ps there.

.. image:: img/a1-6-rec-a1-final.png

The A1 database of the REC (flow/lib/picture.tcl): macros dark, flops blue,
spare cells red.

What changed, and why
---------------------

The A0 database was timed at each input of ``_29548_`` with sign-off's
libraries, parasitics and constraints (func, SS; an openroad session on
build/signoff/rec, run by hand, not kept)::

  A1 (register read qualifier, net1375)   +157.3 ps, from u_host.read_address[11]
  A2 (register value of bit 1, _10810_)   +104.0 ps, from u_log.read_head[1]
  B  (single term, net954)                 +61.7 ps, from u_host.read_address[14]

So the single term, not the register terms, arrives last from the AXI
address on this database, and a1-5 put two spare gates on it. The STATUS
term now joins the register value input (A2), where the qualifier of the
same gate holds for STATUS: a spare AO22 gives ``value | status & seen``.

The hold miss of a1-5 came from the decode taking ``read_address[3]``
straight at the flop: the address flops launch on aclk and ``read_data``
captures on clk at the same edge, with 90 ps of inter-clock hold
uncertainty. The A0 hold repair had put buffers behind those flops. The
decode now takes the address behind them: bits 2 and 5 at the A0 NAND2
``_28324_`` (a2 | a5, its inputs behind the hold buffers), bit 3 behind
``place1796`` and bit 4 behind ``hold10496``; bits 3 and 4 (a3 & ~a4) pass
two spare inverters more. Minimum arrivals at FF read in the same session
(``_28324_`` 576.6 ps, ``place1796`` 556.7 ps, ``hold10496`` 544.9 ps,
against 517.1 ps at the flop of bit 3) set that choice. The script checks
that each tap carries its flop's QN through buffers alone.

Routing
-------

Ten spares were taken: the SDFHx1 on an ungated ``clk`` leaf 5.8 um from the
status register and its three NOR2 as before, and INVx2, NOR2, INVx2,
INVx2, NOR2 and AO22 9.1 to 13.7 um from ``_29548_``. 21 nets were routed
with every other net held, in five rounds::

  round 1: a1: 12 violations on rerouted nets, 12 neighbour nets to reroute with them
  round 2: a1: 10 violations on rerouted nets, 22 neighbour nets to reroute with them
  round 3: a1: 6 violations on rerouted nets, 28 neighbour nets to reroute with them
  round 4: a1: 2 violations on rerouted nets, 158 neighbour nets to reroute with them
  round 5: a1: 39 violations on rerouted nets, 1676 neighbour nets to reroute with them
  a1 rec: kept the round with 2 violations on rerouted nets
  full route: a1: 0 violations on rerouted nets after the full route

The full route on the A1 connections went 10,961, 1,963, 1,588, 64, 4, 4
and 0 violations over seven iterations. The whole step took 7,725 s on
four threads.

Timing
------

flow/a1/timing.tcl, run by hand on the database after the first round and
on the final one:

==================================  ===============  ===============
paths                               after round 1    after full route
==================================  ===============  ===============
block, setup at SS                  +10.3 ps         +11.4 ps
block, hold at FF                   +0.9 ps          +0.3 ps
to u_registers.read_data[1]         +27.1 / +20.6    +31.1 / +20.8
to u_registers.read_data[0]         +35.4 / +29.5    +43.0 / +31.5
to u_registers.log_overflow         +498.6 / +51.7   +494.4 / +50.5
to the sticky flop                  +595.1 / +70.9   +606.2 / +70.2
==================================  ===============  ===============

(setup at SS / hold at FF, in ps.)

Sign-off
--------

``make signoff-rec-a1`` first failed only on the pending row rec-a1:slack,
under which nothing failed any more; with the row removed, SIGNOFF PASS
with 30 checks: setup +11.2 ps at SS (``s0_ret1_flags[0]`` to
``u_slice0.message_flags[4]``, an A0 path), hold +0.3 ps at FF in both modes
(``u_registers.write_error`` to ``u_host.axi_bresp[1]``, an A0 path). The
equivalence check proves the A1 netlist against the patched RTL. The GDS
was then written again without the write time in its headers (commit
c88f98c) and the run repeated on it; see the run table for its figures.

The rest of A1 and the hand-off
-------------------------------

On the rewritten GDS of every level (commit c88f98c, the pending rows
rec-a1:slack and darter-a1:levels removed), the six sign-off runs were made
one after another, each ``make signoff-<level>`` with ``NUM_THREADS=7
A1_THREADS=4``::

  SIGNOFF PASS slc: 28 passed
  SIGNOFF PASS rec: 28 passed
  SIGNOFF PASS darter: 29 passed
  SIGNOFF PASS slc-a1: 29 passed
  SIGNOFF PASS rec-a1: 30 passed
  SIGNOFF PASS darter-a1: 30 passed

Every figure of the A0 runs equals that of their earlier runs. rec-a1: setup
+11.2 ps, hold +0.3 ps; darter-a1 (darter-route-19 with the A1 partitions'
layouts and views): setup +54.7 ps, hold +5.5 ps, its levels check and its
seven goals pass.

``make a1-checks``: 0 shapes differ below M1 between the A0 and A1 GDS of
slc (16 layers), rec (17) and darter (17); the REC's change uses 10 spare
cells (1 AO22x1, 3 INVx2, 5 NOR2x1, 1 SDFHx1) and rewires one other cell
(``_29548_/A2``), the slice's 2 spare cells and 2 rewired cells.

``make handoff`` wrote 84 files into build/handoff (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF at each corner and the two SDCs of slc, rec and
darter in each revision, the spare-cell maps and the ECO scripts), and the
``make handoff-sdc`` that it calls read each of the 12 SDCs alone without an
error or warning. ``make handoff-sdc-bad`` failed as it must on the slice's
SDC with the sign-off helper sourced again. The first ``make handoff`` had
stopped in ``a1-spare-map``, whose log folder no rule made on a fresh build
folder; the rule now makes it.

The A1 rules that wrote the partitions' mapped netlists, views, final
reports, timing summaries and spare maps had followed the dates of their
inputs, so a fresh checkout made them again. They now follow content
stamps. Made once more under the stamps, the Liberty views, LEF, mapped
netlists and metrics came out byte for byte as before; the SS SPEF and the
written SDCs differ only in their date lines. After ``touch`` on every
tracked file, ``make a1-slc a1-rec a1-darter a1-views a1-spare-map
gds-darter views-slc views-rec views-darter report-darter`` made nothing.
``make handoff`` was run again on these files (84 files, the 12 SDCs read
alone).
