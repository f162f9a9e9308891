source flow/lib/settings.tcl
source flow/lib/open.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl

read_db build/$block/5_grt.odb
set reports build/$block/reports
file mkdir $reports

detailed_route -bottom_routing_layer M2 -top_routing_layer $max_layer \
  -output_drc $reports/5_route.drc.rpt -verbose 1

# antennas, repaired and routed again while any remain
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/5_route.antenna.txt]} {incr round} {
  repair_antennas -iterations 5
  detailed_route -bottom_routing_layer M2 -top_routing_layer $max_layer \
    -output_drc $reports/5_route.drc.rpt -verbose 1
}

write_db build/$block/5_route.odb
