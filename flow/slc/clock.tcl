set scan_chains {0 clk 1 clk}
set balanced_clocks {}

source flow/lib/clock.tcl
