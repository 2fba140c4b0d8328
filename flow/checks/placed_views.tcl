# -----------------------------------------------------------------------------
# placed_views.tcl : netlist and estimated parasitics of a placed level
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# A bad case for the checks edits the layout before anything is written
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

# =============================================================================
# Netlist
# =============================================================================

write_verilog $::env(OUT_DIR)/netlist.v

# =============================================================================
# Parasitics
# =============================================================================

# Placed only, so the wires are estimated from pin locations with the
# platform's layer values. The routed level's SPEF takes the place of this one.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/estimated.spef

puts "views: [llength [[ord::get_db_block] getInsts]] instances written to $::env(OUT_DIR)"
