source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/rec/setup.tcl

load_design rec 2_pdn SS
apply_dont_use

set place_density 0.62
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# synthesis leaves one tie cell for each constant, so each load gets a tie cell of its own
repair_tie_fanout [get_lib_pins */[lindex $tie_lo 0]/[lindex $tie_lo 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_hi 0]/[lindex $tie_hi 1]]

# spare cluster at the status register and the read-data path
set spare_clusters {
  status {u_registers.log_overflow* u_registers.status_* u_registers.read_data*} 0.3
}
set spare_radius 15.0
add_spares $spare_clusters clk $spare_radius

# chains through every flop of each clock, by index and clock
set scan_chains {0 clk 1 aclk}
stitch_chains $scan_chains

write_db build/rec/3_gpl.odb
