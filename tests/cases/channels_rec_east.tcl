# the rec moved 4 um east of the centre line, so the west vertical channel is about 12 um wide
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set rec [$block findInst u_rec]
lassign [$rec getLocation] x y
$rec setPlacementStatus PLACED
$rec setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(CASE_OUT)
