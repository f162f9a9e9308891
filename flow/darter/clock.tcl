source flow/darter/setup.tcl
source flow/darter/report.tcl
source flow/darter/timing_groups.tcl

open_corners 4_place
set block [ord::get_db_block]
apply_dont_use
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

source flow/lib/tree.tcl

# clk trunks
# No top wire crosses the rec, and a tree built over the whole die puts its middle levels over the rec, where
# legalization pushes them into one vertical channel to drive leaves in the other. The clock entry therefore
# drives a west and an east trunk buffer in the north channel, each above its vertical channel, and every sink
# of clk but the rec's own pin moves to the trunk of its half.
set rec_box [[$block findInst u_rec] getBBox]
set west_box [[$block findInst u_slc0] getBBox]
set east_box [[$block findInst u_slc1] getBBox]
set trunk_y [expr {([$rec_box yMax] + [[$block getDieArea] yMax]) / 2}]
set trunk_x(west) [expr {([$west_box xMax] + [$rec_box xMin]) / 2}]
set trunk_x(east) [expr {([$rec_box xMax] + [$east_box xMin]) / 2}]
set middle [expr {([$rec_box xMin] + [$rec_box xMax]) / 2}]
set root [[$block findBTerm clk] getNet]
foreach side {west east} {
    set trunk($side) [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] clk_trunk_$side]
    $trunk($side) setLocation $trunk_x($side) $trunk_y
    $trunk($side) setPlacementStatus PLACED
    set trunk_net($side) [odb::dbNet_create $block clk_trunk_${side}_net]
    $trunk_net($side) setSigType CLOCK
}
set moved {west 0 east 0}
foreach iterm [$root getITerms] {
    if {[[$iterm getInst] getName] eq "u_rec"} continue
    lassign [iterm_center $iterm] x y
    set side [expr {$x < $middle ? "west" : "east"}]
    $iterm disconnect
    $iterm connect $trunk_net($side)
    dict incr moved $side
}
foreach side {west east} {
    [$trunk($side) findITerm A] connect $root
    [$trunk($side) findITerm Y] connect $trunk_net($side)
}
puts "clock: clk trunks take [dict get $moved west] sinks west and [dict get $moved east] east"

# The partitions' clock pins are sinks with the insertion delay of their views (max_clock_tree_path), so the
# tree builder puts them on a tree of their own and holds the top's registers back by that delay.
clear_blockages
clock_tree_synthesis -sink_clustering_enable -buf_list $clock_buffers
estimate_parasitics -placement
repair_clock_nets
own_leaves $macro_clock_buffer
block_stack_columns

# port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
read_sdc flow/darter/func.sdc

# Clocking contract: every register of clk and aclk, at every level, is clocked at one time at SS. The
# tree builder balances a partition pin against the latest register of its view, which left the slices'
# registers 54 ps ahead of the top's, so the tree is corrected here against the mean register arrival
# that each view states. The earlier clock first gets buffers at its root until the top's own registers
# of the two clocks meet, and each partition pin then gets buffers ahead of it until the pin's arrival
# and its partition's mean meet the top's registers of that clock.
proc pin_arrival {pin clock corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc delay_ahead {name net loads {master ""}} {
    set block [ord::get_db_block]
    if {$master eq ""} {
        set master [lindex $::clock_buffers 1]
    }
    lassign [iterm_center [lindex $loads 0]] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    estimate_parasitics -placement
}

set contract_tolerance 15
proc balance_roots {first} {
    set block [ord::get_db_block]
    for {set step $first} {$step < $first + 20} {incr step} {
        set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
        puts [format "clock: top registers, clk minus aclk %.1f ps at SS" $gap]
        if {abs($gap) <= $::contract_tolerance} break
        set early [expr {$gap > 0 ? "aclk" : "clk"}]
        set net [[$block findBTerm $early] getNet]
        delay_ahead ${early}_root_delay_$step $net [$net getITerms]
    }
}

# The delay chains behind a clock pin (the tree builder's delay buffers and the root buffers above, 21
# BUFx8 on aclk) were legalized into a knot in the top rows at the pin, whose rails fed it from stack
# columns 10.7 um apart (VDD drop 1.67%). Every buffer of one load within 6 um of the pin is laid out
# in three rows below the edge row instead, back and forth about the pin, 4 um a buffer.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc knot_buffers {net pin_x pin_y radius} {
    set buffers {}
    foreach load [net_loads $net] {
        set inst [$load getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $radius} continue
        if {[llength [net_loads [$output getNet]]] == 1} {
            lappend buffers $inst
        }
        lappend buffers {*}[knot_buffers [$output getNet] $pin_x $pin_y $radius]
    }
    return $buffers
}

proc spread_knot {port} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $port] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
    set buffers [knot_buffers [[$block findBTerm $port] getNet] $pin_x $pin_y [ord::microns_to_dbu 6.0]]
    if {[llength $buffers] < 2} return
    set pitch [ord::microns_to_dbu 4.0]
    set row_step [ord::microns_to_dbu 1.08]
    set per_row [expr {([llength $buffers] + 2) / 3}]
    set index 0
    foreach inst $buffers {
        set row [expr {$index / $per_row}]
        set column [expr {$index % $per_row}]
        if {$row % 2} {
            set column [expr {$per_row - 1 - $column}]
        }
        set x [expr {$pin_x + ($column - ($per_row - 1) / 2.0) * $pitch}]
        $inst setLocation [expr {int($x)}] [expr {$pin_y - ($row + 1) * $row_step}]
        incr index
    }
    puts "clock: [llength $buffers] buffers at the $port pin spread over [expr {$per_row * 4}] um"
}

