source flow/darter/setup.tcl

open_stage 4_place

# The rec takes M1 to M6 and the grid M8 and M9, so no top wire crosses the rec from west to east. The
# channels are short and the stock reduction of 0.25 leaves the slices' bus pins too few tracks.
set_global_routing_layer_adjustment M2-$max_layer 0.1
global_route -congestion_report_file $out_dir/5_groute_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
write_db $out_dir/5_groute.odb

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_wns
report_tns
report_worst_slack -min
foreach lane {2 3 6 7} {
    puts "east lane $lane"
    foreach stage {pin out} {
        set flop "g_lane\\\[$lane\\\].u_lane.${stage}_valid\$_DFF_P_"
        report_checks -path_delay max -to [get_pins $flop/D] -format end
        report_checks -path_delay max -from [get_pins $flop/CLK] -format end
    }
}
