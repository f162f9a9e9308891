# Each group of the top's registers is held to the channel where the plan puts it. The regions are inclusive,
# so repeaters and the rest of the logic may still use every channel.
set turn_east [expr {$slice_width + $vertical_channel + 24.0}]
set regions [dict create \
    lanes_west [list 0 $slice_height $slice_width [expr {$slice_height + $centre_channel}]] \
    lanes_east [list $east_x $slice_height $die_width [expr {$slice_height + $centre_channel}]] \
    bus_west [list $slice_width 0 [expr {$slice_width + $vertical_channel}] $rec_height] \
    bus_east [list [expr {$east_x - $vertical_channel}] 0 $east_x $rec_height] \
    lanes_turn [list $slice_width $rec_height $turn_east $die_height] \
    north [list $turn_east $rec_height $east_x $die_height]]

# Lanes 2, 3, 6 and 7 feed the east slices. Their pin stage sits where they turn into the north channel and
# their slice stage in the east centre channel, so that both halves of the route are legal L shapes.
set members {
    lanes_west {{g_lane\[[0145]\].u_lane.*}}
    lanes_east {{g_lane\[[2367]\].u_lane.out_*}}
    bus_west {{g_bus\[[02]\].u_bus.*}}
    bus_east {{g_bus\[[13]\].u_bus.*}}
    lanes_turn {{g_lane\[[2367]\].u_lane.pin_*}}
    north {u_axi_slice.* u_core_reset_sync.* u_axi_reset_sync.* core_reset_* axi_reset_* bus_enable* err_irq*}
}

dict for {name box} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    dict set region_of $name $region
}

set counts {}
foreach inst [$block getInsts] {
    set name [string map [list \\ {}] [$inst getName]]
    dict for {group patterns} $members {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                [dict get $region_of $group] addInst $inst
                dict incr counts $group
                break
            }
        }
    }
}
dict for {group count} $counts {
    puts "region $group: $count registers"
}
