# -----------------------------------------------------------------------------
# routed_wire_removed.tcl : one routed signal net loses its wires
# -----------------------------------------------------------------------------

foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    puts "case: wires of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
