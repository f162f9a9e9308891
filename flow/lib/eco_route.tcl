source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/report.tcl
source flow/lib/reroute.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/timing_groups.tcl

# Every signal net with a pin over the target slew on the present parasitics is driven through a
# buffer placed at its driver. Returns the count of nets buffered.
proc buffer_slow_nets {file target buffer} {
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set nets {}
  foreach line $lines {
    if {[lindex $line end] ne "(VIOLATED)"} continue
    set net [get_nets -quiet -of_objects [get_pins [lindex $line 0]]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer -net $name -buffer_name slew_$count -net_name slew_${count}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  return $count
}

# A full route of the repaired block stops after 17 passes, and the nets of the violations that it
# leaves are routed again with every other net held. The REC's route (rec-route-10) was down to 2
# violations at the 16th pass and kept them for 27 more passes of up to eight minutes each.
set eco_route_passes 17

proc clear_violations {block reports} {
  set handle [open $reports/5_fix.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {!$violations} {
    return
  }
  set nets [nets_in_report $reports/5_fix.drc.rpt]
  puts "eco: $violations violations left by the full route, on [llength $nets] nets"
  if {[llength $nets] && [llength $nets] <= 100 && [reroute_rounds $block build/$block/eco_clear $nets 3]} {
    file copy -force build/$block/eco_clear/route.drc.rpt $reports/5_fix.drc.rpt
  }
}

# routing violations, database and reports of the buffer round
proc finish_eco {block reports changed_cells} {
  set handle [open $reports/5_fix.drc.rpt a+]
  seek $handle 0
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "eco: $violations routing violations after the buffer round"
  write_db build/$block/5_fix.odb
  estimate_parasitics -global_routing
  report_stages $::timing_stages $reports/5_fix.stages.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_fix.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_fix.electrical.txt
  write_metrics $reports/5_fix.metrics [concat [design_metrics] [list eco_cells $changed_cells drc_violations $violations]]
}

# One routing attempt of the repaired block, in a process of its own (ECO_ADJUST holds the share
# of M2 and M3 held back): after a heap underflow in FastRoute's 3D maze (GRT-0183) the router's
# state is lost, and a second attempt in that session ended in congestion and then an abort.
if {[info exists ::env(ECO_ADJUST)]} {
  lassign $::env(ECO_ADJUST) m2 m3
  read_corners
  read_db build/$block/5_fix_placed.odb
  set_layers
  set reports build/$block/reports
  set ::clock_tree_built 1
  read_sdc flow/$block/func.sdc
  apply_dont_use
  set_global_routing_layer_adjustment M2 $m2
  set_global_routing_layer_adjustment M3 $m3
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  global_route -congestion_report_file $reports/5_fix.congestion.rpt
  detailed_route -output_drc $reports/5_fix.drc.rpt -verbose 1 -droute_end_iter $eco_route_passes
  clear_violations $block $reports
  finish_eco $block $reports $::env(ECO_CHANGED)
  exit
}

# hold misses and slew over the limit that threshold swaps could not mend take buffers, and the
# block is routed anew
read_corners
read_db build/$block/5_eco.odb
set_layers
set reports build/$block/reports
file mkdir $reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/$block/func.sdc
apply_dont_use

set db_block [ord::get_db_block]
set before {}
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# A block keeps the hold margin that flat timing needs (a block reads 4 to 6 ps worse there than
# alone) in both modes, and no slew over the limit or routing violation. One that has them is kept
# as it is.
set eco_hold_target 6
set eco_hold_margin 9
# a block may set its own (flow/<block>/eco_route.tcl)
if {[file exists flow/$block/eco_route.tcl]} {
  source flow/$block/eco_route.tcl
}
set hold_func [mode_hold flow/$block func]
set hold_shift [mode_hold flow/$block shift]
set hold_before [expr {min($hold_func, $hold_shift)}]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {[info exists eco_slew_target]} {
  set_max_transition $eco_slew_target [current_design]
}
set slew_before [sta::max_slew_violation_count]
set handle [open $reports/5_route.drc.rpt]
set route_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts [format "eco: hold %.1f ps in func and %.1f ps in shift, %d pins over the slew target, %d routing violations" \
  $hold_func $hold_shift $slew_before $route_violations]
if {$hold_before >= $eco_hold_target && !$slew_before && !$route_violations} {
  write_metrics $reports/5_fix.metrics [concat [design_metrics] [list eco_cells 0 drc_violations 0]]
  write_db build/$block/5_fix.odb
  exit
}

# Hold is repaired on the extracted parasitics, and every net whose extracted slew passes the target
# gets a buffer beside its driver. Only new cells may move, so that the other nets keep their wires and
# the touched nets can be routed with the rest held. A repair_design on the placement estimate missed
# the slice's nets routed at twice their half-perimeter, and a repair on it moved 161 cells, which sent
# the slice to a fresh route with new detours (33 pins over the limit after it, 12 before). In the REC
# (rec-route-11) 39 hold buffers and 38 slew buffers placed with the other cells free moved 2,065 cells,
# and the fresh route of the whole block was still at 834 violations after 10 of its 17 passes.
# repair_design on the extracted parasitics reads wire load on every net (EST-0027) and left three pins
# up to 327 ps against the 320 ps limit, so it is not used here. A block may set its own target and
# buffer.
if {![info exists eco_slew_target]} {
  set eco_slew_target 300
  set eco_slew_buffer BUFx4_ASAP7_75t_R
}
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.35
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -start_incremental
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_hold_modes flow/$block $eco_hold_margin 5
set buffered [buffer_slow_nets $reports/5_fix.slew.txt $eco_slew_target $eco_slew_buffer]
puts "eco: $buffered nets over $eco_slew_target ps on the extracted parasitics take a buffer"
read_sdc flow/$block/func.sdc
unset_case_analysis [get_ports scan_en]
detailed_placement
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set_case_analysis 0 [get_ports scan_en]

# cells that are new, moved or resized
set changed_insts {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed_insts $inst
  }
}
set changed_cells [llength $changed_insts]
puts "eco: $changed_cells cells new, moved or resized"

# The block keeps its guides, and only the nets whose pins changed are routed globally again, before
# any wire is taken off: with every wire off first, the incremental router took every net as changed
# and gave up on the REC's congestion (GRT-0232), and a fresh global route of the slice doubled the
# routed length of some nets (155 to 334 um), which cost 50 ps of setup at SS and left 175 pins over
# the slew limit.
set incremental [expr {![catch {global_route -end_incremental -congestion_report_file $reports/5_fix.congestion.rpt} message]}]
if {!$incremental} {
  puts "eco: incremental global route stopped ($message)"
}

# The nets of the changed cells and those in the route's violations are routed with every other net
# held as it is, in rounds (see reroute_rounds), where they are few. Where three rounds leave
# violations, the block is routed again in full.
# Around held wiring the router converges slowly: 298 touched nets of the slice still had 39
# violations after 60 passes and 45 minutes, against 10 minutes for the whole block (slc-route-8).
set touched [concat [nets_of $changed_insts] [nets_in_report $reports/5_route.drc.rpt]]
if {($changed_cells || $route_violations) && [llength $touched] <= 100} {
  if {[reroute_rounds $block build/$block/eco_reroute $touched 3]} {
    file copy -force build/$block/eco_reroute/route.drc.rpt $reports/5_fix.drc.rpt
    finish_eco $block $reports $changed_cells
    exit
  }
  puts "eco: every net is routed again"
}

# The detailed router lays every net again when it runs on a routed block, over the wires that it
# finds, which gave a second set of wires and over a million violations; a route of the touched nets
# alone stopped on pins left without access (DRT-1231), and routing again in that session stalled
# at hundreds of violations. Every signal wire is therefore taken off, and the router lays the block again.
set rerouted 0
if {$changed_cells || $route_violations} {
  foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
if {!$rerouted} {
  file copy -force $reports/5_route.drc.rpt $reports/5_fix.drc.rpt
  finish_eco $block $reports $changed_cells
  exit
}

if {$incremental} {
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  detailed_route -output_drc $reports/5_fix.drc.rpt -verbose 1 -droute_end_iter $eco_route_passes
  clear_violations $block $reports
  finish_eco $block $reports $changed_cells
  exit
}

# Where the incremental route stops, the block is routed anew, one process an attempt: the
# adjustments of the global route stage first, then a little more and a little less held back on
# M2 and M3. FastRoute's 3D maze stopped the slice's fresh route on a signal net (GRT-0183).
write_db build/$block/5_fix_placed.odb
file delete -force build/$block/5_fix.odb
set attempt 0
foreach adjust {{0.4 0.35} {0.45 0.4} {0.35 0.3}} {
  incr attempt
  set log build/$block/logs/5_fix_route_$attempt.log
  set status [catch {
    exec env ECO_ADJUST=$adjust ECO_CHANGED=$changed_cells BLOCK=$block \
      openroad -no_init -exit -threads [thread_count] flow/lib/eco_route.tcl > $log 2>@1
  } message]
  if {!$status && [file exists build/$block/5_fix.odb]} {
    puts "eco: routed with M2 and M3 held back by $adjust ($log)"
    exit
  }
  puts "eco: route with M2 and M3 held back by $adjust failed ($log): [exec tail -n 3 $log]"
}
error "eco: every routing attempt failed"
