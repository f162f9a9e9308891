source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/slc/setup.tcl

read_db build/slc/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5

# A row beside a macro's far edge begins or ends 1.06 um from the macro, beyond the strap that the
# macro grid's halo takes the stacks off, so its end cells drew their current 2.5 um along the rails
# to the next stack (VDD drop 0.50% at a clock buffer). Each such row end gets a strap pair of its own,
# which pdngen leaves out where a strap of the pitch already lies there.
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strap_x [expr {[ord::dbu_to_microns [$box xMax]] + 1.22}]
  } else {
    set strap_x [expr {[ord::dbu_to_microns [$box xMin]] - 1.22 - 0.312}]
  }
  if {$strap_x - $core_left < 1.0} continue
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset [expr {$strap_x - $core_left}] \
    -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the straps cross the macros' M4 supply pins
# The halo matches the rows' 1 um pin keep-out beside the macros. At 2 um it took off the stacks of the
# first straps beside the pin channel, and the macro clock buffer there drew its current 3.7 um along
# the M1 rail to the next stack (VSS drop 0.54%).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {1.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/slc/2_pdn.odb
