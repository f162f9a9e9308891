source flow/darter/setup.tcl

open_stage 3_pdn
set db [ord::get_db]
set block [ord::get_db_block]
apply_dont_use

# global placement
global_placement -density 0.6 -skip_io
source flow/darter/scan_stitch.tcl

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# detailed placement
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
