# -----------------------------------------------------------------------------
# views.tcl : abstract LEF and one corner's timing view
# -----------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set design [[ord::get_db_block] getName]
set ::clock_tree_built $::env(VIEW_TREE)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top adds its own latency up to the pin, so the view holds only the
# slice's tree.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
