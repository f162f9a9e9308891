source flow/darter/setup.tcl
source flow/darter/report.tcl
source flow/darter/timing_groups.tcl
source flow/lib/reroute.tcl

# A second ECO round on the top after its first (7_eco). The first repairs hold on the parasitics of the
# routed top, and where its touched-net round leaves marks the whole top is routed again, which moves
# every wire: on darter-route-10 that left one hold miss of 1.1 ps at FF in shift mode (scan_in[1] into
# core_scan_head[1]) that sign-off found and the first round had not seen. This round reads the
# parasitics of the first round's result, and repairs what they show with the nets of the new cells routed
# alone; a full reroute here would again move what it has just timed, so none is made.
read_corners
read_db $out_dir/7_eco.odb
set_layers
apply_dont_use
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
set block [ord::get_db_block]
set reports $out_dir/reports

exec env BLOCK=darter STAGE=7_eco SPEF=$out_dir/7_eco.spef openroad -no_init -exit -threads [thread_count] \
    flow/lib/extract.tcl > $out_dir/7_fix_extract.log 2>@1
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/7_eco.spef
}
set ::clock_tree_built 1
read_sdc flow/darter/func.sdc

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set hold_func [mode_hold flow/darter func]
set hold_shift [mode_hold flow/darter shift]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set slew_before [sta::max_slew_violation_count]
puts [format "eco_fix: hold %.1f ps in func and %.1f ps in shift, %d pins over the slew limit" \
    $hold_func $hold_shift $slew_before]
if {min($hold_func, $hold_shift) >= 0 && !$slew_before} {
    file copy -force $reports/7_eco.drc.rpt $reports/7_fix.drc.rpt
    write_metrics $reports/7_fix.metrics [list eco_cells 0 drc_violations 0]
    write_db $out_dir/7_fix.odb
    exit
}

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
puts "eco_fix: $changed cells new, moved or resized"
if {[catch {global_route -end_incremental -congestion_report_file $reports/7_fix.congestion.rpt} message]} {
    error "eco_fix: incremental global route stopped ($message)"
}

# Rounds of the touched nets with every other net held (reroute_rounds), and the top is kept only where
# they end clean: sign-off's routing check judges the rest.
set violations 0
if {$changed} {
    if {[reroute_rounds darter $out_dir/eco_fix_reroute [nets_of $changed_insts] 3]} {
        file copy -force $out_dir/eco_fix_reroute/route.drc.rpt $reports/7_fix.drc.rpt
    } else {
        set handle [open $out_dir/eco_fix_reroute/route.drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
        file copy -force $out_dir/eco_fix_reroute/route.drc.rpt $reports/7_fix.drc.rpt
        puts "eco_fix: the touched-net rounds left marks"
    }
} else {
    file copy -force $reports/7_eco.drc.rpt $reports/7_fix.drc.rpt
}
puts "eco_fix: $violations routing violations after the round"
write_metrics $reports/7_fix.metrics [list eco_cells $changed drc_violations $violations]
write_db $out_dir/7_fix.odb