balance_roots 0
spread_knot clk
spread_knot aclk
estimate_parasitics -placement
balance_roots 20

set partition_pins {u_slc0 clk u_slc1 clk u_slc2 clk u_slc3 clk u_rec clk u_rec aclk}
foreach {inst clock} $partition_pins {
    set means [view_means [string range $inst 2 4] ss]
    for {set step 0} {$step < 20} {incr step} {
        set gap [expr {[mean_clock_arrival $clock slow] - [pin_arrival $inst/$clock $clock slow] - [dict get $means $clock]}]
        puts [format "clock: %s/%s registers %.1f ps ahead of the top's at SS" $inst $clock $gap]
        if {$gap <= $contract_tolerance} break
        set iterm [[$block findInst $inst] findITerm $clock]
        delay_ahead ${inst}_${clock}_delay_$step [$iterm getNet] [list $iterm]
    }
}

# The REC's crossings carry only the 40 ps by which the chip may deliver clk and aclk apart. Its clk pin must
# not be reached ahead of its aclk pin at SS once the top's tree is derated, clk early and aclk late (flat
# timing missed an aclk-to-clk path in the REC by 4.0 ps on darter-route-11, with clk 10.6 ps ahead), and
# must not lag it by more than 40 ps at FF, clk late and aclk early, which the crossings' hold allows. The
# BUFx8 that darter-route-12 put ahead of the pin left clk 41.7 ps behind at FF, so every buffer that repair
# may use is tried there, and the one that leaves the larger of the two smaller margins is kept.
set tree_derate 0.05
set crossing_skew 40.0
proc rec_crossing_margin {} {
    global tree_derate crossing_skew
    set lead [expr {(1 + $tree_derate) * [pin_arrival u_rec/aclk aclk slow] - (1 - $tree_derate) * [pin_arrival u_rec/clk clk slow]}]
    set lag [expr {(1 + $tree_derate) * [pin_arrival u_rec/clk clk fast] - (1 - $tree_derate) * [pin_arrival u_rec/aclk aclk fast]}]
    return [list [expr {min(-$lead, $crossing_skew - $lag)}] $lead $lag]
}

set rec_clk [[$block findInst u_rec] findITerm clk]
set rec_clk_net [$rec_clk getNet]
lassign [rec_crossing_margin] best_margin lead lag
puts [format "clock: u_rec/clk pin %.1f ps ahead of u_rec/aclk at SS and %.1f ps after it at FF, derates included" $lead $lag]
set best_master ""
foreach size {x2 x3 x4 x4f x6f x8 x10 x12 x12f} {
    foreach flavor {R L} {
        set master BUF${size}_ASAP7_75t_$flavor
        if {[[ord::get_db] findMaster $master] eq "NULL"} continue
        set barred 0
        foreach pattern $::dont_use_repair {
            if {[string match $pattern $master]} {
                set barred 1
            }
        }
        if {$barred} continue
        delay_ahead u_rec_clk_crossing_delay [$rec_clk getNet] [list $rec_clk] $master
        lassign [rec_crossing_margin] margin lead lag
        puts [format "clock: %s ahead of u_rec/clk, %.1f ps ahead at SS, %.1f ps after at FF" $master $lead $lag]
        if {$margin > $best_margin} {
            set best_margin $margin
            set best_master $master
        }
        $rec_clk disconnect
        $rec_clk connect $rec_clk_net
        odb::dbInst_destroy [$block findInst u_rec_clk_crossing_delay]
        odb::dbNet_destroy [$block findNet u_rec_clk_crossing_delay_net]
        estimate_parasitics -placement
    }
}
if {$best_master ne ""} {
    delay_ahead u_rec_clk_crossing_delay $rec_clk_net [list $rec_clk] $best_master
}
lassign [rec_crossing_margin] margin lead lag
puts [format "clock: u_rec/clk takes %s, %.1f ps ahead at SS, %.1f ps after at FF, %.1f ps of margin" \
    [expr {$best_master eq "" ? "no buffer" : $best_master}] $lead $lag $margin]
if {$margin < 0} {
    error "clock: no buffer ahead of u_rec/clk meets the REC's crossing budget"
}

# Repair buffers land on the straight line between pins, often over a block, so legalization may carry them
# up to half a block to the nearest channel row.
detailed_placement -max_displacement {160 90}
estimate_parasitics -placement

# setup and hold at both corners, with the scan enable free so that hold covers the shift paths
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
bridge_north
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {160 90}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
repair_hold_modes flow/darter $hold_margin $hold_buffer_percent 1
detailed_placement -max_displacement {160 90}
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# reports
set reports $out_dir/reports
file mkdir $reports
report_clock_latency -include_internal_latency -digits 1 > $reports/5_cts.latency.txt
report_clock_skew -include_internal_latency -digits 1 > $reports/5_cts.skew.txt
report_clock_means $reports/5_cts.clocks.txt
report_stages $timing_stages $reports/5_cts.stages.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts.worst.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts.hold.txt
write_metrics $reports/5_cts.metrics [corner_metrics]

write_db $out_dir/5_cts.odb
