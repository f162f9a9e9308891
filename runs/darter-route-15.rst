darter-route-15: the top on the present RTL, stopped at global route
====================================================================

The top was built from its synthesis on the views of slc-route-10 and
rec-route-11, with the RTL of commit 9872b3f (the host-path mend of commit
65310df included), ``make gds-darter report-darter abstract-darter
NUM_THREADS=7`` from 06:04 on commit 3278ca0. The slice's views were taken
as built at 05:29 (``-o build/slc/stamps/eco_route``; the stage's script
had changed only in the REC's branch).

==========================  ====================  ====================
stage                       darter-route-14       darter-route-15
==========================  ====================  ====================
own cells synthesised       3,532                 3,546
cells after the tree        (not recorded)        8,214
tree setup / hold           (not recorded)        +21.2 / +4.9 ps
global route                no overflow           GRT-0116 after 50
                                                  extra iterations
==========================  ====================  ====================

Global route ended with 146 edges of overflow (M2 44, M3 8, M4 55, M5 6,
M6 33) and stopped the run (``Error: global_route.tcl, 17 GRT-0116``).
All 103 marks of build/darter/reports/6_grt.congestion.rpt lie in one
area, x from 170 to 180 um and y from 180 to 190 um: the north strip
between the REC's north edge and the die's, where the host ports and the
AXI register slice's cells stand. The nets in the most marks are the clock
nets ``clknet_1_0__leaf_clk`` (14), ``clknet_0_clk`` (10) and ``aclk``
(10), ``_0036_`` (14), ``_1742_`` (11), ``rec_awaddr[2]`` (9) and the
north bridges of the slices' ports (``bridge_*_north``, up to 10 each).
The tree picture (runs/img/darter-route-15-cts.png, flow/lib/picture.tcl on
5_cts.odb) shows the cells of that strip packed over about 30 um of its
width.

The tree stage's hold repair inserted 3,134 hold buffers (1,129 endpoints,
from -89.0 ps at ``u_axi_slice.r_handshake/D`` to +5.0 ps), and 33 more in
shift mode. In the congested area (x from 165 to 185 um, y above 178 um,
read from 5_cts.odb) stand 835 cells with 101.8 um2 of cell area, 357 of
them BUFx2, beside 120 host ports at 0.384 um pitch on the die's north edge
(x from 162 to 208 um) and the REC's 120 host pins within 18 um of its
north edge (x from 176 to 194 um). The overflow is on the horizontal layers
(M2, M4 and M6: 132 of the 146 edges).

The hold paths of the register slice's port-fed registers were read with
OpenROAD on 5_cts.odb (FF, func mode, placement parasitics). ``aclk``
reaches the top's registers through 33 delay buffers at its root (535 ps
at FF, which hold the top's registers back to the partitions' insertion
delay), and the leaves of the top's aclk tree then differ: the register
that the input budgets reference (``u_axi_slice.m_araddr[0]``) is clocked
at 536.5 ps and ``u_axi_slice.r_handshake`` at 603.2 ps, 66.7 ps later. An
input with a minimum delay of 0 against the reference therefore needs
about 80 ps of hold delay to a late leaf: ``axi_rready`` to
``r_handshake`` goes through six hold buffers (+23.2 ps after the repair,
the same path that started the repair at -89.0 ps).

Not found in this pass: why the strip overflows now. The top's own logic
grew by 14 cells, and the REC's port list gained ``axi_rtaken`` in the
mend; the REC's pin positions and the top's placement of that strip were
not compared with darter-route-14, whose database was not rebuilt on this
machine, and the tree stage's hold buffer count of darter-route-14 was
not recorded. Next: bring the leaves of the register slice's port-fed registers to the
reference register's arrival (or reference the input budgets to them),
so that the host inputs need no hold chains in the strip, compare the
strip with darter-route-14, and build the top again. The outline is fixed
by the specification, so the strip cannot grow.

Not run: detailed route, ECO, views, sign-off and flat timing of the top,
and A1 of the top.
