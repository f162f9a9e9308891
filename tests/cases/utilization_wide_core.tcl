# the core widened and heightened by a fifth with the cells as they are, about a third less utilization
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set grow_x [expr {[$core dx] / 5}]
set grow_y [expr {[$core dy] / 5}]
$block setDieArea [odb::Rect wide_die [$die xMin] [$die yMin] [expr {[$die xMax] + $grow_x}] [expr {[$die yMax] + $grow_y}]]
$block setCoreArea [odb::Rect wide_core [$core xMin] [$core yMin] [expr {[$core xMax] + $grow_x}] [expr {[$core yMax] + $grow_y}]]
write_db $::env(CASE_OUT)
