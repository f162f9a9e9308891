# The cases in tests/cases/ replace a level's settings or database through FLOORPLAN_SETTINGS_<level> and
# FLOORPLAN_DB_<level>, and FLOORPLAN_LEVELS narrows the levels checked.
set faults {}
proc fault {level text} {
    lappend ::faults "$level: $text"
}

set levels {slc rec darter}
if {[info exists ::env(FLOORPLAN_LEVELS)]} {
    set levels $::env(FLOORPLAN_LEVELS)
}

# utilization of the partitions, spares, taps and macros included, at placement: the clock tree, hold
# buffers and repair at global route add about 7 points (slc-grt-2), so the placed figure lies at most that
# far below the target
set utilization_target 56.0
set utilization_growth 8.0
# repair may size a scan flop up, so any drive of the scan flop passes
set scan_flop_family SDFHx*_ASAP7_75t_*
set edge_tolerance 0.01
set clock_corner_distance 10.0

# The top keeps its settings in one file, which is read by a Tcl interpreter of its own. The partitions set
# theirs beside the steps that use them, so their plain settings are read from the setup and floorplan scripts.
proc settings_of {level} {
    if {$level eq "darter"} {
        set files [list flow/darter/settings.tcl]
    } else {
        set files [list flow/$level/setup.tcl flow/$level/floorplan.tcl]
    }
    if {[info exists ::env(FLOORPLAN_SETTINGS_$level)]} {
        set files [list $::env(FLOORPLAN_SETTINGS_$level)]
    }
    set values {}
    if {$level eq "darter"} {
        set reader [interp create]
        $reader eval [list source [lindex $files 0]]
        foreach name [$reader eval {info globals}] {
            if {![$reader eval [list array exists $name]]} {
                dict set values $name [$reader eval [list set $name]]
            }
        }
        interp delete $reader
        return $values
    }
    foreach file $files {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^set (\w+) ([^\s\[\]$]+)$} $line -> name value]} {
                dict set values $name $value
            }
        }
        close $handle
    }
    return $values
}

proc locked_layer {level} {
    set handle [open signoff/$level.limits.toml]
    set text [read $handle]
    close $handle
    if {![regexp {\ntop_layer\s*=\s*"(M\d)"} $text -> layer]} {
        error "no routing top_layer in signoff/$level.limits.toml"
    }
    return $layer
}

proc database_of {level} {
    if {[info exists ::env(FLOORPLAN_DB_$level)]} {
        return $::env(FLOORPLAN_DB_$level)
    }
    foreach stage {final 4_place 3_place} {
        if {[file exists build/$level/$stage.odb]} {
            return build/$level/$stage.odb
        }
    }
    error "no placed database in build/$level"
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc layer_number {name} { return [string range $name 1 end] }

# edge of a pin: north, south, east, west or inside
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set pins [$bterm getBPins]
    if {![llength $pins]} { return none }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set tolerance [expr {$::edge_tolerance * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {abs([$box yMax] - [$die yMax]) <= $tolerance} { return north }
    if {abs([$box yMin] - [$die yMin]) <= $tolerance} { return south }
    if {abs([$box xMax] - [$die xMax]) <= $tolerance} { return east }
    if {abs([$box xMin] - [$die xMin]) <= $tolerance} { return west }
    return inside
}

proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc pin_layer {bterm} {
    return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc expect_side {level pattern side} {
    set found 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr found
        set actual [pin_side $bterm]
        if {$actual ne $side} {
            fault $level "pin [$bterm getName] is on the $actual side, planned $side"
        }
    }
    if {!$found} {
        fault $level "no pin matches $pattern"
    }
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# rows must keep clear of every macro by its halo
proc expect_keepout {level halo_x halo_y} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set x1 [expr {$x1 - $halo_x + 0.001}]
        set y1 [expr {$y1 - $halo_y + 0.001}]
        set x2 [expr {$x2 + $halo_x - 0.001}]
        set y2 [expr {$y2 + $halo_y - 0.001}]
        foreach row [$block getRows] {
            lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
            if {$rx1 < $x2 && $rx2 > $x1 && $ry1 < $y2 && $ry2 > $y1} {
                fault $level "row [$row getName] lies inside the keep-out of [$inst getName]"
                break
            }
        }
    }
}

proc check_common {level settings} {
    set block [ord::get_db_block]

    # routing layers
    set locked [locked_layer $level]
    if {![dict exists $settings max_layer]} {
        fault $level "the settings give no max_layer"
    } elseif {[dict get $settings max_layer] ne $locked} {
        fault $level "routing reaches [dict get $settings max_layer], the lock states $locked"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} {
            fault $level "pin [$bterm getName] is not placed"
            continue
        }
        if {[layer_number [pin_layer $bterm]] > [layer_number $locked]} {
            fault $level "pin [$bterm getName] is on [pin_layer $bterm], above $locked"
        }
    }

    # scan flops
    set plain 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match $::scan_flop_family $master]} {
            if {[incr plain] <= 5} {
                fault $level "[$inst getName] is a $master, not a scan flop"
            }
        }
    }
    if {$plain > 5} {
        fault $level "[expr {$plain - 5}] more flops are not scan flops"
    }
}

proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
    return [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
}

proc check_utilization {level} {
    set value [utilization]
    puts [format "CHECKED %s: utilization %.1f%%" $level $value]
    if {$value > $::utilization_target || $value < $::utilization_target - $::utilization_growth} {
        fault $level [format "placed utilization %.1f%%, planned %.0f%% less at most %.0f points" $value $::utilization_target $::utilization_growth]
    }
}

# macros whose instance name carries an index, as {index inst}
proc indexed_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map [list \\ {}] [$inst getName]]
        if {[regexp $pattern $name -> index]} {
            lappend found [list $index $inst]
        }
    }
    return $found
}

proc check_slc {settings} {
    set block [ord::get_db_block]
    lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
    check_utilization slc

    # each pool's pair in the north half, pool 0 west, pins facing across the channel
    set pairs {}
    foreach entry [indexed_macros {^g_pool\[(\d)\]}] {
        lassign $entry pool inst
        dict lappend pairs $pool $inst
    }
    if {[lsort [dict keys $pairs]] ne {0 1}} {
        fault slc "expected macro pairs of pools 0 and 1, found [dict keys $pairs]"
        return
    }
    dict for {pool insts} $pairs {
        if {[llength $insts] != 2} {
            fault slc "pool $pool has [llength $insts] macros, planned 2"
            continue
        }
        set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
        foreach inst $insts orient {MY R0} {
            lassign [box_um [$inst getBBox]] x1 y1 x2 y2
            if {[$inst getOrient] ne $orient} {
                fault slc "[$inst getName] is [$inst getOrient], planned $orient so that its pins face the pin channel"
            }
            if {$y1 < ($dy1 + $dy2) / 2.0} {
                fault slc "[$inst getName] reaches into the south half"
            }
            set west_half [expr {($x1 + $x2) / 2.0 < ($dx1 + $dx2) / 2.0}]
            if {$west_half != ($pool == 0)} {
                fault slc "[$inst getName] of pool $pool is in the wrong half"
            }
        }
    }
    expect_keepout slc [dict get $settings pin_keepout] [dict get $settings macro_halo]

    # pins
    expect_side slc evt* south
    expect_side slc req_* east
    expect_side slc ret* east
    set clock [$block findBTerm clk]
    lassign [pin_centre $clock] x y
    set distance [expr {abs($dx2 - $x) + abs($y - $dy1)}]
    if {[pin_side $clock] ni {south east} || $distance > $::clock_corner_distance} {
        fault slc [format "clk is %.1f um from the south-east corner, the one nearest the die centre" $distance]
    }
}

