source flow/darter/setup.tcl
source flow/darter/report.tcl
source flow/darter/timing_groups.tcl

open_corners 5_cts
apply_dont_use
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
set reports $out_dir/reports
file mkdir $reports

# The channels are only a few global cells wide. With a tenth of every layer held back, the global cells at the
# slices' bus pins (M4, 0.096 um apart) still fell one track short after the tree and hold repair, so M4 and up
# are given whole and only M2 and M3 keep a tenth for pin access.
set_global_routing_layer_adjustment M2-M3 0.1
set_global_routing_layer_adjustment M4-$max_layer 0.0
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -congestion_report_file $reports/6_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc flow/darter/func.sdc

# Repair on the routed estimate, with the scan enable free as in the tree stage. repair_design takes a net
# under case analysis as a constant, which left the test_mode net of 250 um on its port buffer (352 ps of
# slew at SS in darter-route-5), so test_mode is free while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_design
bridge_north
repair_design
global_route -start_incremental
detailed_placement -max_displacement {160 90}
global_route -end_incremental -congestion_report_file $reports/6_grt.congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
repair_hold_modes flow/darter $hold_margin $hold_buffer_percent 1
bridge_north
detailed_placement -max_displacement {160 90}
# Routed again in full: the incremental route of the hold repair's nets, with every other route kept,
# iterated for more than 40 minutes and took the non-default rules off the aclk delay chain's nets one at
# a time (darter-route-16), where the stage's first full route takes 17 s.
global_route -congestion_report_file $reports/6_grt.congestion_timing.rpt -verbose

# diodes on the global route, so that detailed routing starts with them in place
repair_antennas -iterations 5
check_placement -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

# reports
report_clock_means $reports/6_grt.clocks.txt
report_stages $timing_stages $reports/6_grt.stages.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_grt.worst.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_grt.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_grt.electrical.txt
write_metrics $reports/6_grt.metrics [corner_metrics]

write_db $out_dir/6_grt.odb
