source scripts/level.tcl

# The top's outline must be a 2:1 rectangle. signoff names the measured sides die_width_um and
# die_height_um while the locked goal's formula asks for width_um and height_um, so the ratio is
# checked here against the goal's bounds as the limits file gives them.
proc goal_bounds {limits figure} {
    set handle [open $limits]
    set text [read $handle]
    close $handle
    foreach goal [lrange [split [string map [list {[[goal]]} \x01] $text] \x01] 1 end] {
        if {![regexp "figure = \"$figure\"" $goal]} continue
        if {![regexp {min = ([0-9.]+)} $goal -> low] || ![regexp {max = ([0-9.]+)} $goal -> high]} {
            error "goal $figure in $limits has no min and max"
        }
        return [list $low $high]
    }
    error "no goal $figure in $limits"
}

run_check {
    lassign [goal_bounds signoff/$level.limits.toml aspect_ratio] low high
    read_db [database_of $level]
    set die [[ord::get_db_block] getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set ratio [expr {$width / $height}]
    if {$ratio < $low || $ratio > $high} {
        fault [format "outline %.3f by %.3f um has an aspect ratio of %.4f, outside %s to %s" $width $height $ratio $low $high]
    } else {
        checked [format "outline %.3f by %.3f um, aspect ratio %.4f within %s to %s" $width $height $ratio $low $high]
    }
}
