source scripts/level.tcl

# The specification sets 56% as a target, not a bound, so 2 points either side of it pass.
set utilization_target 56.0
set utilization_band 2.0

run_check {
    set database [database_of $level]
    read_db $database
    set block [ord::get_db_block]

    # cells, spares, taps and macros, without fill or decap
    set areas {cells 0.0 spares 0.0 taps 0.0 macros 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} continue
        if {[$master isBlock]} {
            set kind macros
        } elseif {$type eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[string match spare_* [plain_name $inst]]} {
            set kind spares
        } else {
            set kind cells
        }
        dict set areas $kind [expr {[dict get $areas $kind] + [area_um2 $master]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {[dict get $areas cells] == 0.0 || $core_area == 0.0} {
        error "$database holds no placed cells or no core"
    }

    set used [tcl::mathop::+ {*}[dict values $areas]]
    set utilization [expr {100.0 * $used / $core_area}]
    checked [format "utilization %.2f%% (%.0f%% within %.0f points) in %s" \
        $utilization $utilization_target $utilization_band $database]
    checked [format "cells %.1f, spares %.1f, taps %.1f, macros %.1f of %.1f um2 core" \
        {*}[dict values $areas] $core_area]
    if {abs($utilization - $utilization_target) > $utilization_band} {
        fault [format "utilization %.2f%%, outside %.0f%% within %.0f points" \
            $utilization $utilization_target $utilization_band]
    }
}
