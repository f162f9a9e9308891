# The REC's buffer ECO is made only where hold is missed. For the margin of 6 ps, its 39 hold buffers
# and 8 slew buffers (47 cells, the others held in place) were routed with the other nets held, and
# three rounds left 36 nets in the router checker's 417 marks against held wires; the full routes of
# the whole block that follow did not converge (rec-route-10: 2 violations from its 16th pass to its
# 43rd; rec-route-11's first try: 834 after 10 of 17 passes). The threshold-swap ECO leaves the routed
# block with hold met in both modes, and flat timing reads the margin that is left.
set eco_hold_target 0
