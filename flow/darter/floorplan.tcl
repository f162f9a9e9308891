source flow/darter/setup.tcl

read_views
read_corner SS
read_verilog $out_dir/1_synth.v
link_design darter
read_sdc flow/darter/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { return [ord::microns_to_dbu $value] }
proc from_dbu {value} { return [ord::dbu_to_microns $value] }

# outline from the partitions' sizes: slices in the corners, rec between them, 2:1
set slc_master [$db findMaster slc]
set rec_master [$db findMaster rec]
set slice_width [from_dbu [$slc_master getWidth]]
set slice_height [from_dbu [$slc_master getHeight]]
set rec_width [from_dbu [$rec_master getWidth]]
set rec_height [from_dbu [$rec_master getHeight]]

set blocks_width [expr {2 * $slice_width + $rec_width + 2 * $channel}]
set die_height [expr {max(2 * $slice_height, $rec_height) + $channel}]
set die_height [expr {max($die_height, $blocks_width / 2.0)}]

# The core is whole rows and the blocks must lie inside it, so the height goes up to a whole row count. Width
# that the 2:1 outline leaves over is split between the west and east edges, so that the channels between the
# blocks stay as planned.
set rows [expr {int(ceil($die_height / $row_height - 1e-6))}]
set die_height [expr {$rows * $row_height}]
set die_width [expr {2 * $die_height}]
set edge_margin [expr {($die_width - $blocks_width) / 2.0}]
set vertical_channel $channel
set centre_channel [expr {$die_height - 2 * $slice_height}]
set north_channel [expr {$die_height - $rec_height}]
puts [format "outline %.3f x %.3f um, channels: vertical %.3f, centre %.3f, north %.3f, edges %.3f" \
    $die_width $die_height $vertical_channel $centre_channel $north_channel $edge_margin]
foreach width [list $vertical_channel $centre_channel $north_channel $edge_margin] {
    if {$width > $channel_limit + 1e-6} {
        error "a channel of $width um is wider than $channel_limit um"
    }
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/openRoad/make_tracks.tcl

# blocks
set west_x [expr {$edge_margin + $slice_width}]
set east_x [expr {$die_width - $edge_margin - $slice_width}]
set north_y [expr {$die_height - $slice_height}]
set rec_x [expr {($die_width - $rec_width) / 2.0}]
set blocks [list u_slc0 [list $edge_margin $north_y] u_slc1 [list $east_x $north_y] \
    u_slc2 [list $edge_margin 0] u_slc3 [list $east_x 0] u_rec [list $rec_x 0]]

# place_macro moves a block onto the tracks of its pins, which can push it past the die edge; it is then set
# back by the overshoot, rounded up to a track.
foreach {name location} $blocks {
    set orient [dict get $block_orient $name]
    place_macro -macro_name $name -location $location -orientation $orient
    set box [[$block findInst $name] getBBox]
    set overshoot_x [expr {max(0, [$box xMax] - [um $die_width])}]
    set overshoot_y [expr {max(0, [$box yMax] - [um $die_height])}]
    if {$overshoot_x || $overshoot_y} {
        set pitch [um 0.048]
        lassign $location x y
        set x [expr {$x - [from_dbu [expr {int(ceil(double($overshoot_x) / $pitch)) * $pitch}]]}]
        set y [expr {$y - [from_dbu [expr {int(ceil(double($overshoot_y) / $pitch)) * $pitch}]]}]
        [$block findInst $name] setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -allow_overlap
    }
}

# keep-outs: no rows within the halo of a block, and a halo that the placer keeps clear
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [um $block_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# The south rail of a row on the die edge can take no via from above, so the channels start one row up. The
# strips along the west and east edges get no rows, since no strap pair of the grid stands over them.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box xMax] <= [um $edge_margin] || [$box xMin] >= [um [expr {$die_width - $edge_margin}]]} {
        odb::dbRow_destroy $row
    }
}

