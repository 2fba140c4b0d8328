# -----------------------------------------------------------------------------
# slice_macro_turned.tcl : bank 1 of slot 0 turned R0, a bad floorplan
# -----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" &&
      [regexp {bank\\?\[1\\?\].*slot\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
