darter-route-13: the REC's clk pin inside its crossing window
==============================================================

The BUFx8 that darter-route-12 put ahead of the REC's ``clk`` pin left the
pin 17.4 ps after ``aclk`` at SS but 41.7 ps after it at FF, with the
top's derates, against the 40 ps that the REC's crossing hold allows. The
tree step now tries each buffer that repair may use there and keeps the
one with the larger of the two smaller margins (flow/darter/clock.tcl,
commit 95d4199). The same commit repaired the shift hold of the scan
inputs' first flops before routing with 20 ps more hold uncertainty,
since on darter-route-12 the global route's estimate had read the shift
hold from ``scan_in[5]`` to ``core_scan_head[5]`` 17.7 ps better than the
routed top (the port buffer and its wire 24.4 ps slower), and the 6.2 ps
miss at SS after routing started the ECO that rerouted the whole top. The top was built again from its
floorplan (``make gds-darter report-darter NUM_THREADS=7``, 01:37 to
03:36) and stopped in its ECO stage.

The tree step's choice::

    clock: u_rec/clk pin 10.6 ps ahead of u_rec/aclk at SS and 25.4 ps after it at FF, derates included
    clock: BUFx8_ASAP7_75t_R ahead of u_rec/clk, -17.4 ps ahead at SS, 41.7 ps after at FF
    clock: BUFx6f_ASAP7_75t_L ahead of u_rec/clk, -5.3 ps ahead at SS, 35.2 ps after at FF
    clock: u_rec/clk takes BUFx6f_ASAP7_75t_L, -5.3 ps ahead at SS, 35.2 ps after at FF, 4.8 ps of margin

==========================  ====================  ====================
stage                       darter-route-12       darter-route-13
==========================  ====================  ====================
REC clk pin buffer          BUFx8 (RVT)           BUFx6f (LVT)
REC clk pin at SS / FF      17.4 / 41.7 ps after  5.3 / 35.2 ps after
hold buffers, tree stage    1,882                 2,098
hold buffers, global route  710                   709
cells after global route    7,589                 7,804
global route setup / hold   +75.5 / +4.4 ps       +73.9 / +4.9 ps
detailed route              3,186 s, 0 left       6,847 s, 1 left
hold after routing          +2.4 / -6.9 ps        -7.0 / -12.4 ps
(func / shift)
==========================  ====================  ====================

The shift-hold repair of the scan inputs' flops did nothing. The list of
their clock pins was built from the database's instance names, and
``get_pins`` matched none of the names with brackets
(``core_scan_head[4]$_DFF_P_``), only a warning. After routing,
``scan_in[4]`` missed shift hold at SS by 7.4 ps, where the global route's
estimate had read +9.4 ps (the port buffer's wire 42.4 ps against 30.8 ps
routed). The list now comes from the timing paths of the scan inputs, and
the stage fails where it finds no flop (commit 3e2f259). On the global
route of darter-route-13, that list held all ten flops and put
``scan_in[4]``'s path at -10.6 ps for the repair.

The detailed route ended with one short on M6 in the north channel
(``bridge_44_north`` against ``net942`` at 175.86, 189.06 um), which the
router kept from its 18th pass to its 40th. The func hold miss after routing
(-7.0 ps at FF on ``g_bus[1].u_bus.rec_ret_data[104]``, from a top
register) is for the ECO's hold repair. The ECO was stopped in its
reroute, and the top was built again with the corrected list as
darter-route-14. No layout picture or sign-off run was made of this run.
