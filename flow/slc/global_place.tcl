source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/slc/setup.tcl

load_design slc 2_pdn SS
apply_dont_use

# The register file's M4 obstruction stops 0.1 um short of its pin edge, and the router dropped from
# the M5 tracks over that edge onto M4 inside it, a short that no pass and no reroute repaired. The
# M5 tracks over the edge are blocked along the macro's height.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set edge ""
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set edge [expr {$edge eq "" ? [$box xMin] : min($edge, [$box xMin])}]
      set bottom [$box yMin]
      set top [$box yMax]
    }
  }
  set low [expr {$edge - 50}]
  set high [expr {$edge + 250}]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  switch [$inst getOrient] {
    R0 { odb::dbObstruction_create $block $m5 [expr {$x + $low}] [expr {$y + $bottom}] [expr {$x + $high}] [expr {$y + $top}] }
    MY { odb::dbObstruction_create $block $m5 [expr {$x + [$master getWidth] - $high}] [expr {$y + $bottom}] \
           [expr {$x + [$master getWidth] - $low}] [expr {$y + $top}] }
    default { error "place: no pin edge rule for [$inst getName] in [$inst getOrient]" }
  }
}

set place_density 0.62
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# synthesis leaves one tie cell for each constant, so each load gets a tie cell of its own
repair_tie_fanout [get_lib_pins */[lindex $tie_lo 0]/[lindex $tie_lo 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_hi 0]/[lindex $tie_hi 1]]

# spare clusters at each pool's loop: select registers, both adders and result registers
set spare_clusters {
  pool0 {g_pool[0].u_pool.p4_* g_pool[0].u_pool.u_byte_adder/* g_pool[0].u_pool.u_packet_adder/*
         g_pool[0].u_pool.p5_byte* g_pool[0].u_pool.p5_packet*} 0.25
  pool1 {g_pool[1].u_pool.p4_* g_pool[1].u_pool.u_byte_adder/* g_pool[1].u_pool.u_packet_adder/*
         g_pool[1].u_pool.p5_byte* g_pool[1].u_pool.p5_packet*} 0.25
}

# Drawn within 10 um rather than the specification's 15, because placement, the tree and repair
# move the loop's cells after this step.
set spare_radius 10.0
add_spares $spare_clusters clk $spare_radius

# chains through every flop of each clock, by index and clock
set scan_chains {0 clk 1 clk}
stitch_chains $scan_chains

write_db build/slc/3_gpl.odb
