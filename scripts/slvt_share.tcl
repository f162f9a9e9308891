source scripts/level.tcl

set slvt_limit 25.0

run_check {
    set database [database_of $level]
    read_db $database

    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![is_logic_cell $master]} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    if {!$cells} {
        error "$database holds no standard cell"
    }

    set share [expr {100.0 * $slvt / $cells}]
    checked [format "SLVT on %d of %d standard cells, %.2f%% (at most %.0f%%) in %s" $slvt $cells $share $slvt_limit $database]
    if {$share > $slvt_limit} {
        fault [format "SLVT on %.2f%% of the standard cells, more than %.0f%%" $share $slvt_limit]
    }
}
