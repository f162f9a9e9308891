# Each script checks one level, named by LEVEL. TARGETS_DB_<level> replaces the level's final database
# and TARGETS_OUT_<level> the folder that its records are written to.
set level $::env(LEVEL)
set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc checked {text} {
    puts "CHECKED $::level: $text"
}

proc database_of {level} {
    set path build/$level/final.odb
    if {[info exists ::env(TARGETS_DB_$level)]} {
        set path $::env(TARGETS_DB_$level)
    }
    if {![file exists $path]} {
        error "no database $path"
    }
    return $path
}

proc output_of {level} {
    if {[info exists ::env(TARGETS_OUT_$level)]} {
        return $::env(TARGETS_OUT_$level)
    }
    return build/$level
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_um2 {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc plain_name {inst} {
    return [string map [list \\ {}] [$inst getName]]
}

# cells in rows that carry logic: no macro, tap, fill or decap
proc is_logic_cell {master} {
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# the body runs as one step, so that an error in it is reported as a fault of the level
proc run_check {body} {
    if {[catch {uplevel #0 $body} message]} {
        fault "check could not run: $message"
    }
    foreach line $::faults {
        puts "FAULT $::level: $line"
    }
    exit [expr {[llength $::faults] ? 1 : 0}]
}
