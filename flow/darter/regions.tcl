# Each group of the top's registers is fenced into the channel where the plan puts it for global placement.
# The fences leave the ends of the channels free for the logic that joins the groups.
set margin 20.0
set centre_top [expr {$slice_height + $centre_channel}]
set regions [dict create \
    lanes_west [list $edge_margin $slice_height [expr {$west_x - $margin}] $centre_top] \
    lanes_east [list [expr {$east_x + $margin}] $slice_height [expr {$die_width - $edge_margin}] $centre_top] \
    bus_west [list $west_x $margin [expr {$west_x + $vertical_channel}] [expr {$rec_height - $margin}]] \
    bus_east [list [expr {$east_x - $vertical_channel}] $margin $east_x [expr {$rec_height - $margin}]] \
    north [list [expr {$west_x + $vertical_channel}] $rec_height [expr {$east_x - $vertical_channel}] $die_height]]

# Lanes 2, 3, 6 and 7 feed the east slices. Their slice stage sits in the east centre channel and their pin
# stage at the top of the west vertical channel, so that each half of the route is an L that the north channel
# carries past the rec.
set members {
    lanes_west {{g_lane\[[0145]\].u_lane.*}}
    lanes_east {{g_lane\[[2367]\].u_lane.out_*}}
    bus_west {{g_bus\[[02]\].u_bus.*}}
    bus_east {{g_bus\[[13]\].u_bus.*}}
    north {u_axi_slice.* u_core_reset_sync.* u_axi_reset_sync.* core_reset_* axi_reset_* bus_enable* err_irq*}
}

dict for {name box} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    dict set region_of $name [odb::dbGroup_create $region $name]
}

set counts {}
foreach inst [$block getInsts] {
    set name [string map [list \\ {}] [$inst getName]]
    dict for {group patterns} $members {
        foreach pattern $patterns {
            if {[string match $pattern $name] && [$inst findITerm QN] ne "NULL"} {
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

# The logic that serves one group alone joins it: a gate whose loads are all in the group, or whose drivers
# all are. Left outside, it would be kept out of the fence and pulled far from its registers.
proc group_of_terms {inst direction} {
    set found ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] && $direction eq "loads"} { return "" }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$direction eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            set group [[$other getInst] getGroup]
            if {$group eq "NULL"} { return "" }
            if {$found ne "" && $found ne $group} { return "" }
            set found $group
        }
    }
    return $found
}

set joined 1
set added 0
while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
        set group [group_of_terms $inst loads]
        if {$group eq ""} { set group [group_of_terms $inst drivers] }
        if {$group ne ""} {
            $group addInst $inst
            incr joined
            incr added
        }
    }
}
puts "regions: $added gates joined their registers"

# The pin stage of the east lanes is packed into the rows at the top of the west vertical channel and held
# there through global placement. A fence that small makes the global placer diverge.
set turn_cells {}
foreach inst [$block getInsts] {
    set name [string map [list \\ {}] [$inst getName]]
    if {![string match {g_lane\[[2367]\].u_lane.pin_*} $name] || [$inst findITerm QN] eq "NULL"} continue
    lappend turn_cells $inst
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
        set cell [$load getInst]
        if {$cell ne $inst && [string match INV* [[$cell getMaster] getName]]} {
            lappend turn_cells $cell
        }
    }
}
set turn_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [um $west_x] && [$box xMax] <= [um [expr {$west_x + $vertical_channel}]]} {
        lappend turn_rows [list [$box yMin] $row]
    }
}
set site [um $site_width]
set turn_rows [lsort -integer -decreasing -index 0 $turn_rows]
set next [lindex $turn_cells 0]
foreach entry $turn_rows {
    lassign $entry y row
    set box [$row getBBox]
    set x [expr {[$box xMin] + 4 * $site}]
    while {[llength $turn_cells]} {
        set inst [lindex $turn_cells 0]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > [$box xMax] - 4 * $site} break
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        set turn_cells [lrange $turn_cells 1 end]
    }
    if {![llength $turn_cells]} break
}
if {[llength $turn_cells]} {
    error "[llength $turn_cells] cells of the east lanes' pin stage found no row"
}
