# -----------------------------------------------------------------------------
# final_post.tcl : slack and clock of the extracted final layout
# -----------------------------------------------------------------------------

set ::report_stage final
source $::env(SLICE_ROOT)/flow/report_stage.tcl

# Sign-off checks the slew of the scan_en tree, which the modes hold constant.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/final_electrical.txt
set_case_analysis 0 [get_ports scan_en]
