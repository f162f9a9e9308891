source flow/darter/setup.tcl
source flow/darter/report.tcl
source flow/darter/timing_groups.tcl
source flow/lib/reroute.tcl

# routed top on its extracted parasitics
read_corners
read_db $out_dir/7_route.odb
set_layers
apply_dont_use
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
set block [ord::get_db_block]
set reports $out_dir/reports

# A database written after extraction in the same session failed sign-off's routing rules (thousands of
# Min_Area marks on M2 in darter-route-6), so the extraction runs in a session that writes only the SPEF.
exec env BLOCK=darter STAGE=7_route SPEF=$out_dir/7_route.spef openroad -no_init -exit -threads [thread_count] \
    flow/lib/extract.tcl > $out_dir/7_extract.log 2>@1
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/7_route.spef
}
set ::clock_tree_built 1
read_sdc flow/darter/func.sdc

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# A top with no hold miss in either mode, no slew over the limit and a clean route is kept as it is.
set hold_func [mode_hold flow/darter func]
set hold_shift [mode_hold flow/darter shift]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set slew_before [sta::max_slew_violation_count]
set handle [open $reports/7_route.drc.rpt]
set route_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts [format "eco: hold %.1f ps in func and %.1f ps in shift, %d pins over the slew limit, %d routing violations" \
    $hold_func $hold_shift $slew_before $route_violations]
if {min($hold_func, $hold_shift) >= 0 && !$slew_before && !$route_violations} {
    file copy -force $reports/7_route.drc.rpt $reports/7_eco.drc.rpt
    write_metrics $reports/7_eco.metrics [list eco_cells 0 drc_violations 0]
    write_db $out_dir/7_eco.odb
    exit
}

# hold on the extracted parasitics, slew on the placement estimate with a margin, since repair_design
# reads wire load on every net after read_spef (EST-0027)
set_global_routing_layer_adjustment M2-M3 0.1
set_global_routing_layer_adjustment M4-$max_layer 0.0
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -start_incremental
repair_hold_modes flow/darter 3 5
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement -max_displacement {160 90}
set_case_analysis 0 [get_ports {scan_en test_mode}]

set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed_insts $inst
    }
}
set changed [llength $changed_insts]
puts "eco: $changed cells new, moved or resized"

# The top keeps its guides, and only the nets whose pins changed are routed globally again, before
# any wire is taken off: a fresh global route of a partition doubled the routed length of some nets
# and cost it 50 ps of setup. Where the incremental route stops, the top is routed globally anew.
set incremental [expr {![catch {global_route -end_incremental -congestion_report_file $reports/7_eco.congestion.rpt} message]}]
if {!$incremental} {
    puts "eco: incremental global route stopped ($message)"
}

# The nets of the changed cells and those in the route's violations are routed with every other net
# held as it is, in one round (see reroute_rounds). Where it leaves violations or checker marks, the top
# is routed again in full: on darter-route-10 a second round of 215 nets spent 97 minutes in the router's
# stubborn-tile iterations and still left 3 violations, while the first took 13.
if {$changed || $route_violations} {
    set touched [lsort -unique [concat [nets_of $changed_insts] [nets_in_report $reports/7_route.drc.rpt]]]
    if {[reroute_rounds darter $out_dir/eco_reroute $touched 1]} {
        file copy -force $out_dir/eco_reroute/route.drc.rpt $reports/7_eco.drc.rpt
        puts "eco: 0 routing violations after the buffer round"
        write_metrics $reports/7_eco.metrics [list eco_cells $changed drc_violations 0]
        write_db $out_dir/7_eco.odb
        exit
    }
    puts "eco: every net is routed again"
}

# The detailed router lays every net again when it runs on a routed block, over the wires that it
# finds, and a route of the touched nets alone stopped on pins left without access (DRT-1231) in both
# partitions' ECOs. Every signal wire is therefore taken off, and the router lays the top again.
set rerouted 0
if {$changed || $route_violations} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
if {$rerouted && !$incremental} {
    global_route -congestion_report_file $reports/7_eco.congestion.rpt
}
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
if {$rerouted} {
    detailed_route -output_drc $reports/7_eco.drc.rpt -drc_report_iter_step 1 -droute_end_iter 40 -verbose 1
} else {
    file copy -force $reports/7_route.drc.rpt $reports/7_eco.drc.rpt
}

set handle [open $reports/7_eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $violations routing violations after the buffer round"
write_metrics $reports/7_eco.metrics [list eco_cells $changed drc_violations $violations]

write_db $out_dir/7_eco.odb
