source flow/darter/setup.tcl

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
proc um {value} { return [ord::microns_to_dbu $value] }
proc from_dbu {value} { return [ord::dbu_to_microns $value] }

# M8 and M9 have no resistance in the platform, which stops the grid checks; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel geometry from the placed blocks
set die [$block getDieArea]
set die_width [from_dbu [$die xMax]]
set die_height [from_dbu [$die yMax]]
set west_box [[$block findInst u_slc0] getBBox]
set east_box [[$block findInst u_slc1] getBBox]
set rec_box [[$block findInst u_rec] getBBox]
set west_channel [expr {([from_dbu [$west_box xMax]] + [from_dbu [$rec_box xMin]]) / 2.0}]
set east_channel [expr {([from_dbu [$rec_box xMax]] + [from_dbu [$east_box xMin]]) / 2.0}]

# The M9 pitch is set so that a VDD and VSS pair stands over each vertical channel, where the rows are too
# short for any other strap to reach them.
set m9_pitch [expr {($east_channel - $west_channel) / round(($east_channel - $west_channel) / $grid_pitch)}]
set m9_offset [expr {fmod($west_channel - $pair_offset - $strap_width / 2.0, $m9_pitch)}]
set m9_spacing [expr {$pair_spacing}]

# top grid: rails in the channel rows and M9 across them and across the rec's M6 straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $pair_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
# A stack as wide as the strap blocked about 40 tracks on each layer from M3 to M8 at every rail under every
# strap, and the vertical channels then left the detailed router thousands of M3 shorts. Each stack therefore
# takes two cuts across the strap, which is ample for the current of one row.
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# M8 stands only over the slices, where it crosses their M5 straps. In the core grid it would leave the short
# rows of the vertical channels between its straps, which pdngen reports as channels it cannot repair.
# The via stacks onto the partitions pass V6, whose cuts pdngen sets too close without a pitch. A stack as wide
# as the 1.6 um strap left pads of that size on M6 and M7, whose widths the rules hold to 0.64 um, so each stack
# takes at most four cuts across the M8 or M9 strap (pads of 0.40 um on M6 and 0.63 um on M7).
define_pdn_grid -name slc_pins -macro -cells slc -voltage_domains CORE -grid_over_boundary
# The four-cut stacks alone left the slices 2.0% of VDD below the straps (darter-route-6), against the top's
# 1.6% share, so M8 takes a pair every half pitch over the slices, which read 1.5% on the grid stage.
add_pdn_stripe -grid slc_pins -layer M8 -width $strap_width -spacing $pair_spacing -pitch [expr {$grid_pitch / 2.0}] -offset 2.0
add_pdn_connect -grid slc_pins -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid slc_pins -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name rec_pins -macro -cells rec -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid rec_pins -layers {M6 M9} -cut_pitch 0.114 -max_columns 4

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bumps, the feed points of the IR analysis: each rail on a 50 um grid, VDD and VSS 25 um apart in a row, so
# that a pair stands over each of the rec's bank pairs in the south half. A bump feeds the M9 straps of its net
# under its 16 um pad.
set rec_width [from_dbu [expr {[$rec_box xMax] - [$rec_box xMin]}]]
set bank_row_y [expr {[from_dbu [$rec_box yMin]] + 43.0}]
set first_vdd [expr {[from_dbu [$rec_box xMin]] + $rec_width / 8.0}]
set bump_file [open $out_dir/bumps.txt w]
puts $bump_file "net\tbump_x\tbump_y\tlayer\tpoint_x\tpoint_y"
foreach net {VDD VSS} start [list $first_vdd [expr {$first_vdd + $bump_pitch / 2.0}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [from_dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set straps [lsort -real -unique $straps]
    set x [expr {fmod($start, $bump_pitch)}]
    for {} {$x + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        if {$x - $bump_pad / 2.0 < 0} continue
        for {set y $bank_row_y} {$y + $bump_pad / 2.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            foreach strap $straps {
                if {abs($strap - $x) <= $bump_pad / 2.0} {
                    puts $bump_file [format "%s\t%.3f\t%.3f\tM9\t%.3f\t%.3f" $net $x $y $strap $y]
                }
            }
        }
    }
}
close $bump_file

write_db $out_dir/3_pdn.odb
