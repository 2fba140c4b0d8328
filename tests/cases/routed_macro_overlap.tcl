# -----------------------------------------------------------------------------
# routed_macro_overlap.tcl : slot 1 of bank 0 moved onto slot 0
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set target [$block findInst {u_cache.g_bank\[0\].g_slot\[0\].u_slot.u_macro}]
set moved  [$block findInst {u_cache.g_bank\[0\].g_slot\[1\].u_slot.u_macro}]
lassign [$target getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1000}] $y
$moved setPlacementStatus LOCKED
