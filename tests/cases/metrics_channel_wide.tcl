# u_bank0 moved 16 um north, which opens a 20 um channel above u_bank1
set block [ord::get_db_block]
set bank [$block findInst u_bank0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + 16 * [$block getDbUnitsPerMicron]}]
