source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/timing_groups.tcl

load_design $block 3_gpl SS
apply_dont_use
estimate_parasitics -placement

# repair_design takes a net under case analysis as a constant and leaves it unbuffered,
# so the scan enable tree is built with the case lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_passes 20
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports build/$block/reports
file mkdir $reports
report_stages $timing_stages $reports/3_place.stages.txt
report_stage_paths $timing_stages $reports/3_place.paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/3_place.worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place.electrical.txt
write_metrics $reports/3_place.metrics [design_metrics]

write_db build/$block/3_place.odb
write_def build/$block/3_place.def
write_verilog build/$block/3_place.v
