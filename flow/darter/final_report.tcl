source flow/darter/setup.tcl
source flow/darter/report.tcl
source flow/darter/timing_groups.tcl
set mode $::env(MODE)

# both corners on the extracted parasitics, read for each corner, and the constraints read after them as
# sign-off does
read_corners
read_db $out_dir/final.odb
set reports $out_dir/reports
file mkdir $reports
extract $reports/final.$mode.spef
foreach corner {slow fast} {
    read_spef -corner $corner $reports/final.$mode.spef
}
set ::clock_tree_built 1
read_sdc flow/darter/$mode.sdc

report_clock_means $reports/final.$mode.clocks.txt
report_stages $timing_stages $reports/final.$mode.stages.txt
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/final.$mode.$corner.worst.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/final.$mode.$corner.hold.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.$mode.electrical.txt
report_clock_skew -digits 1 > $reports/final.$mode.skew.txt
set metrics [corner_metrics]
lappend metrics antenna_violations [check_antennas]
write_metrics $reports/final.$mode.metrics $metrics

# The platform gives M8 and M9 no resistance, and the power analysis stops on the grid without it. These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
report_power -corner slow > $reports/final.$mode.power.txt

# the constraints as read, budgets resolved, for the hand-off
write_sdc $out_dir/darter.$mode.sdc

# the functional extraction is kept for flat timing, one file a corner as the partitions write them
if {$mode eq "func"} {
    file copy -force $reports/final.$mode.spef $out_dir/darter_ss.spef
    file copy -force $reports/final.$mode.spef $out_dir/darter_ff.spef
}
file delete $reports/final.$mode.spef
