source flow/lib/settings.tcl
source flow/lib/open.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl

read_db build/$block/5_grt.odb
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set reports build/$block/reports
file mkdir $reports

detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1

# antennas, repaired and routed again while any remain and the repair changes something; the kit has
# no diode cell, so only layer jumpers can mend them
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/5_route.antenna.txt] || ![repair_antennas -iterations 5]} {
    break
  }
  detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1
}

write_db build/$block/5_route.odb
