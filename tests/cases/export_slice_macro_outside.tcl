# ==============================================================================
# export_slice_macro_outside.tcl: east bank moved past the core edge
# ==============================================================================

read_db $::env(GOOD_DB)

set block [ord::get_db_block]
set macro [$block findInst {g_bank[5].u_sram.u_macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {[[$block getCoreArea] xMax] - 1000}] $y
$macro setPlacementStatus FIRM

write_db $::env(BAD_DB)
