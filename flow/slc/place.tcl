source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/slc/setup.tcl

load_design slc 3_gpl SS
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

# reports, with timing groups by the registers and macro pins that end them
set timing_stages {
  inputs {p0_* reset_sample* u_request.request_*}
  P1 {g_pool[*].u_pool.p2* g_pool[*].u_pool.u_*_macro.u_macro/r*_in*}
  P2 {g_pool[*].u_pool.p3* g_pool[*].u_pool.u_*_macro.read_word*}
  P3 {g_pool[*].u_pool.p4_* g_pool[*].u_pool.u_slots.*}
  P4 {g_pool[*].u_pool.p5_*}
  P5 {g_pool[*].u_pool.u_*_macro.u_macro/w*_in* g_pool[*].u_pool.h6_* g_pool[*].u_pool.h7_* g_pool[*].u_pool.written*}
  return {u_return.*}
}
set reports build/slc/reports
file mkdir $reports
report_stages $timing_stages $reports/3_place.stages.txt
report_stage_paths $timing_stages $reports/3_place.paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/3_place.worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place.electrical.txt
write_metrics $reports/3_place.metrics [design_metrics]

write_db build/slc/3_place.odb
write_def build/slc/3_place.def
write_verilog build/slc/3_place.v
