source flow/darter/setup.tcl
source flow/lib/report.tcl

read_db $out_dir/6_grt.odb
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set reports $out_dir/reports
file mkdir $reports

detailed_route -output_drc $reports/7_route.drc.rpt -drc_report_iter_step 1 -droute_end_iter 40 -verbose 1

# antennas, repaired and routed again while any remain
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/7_route.antenna.txt]} {incr round} {
    repair_antennas -iterations 5
    detailed_route -output_drc $reports/7_route.drc.rpt -verbose 1
}

# each violation in the router's report opens with its type
set handle [open $reports/7_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations violations, [check_antennas] antenna violations"
write_metrics $reports/7_route.metrics [list drc_violations $violations antenna_violations [check_antennas]]

write_db $out_dir/7_route.odb
