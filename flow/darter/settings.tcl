# floorplan
set channel 8.0
set channel_limit 10.0
set block_halo 1.0
set max_layer M7
set block_orient {u_slc0 R0 u_slc1 MY u_slc2 MX u_slc3 R180 u_rec R0}

# power grid
set grid_pitch 10.8
set strap_width 1.6
set pair_spacing 1.0
set pair_offset [expr {$strap_width / 2.0 + $pair_spacing / 2.0}]
set bump_pitch 50.0
set bump_pad 16.0

# placement and repair
set bridge_buffer BUFx8_ASAP7_75t_R

# The partitions hold 12 ps of hold margin against flat timing. At the top that margin put about 700 hold
# buffers under the AXI pins and beside the east bus registers, and the detailed route stalled there with
# a thousand violations (darter-route-3), so the top keeps the 5 ps of darter-route-2.
set hold_margin 5
