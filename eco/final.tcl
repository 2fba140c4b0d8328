# -----------------------------------------------------------------------------
# final.tcl : extraction, hand-off files and figures after the ECO
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set out $::env(ECO_FINAL)
set design [$block getName]
file mkdir [file dirname $out]

eco_write_figures $::env(ECO_REPORTS)/after.txt after

# =============================================================================
# Hand-off files
# =============================================================================

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

write_db $out.odb
write_def $out.def
write_verilog -remove_cells $physical $out.v
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $out.spef
write_sdc $out.sdc

# =============================================================================
# Limits
# =============================================================================

# Sign-off checks the slew of the scan_en tree, which the modes hold constant.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORTS)/electrical.txt
set_case_analysis 0 [get_ports scan_en]
