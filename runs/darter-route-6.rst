darter-route-6: the top's channel, hold and ECO fixes, on the third pass's partition views
=========================================================================================

The top was built again from placement on the views of slc-route-6 and
rec-route-6, to try the fixes of darter-route-5's misses before the partitions
change. Its stages were run with the commands of ``mk/top.mk`` (``NUM_THREADS=7``)
but outside make, since make would first have rebuilt the partitions, whose
ECO scripts had changed. Three rounds were run, each signed off.

Causes found
------------

Shift hold on the scan inputs (-28.9 ps at SS in darter-route-5) was never
repaired, not lost in the ECO's reroute as that record supposed. The
functional SDC sets false paths from ``scan_in*`` and to ``scan_out*``, and
``read_sdc`` adds to what a session holds, so the shift constraints read after
it left the scan inputs without a hold check. A fresh session with the shift
SDC alone read -25.4 ps on darter-route-5's route where the stage's own check
read -1.6 ps. The top's mode reads now take those exceptions off first.

The route's shorts in the channel east of the REC sat on the M3 pads of the
grid's via stack columns, which drop from each M9 strap to every channel
rail. Placement blockages now keep cells from under each column (0.25 um
each side, tap cells excepted) during legalization. The router then finished
in 15 minutes with no violation, against 74 minutes and 3 violations.

The slew miss at bridge_0_west/A was the 250 um test_mode net on its BUFx2
port buffer: repair_design takes a net under case analysis as a constant.
test_mode is now free while repair_design runs at global route.

Rounds
------

Round 1 kept the blockages through the tree stage and left finish.tcl to
place filler around them. Sign-off failed on::

  clocks   port_skew/func/SS/clk 96.3 ps (72 of 177 port registers), clock slew 71.7 ps at TT
  routing  thousands of Min_Area and Corner_Spacing marks
  lvs      635 n-wells reach no tap
  ir       VDD 8.35%, VSS 4.96%

The tree builder takes placement blockages as obstructions: it placed the
lanes' leaf buffers at x = 4 um, 60 um from their registers, west of the
first stack column. The ECO had found nothing to mend and wrote its database
from the session that had extracted the parasitics, the fault that
slc-route-3 recorded for the partitions. Filler left the blocked sites open,
so the rows' n-wells broke between taps. The blockages now come off while
the tree is built and before filler, and the top's ECO extracts in a session
of its own.

Round 2 passed slack in both modes, electrical and clocks. The ECO found
shift hold at -8.1 ps, changed 16 cells and routed their 27 nets with every
other net held (0 violations, 172 s). Sign-off failed on::

  routing  4 Corner_Spacing marks (M2, M3, M4), each between a rerouted net and a held one
  ir       drop/VDD 2.007% at the slices' supply pins (at most 1.6%)

The router applies no corner spacing against wiring held as special. The ECO
now checks the rerouted nets' extent with the router's checker and routes
the nets it finds with them again, up to three rounds. The grid drop comes
from the four-cut stacks onto the slices that cured M6.W.2 and M7.W.2 in the
third pass: the second pass's wide stacks read 1.340%. M8 over the slices now
takes a pair every 5.4 um instead of 10.8 um, which read 1.50% in a grid
analysis of the grid stage with sign-off's sources and powers.

Round 3 runs both changes.
