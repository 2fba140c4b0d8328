# -----------------------------------------------------------------------------
# grt_post.tcl : slack, clock and limits after global routing
# -----------------------------------------------------------------------------

# the SDC as written, without the repair's lower port input delay
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

set ::report_stage grt
source $::env(TOP_ROOT)/flow/report_stage.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/grt_electrical.txt
