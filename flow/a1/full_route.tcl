source flow/lib/settings.tcl
source flow/lib/open.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out $::env(A1_OUT)

read_timing SS
read_db $out/final.odb
set block [ord::get_db_block]
set_layers

# Every signal wire is taken off and the block is routed again on the A1 connections, with the
# cells as A0 placed them. Only metal and vias change. The touched-net rounds route around wiring
# held as special, to which the router applies no corner spacing, and on rec-route-9 five rounds
# ended with 5 corner spacing marks.
set taken 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "a1: wires of $taken nets taken off"

# the adjustments and layers of the A0 global route stage
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.35
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -congestion_report_file $out/full_route.congestion.rpt
detailed_route -output_drc $out/full_route.drc.rpt -verbose 1

set handle [open $out/full_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "a1: $violations violations on rerouted nets after the full route"

write_db $out/final.odb
write_def $out/final.def
