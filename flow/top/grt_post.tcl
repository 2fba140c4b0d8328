# -----------------------------------------------------------------------------
# grt_post.tcl : slack, clock and limits after global routing
# -----------------------------------------------------------------------------

# Second hold pass. The flow's repair after global routing stops adding hold
# buffers at 20% of the instances, which the padding of the slices' input
# budgets can reach before every endpoint has its margin. This pass keeps the
# same margins, under the lower port input delay that grt_pre.tcl set, with
# room up to 30%, and routes the nets that it changed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent 30 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# the SDC as written, without the repair's lower port input delay
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

set ::report_stage grt
source $::env(TOP_ROOT)/flow/report_stage.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/grt_electrical.txt
