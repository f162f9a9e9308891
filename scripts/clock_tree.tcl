source scripts/level.tcl
source flow/lib/settings.tcl
source flow/lib/open.tcl

set level_clocks {slc {clk} rec {clk aclk} darter {clk aclk}}

proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc format_row {clock kind values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $count $low $mean $high [expr {$high - $low}]]
}

run_check {
    set database [database_of $level]
    set reports [output_of $level]/reports
    file mkdir $reports

    # slow corner, with each partition at the top by its own slow view
    if {$level eq "darter"} {
        source flow/darter/settings.tcl
        source $platform/liberty_suppressions.tcl
        foreach lib [cell_libs SS] {
            read_liberty $lib
        }
        foreach partition {slc rec} {
            set lib build/$partition/${partition}_ss.lib
            if {[info exists ::env(TARGETS_LIB_$partition)]} {
                set lib $::env(TARGETS_LIB_$partition)
            }
            read_liberty $lib
        }
    } else {
        source flow/$level/setup.tcl
        read_timing SS
    }
    read_db $database

    # extracted parasitics on a routed database, else estimates from the placement
    if {[routed]} {
        set spef $reports/clock_tree.spef
        extract $spef
        read_spef $spef
        file delete $spef
        set parasitics "extracted parasitics"
    } else {
        set_layers
        estimate_parasitics -placement
        set parasitics "parasitics estimated from the placement"
    }
    set ::clock_tree_built 1
    read_sdc flow/$level/func.sdc
    set_propagated_clock [all_clocks]

    # rising-edge arrivals at the clock pins of registers and macros, late at SS
    set rows {}
    foreach clock [dict get $level_clocks $level] {
        if {![llength [get_clocks -quiet $clock]]} {
            fault "the SDC defines no clock $clock"
            continue
        }
        set arrivals {registers {} macros {}}
        set missing 0
        # a macro with pins on both clocks is listed under each, with all of its clock pins
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                incr missing
                continue
            }
            dict lappend arrivals $kind $arrival
        }
        if {![llength [dict get $arrivals registers]]} {
            fault "$clock reaches no register"
            continue
        }
        if {$missing} {
            fault "$missing clock pins of $clock have no arrival"
        }
        foreach kind {registers macros} {
            if {[llength [dict get $arrivals $kind]]} {
                lappend rows [format_row $clock $kind [dict get $arrivals $kind]]
            }
        }
    }

    set file $reports/clock_tree.txt
    set handle [open $file w]
    puts $handle "clock tree of $level at SS, late, with $parasitics, from $database"
    puts $handle [format "%-6s %-10s %6s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps skew_ps]
    foreach row $rows {
        puts $handle $row
    }
    close $handle
    foreach row $rows {
        checked $row
    }
    checked "clock tree figures in $file"
}
