source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/slc/setup.tcl

read_physical
read_timing SS
read_verilog build/slc/1_synth.v
link_design slc
swap_scan_flops

# outline
set die_width 126.576
set die_height 91.26
set core_margin 1.08
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# pool macros: each pair faces across its pin channel, and the byte macro of each pair is
# mirrored so that both pin edges face the channel
# The macros stand 5.4 um below the north edge, under a corridor of rows. Flush with the edge,
# each pin channel was closed at its north end, and the 390 or so nets between a channel and the
# cells beyond its macros could leave only by the channel mouth.
set pool_x {0.0 59.0}
set pin_channel 19.98
set north_corridor 5.4
foreach {pool names} [macro_groups fakeregfile_128x64 {g_pool\\?\[(\d+)}] {
  set master [[ord::get_db] findMaster fakeregfile_128x64]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set x [expr {$core_margin + [lindex $pool_x $pool]}]
  set y [expr {$core_margin + [snap_down [expr {$core_top - $height - $north_corridor - $core_margin}] $row_height]}]
  lassign $names west east
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $width + $pin_channel}] $y] -orientation R0
  set right [expr {$x + 2 * $width + $pin_channel}]
  dict set pool_span $pool [list $x $right]
}

# rows cut around the macros keep the halo, and the pin keepout on both sides of each channel
set macro_halo 2.0
set pin_keepout 1.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_keepout -halo_width_y $macro_halo

# event pins under their pools
foreach pool {0 1} {
  lassign [dict get $pool_span $pool] left right
  set_io_pin_constraint -pin_names [ports_like evt${pool}_*] -region bottom:$left-$right
}

# bus pins at the south end of the east edge
set bus [ports_like {req_* ret*}]
set_io_pin_constraint -pin_names $bus -region right:0-44

# clock at the corner nearest the die centre, controls beside it
set clock_x [snap [expr {$die_width - 3.0}] 0.048]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary
lassign [dict get $pool_span 1] left right
set_io_pin_constraint -pin_names [ports_like {rst_n scan_* test_mode}] -region bottom:[expr {$right + 2}]-[expr {$die_width - 6}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
check_ports_placed

write_db build/slc/2_floorplan.odb
write_verilog build/slc/2_floorplan.v
