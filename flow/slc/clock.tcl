set scan_chains {0 clk 1 clk}
set balanced_clocks {}

# The clock nets take the default rule. With double spacing, the roots of the sixteen slot clock
# gates of each pool could not share the M4 and M5 tracks over their cluster, and the global router
# spent about 50 rip-up passes there before it dropped one rule and started over. Those passes
# pushed signal nets round the die edge.
set clock_ndr none

source flow/lib/clock.tcl
