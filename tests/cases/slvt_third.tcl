# every third logic cell swapped to its SLVT twin, a third of the cells on SLVT
read_db $::env(CASE_DB)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {[incr count] % 3} continue
    set twin [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
write_db $::env(CASE_OUT)
