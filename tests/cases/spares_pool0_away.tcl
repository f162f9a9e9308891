# the spare cluster of pool 0 moved 25 um east, away from its P4 stage
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set shift [expr {25 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![string match spare_pool0_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
}
write_db $::env(CASE_OUT)
