set scan_chains {0 clk 1 aclk}

# clk and aclk cross as synchronous paths, so their trees end within 10 ps of each other
set balanced_clocks {clk aclk}
set balance_tolerance 10
set clock_ndr half

# The top's pin buffers are set to the insertion of the REC's views (clk 473 ps at SS routed,
# about 493 ps on this stage's estimate), so the balanced trees are kept at least this late.
set least_insertion 490

# the bank row's pin channels are full of bus wiring, so tree buffers serving the area above
# the row are kept out of them
set lift_channel_buffers 1

# gated and free branches of each tree within 25 ps of its register mean at SS
set branch_tolerance 25

source flow/lib/clock.tcl
