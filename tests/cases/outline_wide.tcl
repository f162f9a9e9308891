# the die widened by 2 um, an aspect ratio of about 2.01
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect wide_die [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * [$block getDbUnitsPerMicron]}] [$die yMax]]
write_db $::env(CASE_OUT)
