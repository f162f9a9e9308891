rec-route-10: the REC on the mended host path, stopped in its buffer ECO
=======================================================================

The REC was built from an empty build folder on a new machine with the RTL
of commit 65310df (the host path mend: log records kept until their answer
is taken, the new input ``axi_rtaken``), ``make views-rec NUM_THREADS=7``
from 21:23. The REC flow is that of rec-route-9 apart from
``axi_rtaken`` in the REC's port lists.

=========================  ====================  =====================
stage                      rec-route-9           rec-route-10
=========================  ====================  =====================
cells after global route   (not recorded)        33,313
global route setup / hold  (not recorded)        -12.3 / -143.4 ps
detailed route             4,120 s, 0 left       3,397 s, 0 left
threshold swaps (5_eco)    (not recorded)        138, setup +6.6 ps
hold before the buffer     -0.9 ps (rec-route-8) -118.0 ps in func and
ECO                                              in shift
buffer ECO cells           953 (rec-route-8)     1,225
full route of the ECO      0 left                2 left from the 16th
                                                 pass on
=========================  ====================  =====================

The worst setup path at global route is the existing crossing from
``u_registers.core_reset_delayed`` into ``u_host.axi_rdata`` through six
hold buffers. The REC's crossings carry 90 ps of hold uncertainty, and the
hold repair at the tree and at global route left -143.4 ps
(``RSZ-0064 Unable to repair all hold checks within margin``). On the
threshold-swap ECO's database with its parasitics (sta at FF, func mode,
run after the stop), the miss is a single endpoint on a crossing that the
mend added, and the next is a macro pin::

  u_log.commit_seen$_DFF_P_/D  required 618.38  arrival 510.04  -108.34 (VIOLATED)
  u_snapshot.g_bank[3].u_bank.u_ram.u_macro/wd_in[74]            -0.59 (VIOLATED)

  u_host.log_commit (aclk) -> _22342_ (INVx1) -> hold11637 (BUFx2) -> u_log.commit_seen/D (clk)
  90.0 inter-clock uncertainty

The buffer ECO then routed the block again in full. The router reached 2
violations at its 16th pass and kept them through the 43rd, at up to eight
minutes a pass, when the run was stopped (00:17, 80 minutes into the
route)::

  16th stubborn tiles iteration. -> Number of violations = 2.
  ...
  42nd guides tiles iteration. -> Number of violations = 2.

Commit f35f87b stops a full ECO route after 17 passes and routes the nets
of the violations it leaves again with every other net held. The stage was
run again with it: the same 2 violations at the 17th pass, on nets
``_01410_`` (the scan path from ``u_slice0.req_data[83]`` to
``req_data[90]``) and ``net1125`` (the buffer ``place1125`` to 19 AND2
gates of slice 0's request data). The held route of the two nets gave 9
violations (metal spacing, end-of-line and a short against the VSS and VDD
stripes on M3), and its second round stalled in stubborn passes. The run
was stopped at 01:59, so the REC of this RTL has no final database, views
or sign-off. The slice's full ECO route ends after 6 passes, so f35f87b left
the slice unchanged (final DEF, netlist, LEF and Liberty with the SHA-1 of
slc-route-10, and SIGNOFF PASS again).

Cause, from the placement of the held route's input: both nets lie at the
REC's west edge between x = 1.1 and 4.5 um and y = 113.7 and 118.1 um,
beside slice 0's request port registers, where 131 cells stand, 77 of them
hold buffers. The hold repair of the crossings packs the port registers'
corner, and the router cannot leave the edge's power stripes clear there.

Next: find why the hold repair leaves the ``log_commit`` to
``commit_seen`` crossing at -108 ps (one buffer on it), the miss that
the buffer ECO started from (-118.0 ps in its own reading), and keep hold buffers from the west
corner (a placement density limit or padding for the buffers of the port
registers); then build the REC again. Not run on this pass: the REC's views and sign-off, the top on
them, flat timing of the new layout and the A1 respin of the new A0.
