source flow/lib/settings.tcl
source flow/lib/open.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/rec/setup.tcl

read_physical
read_timing SS
read_verilog build/rec/1_synth.v
link_design rec
swap_scan_flops

# outline, twice the slice height so that the REC spans both slice rows at the top
set die_width 99.36
set die_height 182.52
set core_margin 1.08
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# bank row on the south edge, by bank and orientation from west to east: banks 0 and 2
# face across the west channel, 3 and 1 across the east one, the inner two stand back to
# back, and the outer two are flush with the side edges
set bank_columns {0 MY 2 R0 3 MY 1 R0}
set master [[ord::get_db] findMaster fakeram_256x128]
set width [expr {[$master getWidth] / 1000.0}]
set channel [snap_down [expr {($core_right - $core_margin - 4 * $width) / 2}] $site_width]
set banks [dict create {*}[macro_groups fakeram_256x128 {g_bank\\?\[(\d+)}]]
set x $core_margin
set column 0
foreach {bank orientation} $bank_columns {
  if {$column == 3} {
    set x [expr {$core_right - $width}]
  }
  place_macro -macro_name [lindex [dict get $banks $bank] 0] -location [list $x $core_margin] -orientation $orientation
  set x [expr {$x + $width + ($column % 2 ? 0 : $channel)}]
  incr column
}
set bank_top [expr {$core_margin + [$master getHeight] / 1000.0}]

# rows cut around the banks keep the halo above them and the keepout along the pin edges
set macro_halo 2.0
set pin_keepout 1.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_keepout -halo_width_y $macro_halo

# bus pins above the bank row, the south slices' groups lowest, on M4 and M6
set low [expr {$bank_top + 1.0}]
set middle [expr {$low + 21.0}]
set high [expr {$middle + 21.0}]
set_io_pin_constraint -pin_names [ports_like {s2_*}] -region left:$low-$middle
set_io_pin_constraint -pin_names [ports_like {s0_*}] -region left:$middle-$high
set_io_pin_constraint -pin_names [ports_like {s3_*}] -region right:$low-$middle
set_io_pin_constraint -pin_names [ports_like {s1_*}] -region right:$middle-$high

# host, clocks, resets, interrupt and scan on the north edge, clocks at the centre
set centre [snap [expr {$die_width / 2}] 0.048]
place_pin -pin_name clk -layer M5 -location [list [expr {$centre - 1.2}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name aclk -layer M5 -location [list [expr {$centre + 1.2}] $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_like {axi_*}] -region top:[expr {$centre - 45}]-[expr {$centre - 3}]
set_io_pin_constraint -pin_names [ports_like {rst_n aresetn irq scan_* test_mode}] -region top:[expr {$centre + 3}]-[expr {$centre + 20}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks
check_ports_placed

write_db build/rec/2_floorplan.odb
write_verilog build/rec/2_floorplan.v
