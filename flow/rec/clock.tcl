set scan_chains {0 clk 1 aclk}

# clk and aclk cross as synchronous paths, so their trees end within 10 ps of each other
set balanced_clocks {clk aclk}
set balance_tolerance 10
set clock_ndr half

source flow/lib/clock.tcl
