# -----------------------------------------------------------------------------
# grt_post.tcl : slack, clock and limits after global routing
# -----------------------------------------------------------------------------

set ::report_stage grt
source $::env(TOP_ROOT)/flow/report_stage.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/grt_electrical.txt
