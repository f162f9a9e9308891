slc-route-6: the slice's buffer-and-reroute ECO, finished, and its sign-off
=========================================================================

The third pass of slc-route-5 went on from its threshold-swap ECO
(5_eco.odb: setup +8.3 ps, hold +2.8 ps at FF in func and +13.3 ps in
shift, 48 pins over the slew limit, no routing violation). The ECO repaired
hold in both modes with a 9 ps margin (2 buffers) and slew on the placement
estimate with a 10% margin (59 buffers on 28 nets): 266 cells new, moved or
resized.

Attempt 1: fresh global route in the ECO's session
--------------------------------------------------

With every signal wire off, the fresh global route stopped::

  [ERROR GRT-0183] Net _15234_: heap underflow during 3D maze routing.

A second global route in the same session, with more of M2 and M3 held
back, ended in congestion (GRT-0116), and a third aborted inside
mazeRouteMSMDOrder3D. The router's state does not survive the first error.

Attempt 2: fresh global route, one process an attempt
-----------------------------------------------------

(A revision of the ECO script between commits c1cdaa2 and b58d2e9 that was
not committed alone.)

The repaired block was written as 5_fix_placed.odb and routed in a process
of its own. The first attempt routed globally and in detail with no
violation, and the flow's final report then read::

  setup -50.8 ps at SS (TNS -5,012 ps)  hold -9.8 ps at FF (func), +3.2 ps (shift)
  175 pins over the 320 ps slew limit, worst 741 ps at _29136_/A

The placement was unchanged (the sinks of the nets looked at stood where
they stood in 5_eco.odb), and the total wire length rose only 1.8% (248,880
to 253,388 um), but some nets were laid twice as long: _11534_ 155 to
334 um, _11459_ 157 to 327 um, and the clock-to-output net of
read_word[15] went from 11.2 to 21.7 fF. The fresh route has none of the
global route stage's guides, which its timing repair had been done on.

Attempt 3: guides kept (commit b58d2e9)
---------------------------------------

The ECO now starts the incremental global route before its repairs and ends
it before any wire comes off, so only the nets whose pins changed get new
guides; every signal wire is then taken off and the detailed router lays
the block again along the guides. The incremental route passed; the
detailed route went 12,223, 1,851, 1,561, 80, 24, 21, 21 and ended with 0
violations (about 90 minutes with the repairs). Total wire length
249,009 um.

Flow figures on the extracted final database::

  setup +8.1 ps at SS   hold +7.4 ps at FF (func), +10.6 ps (shift)
  45 pins over the slew limit at SS, worst 415.5 ps

Sign-off (``signoff run signoff/slc.toml --record`` on commit b58d2e9)::

  SIGNOFF FAIL slc (not signed off): 24 passed; failed: routing, ir, clocks; open: electrical
  setup_slack_ns=0.008121 hold_slack_ns=0.007364 cell_area_um2=5023.9 power_mw=38.175

routing, ir and clocks failed only on their pending rows, which matched
nothing any more: the M4 short at the register file, the VSS drop at the
register-file clock buffer and the clock pins over 60 ps are gone. Those
rows were removed (commit 2b966e2). What stays is electrical::

  slew/func/SS: 45 pins over; worst _26026_/A 0.4155 ns (at most 0.32)
  slew/func/TT: 26 pins over    slew/func/FF: 24 pins over

The distinct nets behind the worst pins are routed 108 to 296 um long from
x1 to x5 drivers (net1489: BUFx2, 296 um, 5 sinks; _06114_: SDFHx2 QN,
175 um; net873: BUFx5, 176 um, 32 sinks). The placement estimate with a 10%
margin did not see them. The ECO now buffers the slice's nets beyond 100 um
with a 20% margin (commit 2b966e2); its run is recorded in slc-route-7.

The register files' clocks are still late against their lead target, as in
slc-route-5; sign-off's checks pass with them. Not run on this database:
flat timing with the top (the top of darter-route-5 is built on these
views).
