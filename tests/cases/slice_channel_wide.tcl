# -----------------------------------------------------------------------------
# slice_channel_wide.tcl : slot 0 pin channel widened to 14 um
# -----------------------------------------------------------------------------

# Bank 1 of slot 0 moves 2 um east, over the halo of its neighbour.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" &&
      [regexp {bank\\?\[1\\?\].*slot\\?\[0\\?\]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * $dbu}] $y
  }
}
