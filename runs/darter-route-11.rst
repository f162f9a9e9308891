darter-route-11: the top on rec-route-9
=======================================

rec-route-9 gives the REC's clock crossings 90 ps of hold uncertainty, which
covers the top's tree between its clock ports and the REC's pins (flat hold
at FF was -15.7 ps inside the REC on darter-route-10). The top was built from
its floorplan on the views of slc-route-10 and rec-route-9 with the flow of
commit a461ab2 (``make gds-darter report-darter NUM_THREADS=7``, 15:08 to
17:26).

Build
-----

==========================  ====================  ====================
stage                       darter-route-10       darter-route-11
==========================  ====================  ====================
hold buffers, tree stage    2,008                 2,521
hold buffers, global route  814                   523
detailed route              4,005 s, 0 left       5,014 s, 0 left
ECO hold (flow's view)      -3.0 / -4.5 ps        +5.0 / -8.5 ps
ECO cells                   95                    121
ECO route                   one round, full       one round (234 nets,
                            reroute               0 violations, 55 nets
                                                  in marks), full reroute
                                                  in 2,791 s, 0 left
second ECO round (7_fix)    3 cells               none needed (hold +4.0
                                                  ps in both modes)
==========================  ====================  ====================

The contract loop of the tree stage left the REC's ``clk`` registers 2.9 ps
and its ``aclk`` registers 8.6 ps ahead of the top's at SS, and the top's
own ``clk`` registers 7.8 ps after its ``aclk`` registers.

Sign-off
--------

``make signoff-darter NUM_THREADS=7`` (commit a461ab2): SIGNOFF OPEN, 28
checks pass (lock included), open only on the aspect-ratio goal, the
'tool:' row (signoff 1.6d still measures ``die_width_um`` and no
``width_um``; ``make target-outline`` reads 2.0000)::

  setup +95.2 ps, hold +4.3 ps, VDD drop 1.482%, VSS 1.088%,
  port skew 39.9 ps (clk at SS), worst slew 286.6 ps at SS,
  power 191.4 mW, routing, DRC and LVS pass

``make targets`` passes every check. The summed drop is 1.800% on VDD and
1.404% on VSS (``make target-ir``, run again alone after the first
``make targets`` had read the sign-off folder while sign-off emptied it).
Scan shift passes through the top's 10 chains over 5,807 edges.

Flat timing
-----------

``make flat-timing`` on the final top:

==========  ==============================  ==============================
session     darter-route-10                 darter-route-11
==========  ==============================  ==============================
func SS     setup +2.7, hold +18.0 ps       setup -4.0, hold +27.2 ps
func FF     hold -15.7 ps (TNS -189.7)      hold -0.3 ps (TNS -0.3)
shift SS    hold +18.0 ps                   hold +30.2 ps
shift FF    hold -8.2 ps                    hold +4.0 ps
==========  ==============================  ==============================

The REC's aclk-to-clk hold at FF is mended: its worst crossing reads
+21.7 ps (``u_registers.latch_counter[6]``), and in shift mode +41.2 ps.
Two paths fail, each by a different cause.

Setup at SS, -4.0 ps, from ``u_host.read_address[13]`` (aclk) into the
enable of the clock gate ``u_slice1.u_request_gate``. The REC alone reads
+4.6 ps on the same path, its worst. The gate's clock pin sits high in the
tree, and three hold buffers (145 ps at SS) on the launch register's output,
put there for the 90 ps hold budget of the crossings, serve every load of
that net. In flat timing the 5% derates also act on the top's 320 ps of tree
ahead of each REC pin, which the REC alone does not see, so the path loses
8.6 ps. The fix is in the REC: leave at least 10 ps of setup on its
crossings for flat timing, and put the crossings' hold buffers at the
endpoints that need them rather than on a shared launch net.

Hold at FF, -0.3 ps, from the REC output ``s2_req_slot[1]`` into the top's
``g_bus[2].u_bus.slice_req_slot[1]``. The top's hold repair times the REC's
arcs early at 0.835 of the view (``view_early_derates``), and reads +28.9 ps
on this path. The REC's view lists that output's earliest arrival as
324.3 ps at FF, measured at the 10 fF load of its constraints, where its
INVx1 takes 37.1 ps. On the top the output drives one hold buffer a few
microns away, the inverter takes 6.4 ps, and the output arrives at 283.6 ps.
The views' earliest arrivals must be measured with no output load, so that
the ratio covers the lightest load that the top can give an output. That
changes the views, and the top is then built again.

Neither fix fits in this session, since each needs the REC or the top built
again (about 2.5 hours each). flat_timing stays in signoff/pending with
these figures.

This is the top of record of the eighth pass. Its merged picture is
runs/img/darter-route-11-merged.png (flow/darter/picture.py).

Flat timing again, with the boundary nets stitched
--------------------------------------------------

The hold diagnosis above was wrong. A probe of the flat session at FF
(report_dcalc on the REC's ``_30978_``, the INVx1 behind ``s2_req_slot[1]``)
gave the inverter 0.58 fF of load and 7.1 ps, and
``report_parasitic_annotation`` listed it among 2,564 partially annotated
drivers. sta keys the parasitics of a net across a partition pin on the
top's net, whose file has only the top's wire and no node for the driver
inside the REC, so every such net was timed on pin capacitances alone. The
view was right: in the REC alone that inverter drives 6.6 fF of its own wire
plus the port load.

scripts/flat/stitch.py now writes the 2,574 top nets that reach a partition
pin again, with the partition's wire joined to the top's at the pin, and
flat timing reads that file last and fails if any driver still reaches only
part of its loads (``make flat-boundary-bad`` drops one stitched net and
sees it fail). An abstract change that measured the views' earliest
arrivals at the tables' smallest load was tried first and undone: sta kept
the constraints' load on the ports, so the early figures did not move, and
the ratio rose from 0.835 to 0.879.

::

    Pi model C2=1.30 Rpi=0.71 C1=8.88, Ceff=8.60
    total_output_net_capacitance = 8.60
    Delay = 28.55
    Found 0 partially unannotated drivers.

=========  ======================  ==========================
session    darter-route-11         darter-route-11, stitched
=========  ======================  ==========================
func SS    setup -4.0, hold +27.2  setup -4.2, hold +27.2 ps
func FF    hold -0.3 ps            hold +7.5 ps
shift SS   hold +30.2 ps           hold +30.3 ps
shift FF   hold +4.0 ps            hold +7.5 ps
=========  ======================  ==========================

The REC output's path into ``g_bus[2].u_bus.slice_req_slot[1]`` now reads
+39.4 ps at FF. The setup miss inside the REC stays (-4.2 ps), and it is
real: the top's tree reaches the REC's ``clk`` pin 10.6 ps ahead of its
``aclk`` pin at SS with the derates, while the REC's crossings carry only
the 40 ps between the chip's ports. darter-route-12 adds a buffer ahead of
the REC's ``clk`` pin for it.
