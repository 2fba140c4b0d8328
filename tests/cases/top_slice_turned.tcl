# -----------------------------------------------------------------------------
# top_slice_turned.tcl : a south-row slice left R0, a bad floorplan
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lme_slice"} continue
  lassign [$inst getLocation] x y
  if {$y < 100000} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    break
  }
}
