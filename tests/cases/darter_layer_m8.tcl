# the top's settings with signal routing raised to M8, which the lock keeps for the grid
source flow/darter/settings.tcl
set max_layer M8