proc check_rec {settings} {
    set block [ord::get_db_block]
    lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
    check_utilization rec

    # four banks in one row in the south half: 0 and 2 west, 1 and 3 east, each pair facing across its channel
    set banks [lsort -index 0 [indexed_macros {g_bank\[(\d)\]}]]
    if {[llength $banks] != 4} {
        fault rec "found [llength $banks] banks, planned 4"
        return
    }
    set row_y [um [[[lindex $banks 0 1] getBBox] yMin]]
    set bank_top 0.0
    foreach entry $banks {
        lassign $entry index inst
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set bank_top [expr {max($bank_top, $y2)}]
        if {abs($y1 - $row_y) > 0.001} {
            fault rec "bank $index is not in the row of bank 0"
        }
        if {($y1 + $y2) / 2.0 > ($dy1 + $dy2) / 2.0} {
            fault rec "bank $index is not in the south half"
        }
        set west [expr {($x1 + $x2) / 2.0 < ($dx1 + $dx2) / 2.0}]
        if {$west != ($index in {0 2})} {
            fault rec "bank $index is on the wrong side"
        }
        dict set column $index [list $x1 [$inst getOrient]]
    }
    foreach pair {{0 2} {1 3}} {
        set ordered [lsort -real -index 1 [lmap bank $pair {list $bank {*}[dict get $column $bank]}]]
        lassign $ordered west east
        if {[lindex $west 2] ne "MY" || [lindex $east 2] ne "R0"} {
            fault rec "banks [lindex $west 0] and [lindex $east 0] ([lindex $west 2], [lindex $east 2]) do not face each other across their channel"
        }
    }
    expect_keepout rec [dict get $settings pin_keepout] [dict get $settings macro_halo]

    # pins
    expect_side rec axi_* north
    foreach slice {0 1 2 3} side {west east west east} {
        expect_side rec s${slice}_* $side
        foreach bterm [$block getBTerms] {
            if {![string match s${slice}_* [$bterm getName]]} continue
            lassign [pin_centre $bterm] x y
            if {$y < $bank_top} {
                fault rec "pin [$bterm getName] is beside the bank row, planned above it"
                break
            }
        }
    }
}

