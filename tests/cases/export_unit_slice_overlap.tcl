# ==============================================================================
# export_unit_slice_overlap.tcl: slice 1 moved down onto slice 0
# ==============================================================================

read_db $::env(GOOD_DB)

set block [ord::get_db_block]
set slice [$block findInst u_slice1]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation $x [expr {$y - 8640}]
$slice setPlacementStatus FIRM

write_db $::env(BAD_DB)
