source scripts/level.tcl

set channel_limit 10.0

# The blocks are placed at the floorplan and never move, so the newest top database serves until
# the final one exists. A stage of an earlier run can outlive the run, so the choice is by time.
proc top_database {} {
    if {[info exists ::env(TARGETS_DB_darter)] || [file exists build/darter/final.odb]} {
        return [database_of darter]
    }
    set databases [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} \
        [glob -nocomplain build/darter/*.odb]]
    if {![llength $databases]} {
        error "no database in build/darter"
    }
    return [lindex $databases 0]
}

# whether the grid cells of columns i1 to i2 - 1 and rows j1 to j2 - 1 are all free
proc free {i1 i2 j1 j2} {
    for {set i $i1} {$i < $i2} {incr i} {
        for {set j $j1} {$j < $j2} {incr j} {
            if {$::taken($i,$j)} { return 0 }
        }
    }
    return 1
}

run_check {
    set database [top_database]
    read_db $database
    set block [ord::get_db_block]

    # blocks and the die, in um
    set die [$block getDieArea]
    set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    if {![llength $boxes]} {
        error "$database holds no block"
    }

    # grid of every block and die edge: each cell of it is wholly free or wholly taken
    lassign $die_box die_x1 die_y1 die_x2 die_y2
    set xs [list $die_x1 $die_x2]
    set ys [list $die_y1 $die_y2]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach x [list $x1 $x2] {
            if {$x > $die_x1 && $x < $die_x2} { lappend xs $x }
        }
        foreach y [list $y1 $y2] {
            if {$y > $die_y1 && $y < $die_y2} { lappend ys $y }
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set columns [expr {[llength $xs] - 1}]
    set rows [expr {[llength $ys] - 1}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set taken($i,$j) 0
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
                    set taken($i,$j) 1
                    break
                }
            }
        }
    }

    # A channel is a free rectangle that cannot grow on any side, and its width is its shorter side.
    # Where two channels meet, every free rectangle through the junction is as narrow as one of them,
    # so a junction never reads wider than the wider channel.
    set channels {}
    for {set i1 0} {$i1 < $columns} {incr i1} {
        for {set i2 [expr {$i1 + 1}]} {$i2 <= $columns} {incr i2} {
            for {set j1 0} {$j1 < $rows} {incr j1} {
                for {set j2 [expr {$j1 + 1}]} {$j2 <= $rows} {incr j2} {
                    if {![free $i1 $i2 $j1 $j2]} break
                    if {($i1 > 0 && [free [expr {$i1 - 1}] $i1 $j1 $j2]) ||
                        ($i2 < $columns && [free $i2 [expr {$i2 + 1}] $j1 $j2]) ||
                        ($j1 > 0 && [free $i1 $i2 [expr {$j1 - 1}] $j1]) ||
                        ($j2 < $rows && [free $i1 $i2 $j2 [expr {$j2 + 1}]])} {
                        continue
                    }
                    set x1 [lindex $xs $i1]
                    set x2 [lindex $xs $i2]
                    set y1 [lindex $ys $j1]
                    set y2 [lindex $ys $j2]
                    set dx [expr {$x2 - $x1}]
                    set dy [expr {$y2 - $y1}]
                    lappend channels [list [expr {min($dx, $dy)}] [expr {max($dx, $dy)}] $x1 $y1 $x2 $y2]
                }
            }
        }
    }

    checked [format "%d blocks and %d channels in %s" [llength $boxes] [llength $channels] $database]
    foreach channel [lsort -real -decreasing -index 0 $channels] {
        lassign $channel width length x1 y1 x2 y2
        set text [format "channel %.3f um wide, %.1f um long, from (%.3f, %.3f) to (%.3f, %.3f)" \
            $width $length $x1 $y1 $x2 $y2]
        checked $text
        if {$width > $channel_limit + 0.0005} {
            fault [format "%s, wider than %.0f um" $text $channel_limit]
        }
    }
}