# The end caps are taps, so every row segment of a channel, however short, has a tap at each end.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
# events on the west edge in lane order from the north, centred on the centre channel, on M6 over the slices
set event_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend event_pins evt${lane}_valid
    for {set bit 6} {$bit >= 0} {incr bit -1} { lappend event_pins "evt${lane}_index\[$bit\]" }
    for {set bit 13} {$bit >= 0} {incr bit -1} { lappend event_pins "evt${lane}_length\[$bit\]" }
}
set event_pitch 0.128
set centre_y [expr {$slice_height + $centre_channel / 2.0}]
set y [expr {$centre_y + ([llength $event_pins] - 1) * $event_pitch / 2.0}]
foreach name $event_pins {
    set track_y [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
    place_pin -pin_name $name -layer M6 -location [list 0.25 $track_y] -pin_size {0.5 0.032}
    set y [expr {$y - $event_pitch}]
}

# The grid drops a via stack onto every rail under the centre of each M9 strap, and its M5 pad stood 0.07 um
# from a port pin in darter-route-2, so a pin never lands within 0.3 um of a strap centre. The centres follow
# the grid's rule, whose offset pdngen takes as the centre of the first strap.
set west_box [[$block findInst u_slc0] getBBox]
set east_box [[$block findInst u_slc1] getBBox]
set rec_box [[$block findInst u_rec] getBBox]
set west_channel [expr {([from_dbu [$west_box xMax]] + [from_dbu [$rec_box xMin]]) / 2.0}]
set east_channel [expr {([from_dbu [$rec_box xMax]] + [from_dbu [$east_box xMin]]) / 2.0}]
set m9_pitch [expr {($east_channel - $west_channel) / round(($east_channel - $west_channel) / $grid_pitch)}]
set strap_centres {}
for {set centre [expr {fmod($west_channel - $pair_offset - $strap_width / 2.0, $m9_pitch)}]} {$centre < $die_width} \
        {set centre [expr {$centre + $m9_pitch}]} {
    lappend strap_centres $centre [expr {$centre + 2 * $pair_offset}]
}

proc clear_of_straps {x} {
    foreach centre $::strap_centres {
        if {abs($x - $centre) < 0.3} { return 0 }
    }
    return 1
}

# pins on tracks from x_start, each a pitch on from the last in the given direction, skipping strap centres
proc place_row {names layer y x_start pitch {direction 1}} {
    set x $x_start
    foreach name $names {
        set track_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        while {![clear_of_straps $track_x]} {
            set x [expr {$x + $direction * $pitch}]
            set track_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        }
        place_pin -pin_name $name -layer $layer -location [list $track_x $y] -pin_size {0.024 0.5}
        set x [expr {$x + $direction * $pitch}]
    }
    return $x
}

proc bus_bits {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

# AXI, interrupt, clocks and resets on the north edge above the rec. Each host port meets the rec's pin of the
# same name through the register slice, and the rec's host pins stand in the order that its own placement gave
# them, 0.096 um apart over 11 um. With the write channels' ports west and the read channels' east, 0.384 um
# apart over 46 um, the host nets crossed one another over those pins, and the detailed router could not
# finish x 170 to 180 um of the north channel (darter-route-16). The host ports now follow the order of the
# rec's pins, centred over them, and the clocks and resets stand east of them.
set host_pins [concat axi_awvalid axi_awready [bus_bits axi_awaddr 16] axi_wvalid axi_wready [bus_bits axi_wdata 32] \
    [bus_bits axi_wstrb 4] axi_bvalid axi_bready [bus_bits axi_bresp 2] \
    axi_arvalid axi_arready [bus_bits axi_araddr 16] axi_rvalid axi_rready [bus_bits axi_rdata 32] [bus_bits axi_rresp 2]]
set rec_inst [$block findInst u_rec]
set host_order {}
foreach name $host_pins {
    set iterm [$rec_inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "floorplan: the rec has no pin $name"
    }
    set box [$iterm getBBox]
    lappend host_order [list [from_dbu [expr {([$box xMin] + [$box xMax]) / 2}]] $name]
}
set host_order [lsort -real -index 0 $host_order]
set host_mean [expr {[tcl::mathop::+ {*}[lmap entry $host_order {lindex $entry 0}]] / [llength $host_order]}]
set centre_pins {aresetn aclk clk rst_n err_irq}
set north_pitch 0.384
set host_pitch 0.384
set north_y [expr {$die_height - 0.25}]
set host_start [expr {$host_mean - ([llength $host_order] - 1) * $host_pitch / 2.0}]
set host_end [place_row [lmap entry $host_order {lindex $entry 1}] M5 $north_y $host_start $host_pitch]
place_row $centre_pins M5 $north_y [expr {$host_end + $north_pitch}] $north_pitch

# scan on the south edge, in the mouths of the vertical channels beside the chains' slices
set west_scan {scan_en test_mode}
set east_scan {}
foreach chain {0 1 4 5 8} { lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
foreach chain {2 3 6 7 9} { lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
set scan_pitch 0.384
foreach names [list $west_scan $east_scan] mouth [list [expr {$west_x + $vertical_channel / 2.0}] \
        [expr {$east_x - $vertical_channel / 2.0}]] {
    place_row $names M5 0.25 [expr {$mouth - ([llength $names] - 1) * $scan_pitch / 2.0}] $scan_pitch
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] has no place in the plan"
    }
}

# scan flops
source flow/lib/scan.tcl
swap_scan_flops

# regions of the top's own registers
source flow/darter/regions.tcl

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
report_design_area
