package require json
source scripts/level.tcl

# A cell in a partition sees the drop of the top grid at the partition pins and the drop of the
# partition grid on top of it, so the worst partition is added to the top for each rail.
set rail_limit 2.0
set rails {VDD VSS}
set partitions {slc rec}

proc report_of {part} {
    if {[info exists ::env(TARGETS_REPORT_$part)]} {
        return $::env(TARGETS_REPORT_$part)
    }
    return build/signoff/$part/report.json
}

# drop of each rail as a share of the supply, from the items of signoff's ir check
proc drops_of {part} {
    set path [report_of $part]
    if {![file exists $path]} {
        error "no report $path for $part"
    }
    set handle [open $path]
    set report [json::json2dict [read $handle]]
    close $handle
    if {[dict get $report name] ne $part} {
        error "$path is the report of [dict get $report name], not $part"
    }
    if {"ir" in [dict get $report not_run] || ![dict exists $report checks ir]} {
        error "the ir check was not run in $path"
    }

    # a report of another database is stale
    set database build/$part/final.odb
    if {[info exists ::env(TARGETS_DB_$part)]} {
        set database $::env(TARGETS_DB_$part)
    }
    if {![dict exists $report inputs $database]} {
        checked "$path does not name $database, so the two were not compared"
    } elseif {![file exists $database]} {
        checked "$database does not exist, so $path was not compared with it"
    } elseif {[lindex [exec sha256sum $database] 0] ne [dict get $report inputs $database]} {
        error "$path was made from an earlier $database"
    }

    set drops {}
    set listed {}
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(.+)$} [dict get $item name] -> rail] || $rail ni $::rails} continue
        lappend listed $rail
        set text [dict get $item text]
        if {[dict get $item status] eq "error"} {
            fault "the $rail drop of $part was not measured ($text)"
        } elseif {[regexp {^([0-9.eE+-]+) % \(at most [0-9.]+\)} $text -> share] && [string is double -strict $share]} {
            dict set drops $rail $share
        } else {
            fault "the $rail drop of $part cannot be read from '$text' in $path"
        }
    }
    foreach rail $::rails {
        if {$rail ni $listed} {
            fault "$path holds no $rail drop"
        }
    }
    return $drops
}

run_check {
    set drops {}
    foreach part [list darter {*}$partitions] {
        if {[catch {drops_of $part} result]} {
            fault $result
        } else {
            dict set drops $part $result
        }
    }

    # a rail is added up only when every level gives its drop
    foreach rail $rails {
        if {![dict exists $drops darter $rail]} continue
        set worst ""
        foreach part $partitions {
            if {![dict exists $drops $part $rail]} {
                set worst ""
                break
            }
            set share [dict get $drops $part $rail]
            if {$worst eq "" || $share > [dict get $drops $worst $rail]} {
                set worst $part
            }
        }
        if {$worst eq ""} continue
        set top_share [dict get $drops darter $rail]
        set worst_share [dict get $drops $worst $rail]
        set sum [expr {$top_share + $worst_share}]
        checked [format "%s drop %.3f%% (at most %.1f%%), the top's %.3f%% and %s's %.3f%%" \
            $rail $sum $rail_limit $top_share $worst $worst_share]
        if {$sum > $rail_limit} {
            fault [format "the %s drop of the top and %s adds up to %.3f%%, more than %.1f%%" \
                $rail $worst $sum $rail_limit]
        }
    }
}
