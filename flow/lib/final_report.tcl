source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
set block $::env(BLOCK)
set mode $::env(MODE)
source flow/$block/setup.tcl
source flow/$block/timing_groups.tcl

# both corners on the extracted parasitics, read for each corner, and the constraints
# read after them as sign-off does
read_corners
read_db build/$block/final.odb
set reports build/$block/reports
file mkdir $reports
extract build/$block/reports/final.$mode.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/$block/reports/final.$mode.spef
}
set ::clock_tree_built 1
read_sdc flow/$block/$mode.sdc

report_stages $timing_stages $reports/final.$mode.stages.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final.$mode.worst.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final.$mode.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.$mode.electrical.txt
report_clock_skew > $reports/final.$mode.skew.txt
set metrics [design_metrics]
foreach corner {slow fast} {
  lappend metrics wns_${corner}_ps [format %.1f [expr {min(0.0, [worst_slack -corner $corner -max])}]]
  lappend metrics tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -max]]
  lappend metrics hold_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]
}
lappend metrics antenna_violations [check_antennas]
write_metrics $reports/final.$mode.metrics $metrics

# the constraints as read, budgets resolved, for the hand-off
write_sdc build/$block/$block.$mode.sdc
file delete build/$block/reports/final.$mode.spef
