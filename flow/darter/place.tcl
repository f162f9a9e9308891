source flow/darter/setup.tcl

open_stage 3_pdn
set db [ord::get_db]
set block [ord::get_db_block]
apply_dont_use

# Every flop stays the scan flop of the plan, so repair may not size one up.
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# global placement
global_placement -density 0.6 -skip_io

# The fences have placed the register groups; repair and legalization may then use every row.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The grid's via stacks drop to every channel rail in one column under each M9 strap, and their M3 pads
# left the detailed router shorts against signals of the cells beneath (darter-route-5). No cell other
# than a tap sits under a column, which keeps the pins away from the pads. The columns are blocked only
# for legalization, since global placement with fences counted them as filling the fences (GPL-0301).
block_stack_columns

source flow/lib/scan.tcl

# spare kits over the channel rows, their flops on clk, so that the tree gives them leaves and
# the stitch takes them into the clk chain
# the top's cell area grows by about a third from here to routing, through the tree, repair and
# hold buffers, so the kits are counted for the routed area
source flow/lib/spares.tcl
set spare_area_pct 2.6
add_spares {} clk 0.0
detailed_placement -max_displacement {160 90}

source flow/darter/scan_stitch.tcl

# port buffers
# buffer_ports leaves out the inputs held by case analysis, so any data input whose net still reaches
# a cell other than a buffer gets one beside its pin by insert_buffer. Outputs get one too: sign-off asks
# a buffer or a pad at each port that switches, and axi_bvalid and axi_rvalid come from gates that mask
# the register slice's valids with the sampled AXI reset (darter-route-18 failed electrical on them).
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk aclk}} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_$name -net_name input_${name}_net \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Repair puts buffers on the straight line between pins, over the blocks as well, so legalization has to
# carry them up to half a block to the nearest channel row before timing is repaired. A net from west to
# east is bridged before the first repair: repaired first, its repeaters over the rec were bridged as
# west or east cells and then legalized into the north channel's middle, where each such net crossed the
# host logic three times (darter-route-15: 88 repeaters at x 167 to 187 um driving bridge buffers at
# x 135 to 141 um, and global route overflowed there).
estimate_parasitics -placement
bridge_north
estimate_parasitics -placement
repair_design
bridge_north
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {160 90}

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
write_verilog $out_dir/4_place.v

# reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_wns
report_tns
report_worst_slack -min