proc check_darter {settings} {
    set block [ord::get_db_block]
    lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
    set width [expr {$dx2 - $dx1}]
    set height [expr {$dy2 - $dy1}]
    if {abs($width - 2 * $height) > 0.01} {
        fault darter [format "outline %.3f x %.3f um is not 2:1" $width $height]
    }

    # blocks in their corners and orientations, the rec on the centre line from the south edge
    set boxes {}
    dict for {name orient} [dict get $settings block_orient] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault darter "no block $name"
            continue
        }
        if {[$inst getOrient] ne $orient} {
            fault darter "$name is [$inst getOrient], planned $orient"
        }
        dict set boxes $name [box_um [$inst getBBox]]
    }
    if {[dict size $boxes] != 5} return
    lassign [dict get $boxes u_slc0] a_x1 a_y1 a_x2 a_y2
    lassign [dict get $boxes u_slc1] b_x1 b_y1 b_x2 b_y2
    lassign [dict get $boxes u_slc2] c_x1 c_y1 c_x2 c_y2
    lassign [dict get $boxes u_slc3] d_x1 d_y1 d_x2 d_y2
    lassign [dict get $boxes u_rec] r_x1 r_y1 r_x2 r_y2
    set limit [dict get $settings channel_limit]
    set gaps [list \
        "west edge" [expr {$a_x1 - $dx1}] "west edge" [expr {$c_x1 - $dx1}] \
        "east edge" [expr {$dx2 - $b_x2}] "east edge" [expr {$dx2 - $d_x2}] \
        "north edge" [expr {$dy2 - $a_y2}] "north edge" [expr {$dy2 - $b_y2}] \
        "south edge" [expr {$c_y1 - $dy1}] "south edge" [expr {$d_y1 - $dy1}] "south edge" [expr {$r_y1 - $dy1}] \
        "west vertical channel" [expr {$r_x1 - $a_x2}] "west vertical channel" [expr {$r_x1 - $c_x2}] \
        "east vertical channel" [expr {$b_x1 - $r_x2}] "east vertical channel" [expr {$d_x1 - $r_x2}] \
        "west centre channel" [expr {$a_y1 - $c_y2}] "east centre channel" [expr {$b_y1 - $d_y2}] \
        "north channel" [expr {$dy2 - $r_y2}]]
    foreach {name gap} $gaps {
        if {$gap < -0.001 || $gap > $limit + 0.001} {
            fault darter [format "%s is %.3f um, planned 0 to %.1f um" $name $gap $limit]
        }
    }
    foreach {name gap} [list "south edge" [expr {$r_y1 - $dy1}] "north edge" [expr {$dy2 - $a_y2}]] {
        if {$gap > 0.1} {
            fault darter [format "blocks stand %.3f um from the %s, planned flush" $gap $name]
        }
    }
    if {abs(($r_x1 + $r_x2) / 2.0 - ($dx1 + $dx2) / 2.0) > 0.1} {
        fault darter "the rec is off the vertical centre line"
    }
    foreach {name x y} [list u_slc0 $a_x1 $a_y1 u_slc1 $b_x1 $b_y1 u_slc2 $c_x1 $c_y1 u_slc3 $d_x1 $d_y1] {
        set west [expr {$x < $r_x1}]
        set north [expr {$y > ($dy1 + $dy2) / 2.0 - 1.0}]
        set planned_west [expr {$name in {u_slc0 u_slc2}}]
        set planned_north [expr {$name in {u_slc0 u_slc1}}]
        if {$west != $planned_west || $north != $planned_north} {
            fault darter "$name is not in its corner"
        }
    }
    expect_keepout darter [dict get $settings block_halo] [dict get $settings block_halo]

    # pins: events west in lane order from the north, AXI, interrupt, clocks and resets north, scan south
    expect_side darter evt* west
    set previous_low ""
    for {set lane 0} {$lane < 8} {incr lane} {
        set ys {}
        foreach bterm [$block getBTerms] {
            if {[string match evt${lane}_* [$bterm getName]]} {
                lappend ys [lindex [pin_centre $bterm] 1]
            }
        }
        if {![llength $ys]} continue
        set high [tcl::mathfunc::max {*}$ys]
        if {$previous_low ne "" && $high >= $previous_low} {
            fault darter "lane $lane's pins are not all south of lane [expr {$lane - 1}]'s"
        }
        set previous_low [tcl::mathfunc::min {*}$ys]
    }
    foreach pattern {axi_* err_irq clk aclk rst_n aresetn} {
        expect_side darter $pattern north
    }
    foreach pattern {scan_in* scan_out* scan_en test_mode} {
        expect_side darter $pattern south
    }
}

# each level is read in an openroad session of its own
if {![info exists ::env(FLOORPLAN_LEVEL)]} {
    set failed 0
    foreach level $levels {
        set ::env(FLOORPLAN_LEVEL) $level
        if {[catch {exec openroad -no_init -exit [info script] 2>@1} output]} {
            set failed 1
        }
        foreach line [split $output \n] {
            if {[regexp {^(FAULT|CHECKED) } $line]} { puts $line }
        }
    }
    unset ::env(FLOORPLAN_LEVEL)
    if {$failed} {
        puts "floorplan check failed"
        exit 1
    }
    puts "floorplan check: [join $levels {, }] as planned"
    exit 0
}

set level $::env(FLOORPLAN_LEVEL)
if {[catch {
    set settings [settings_of $level]
    set database [database_of $level]
    read_db $database
    puts "CHECKED $level: $database"
    check_common $level $settings
    check_$level $settings
} message]} {
    fault $level "check could not run: $message"
}
foreach line $faults {
    puts "FAULT $line"
}
exit [expr {[llength $faults] ? 1 : 0}]
