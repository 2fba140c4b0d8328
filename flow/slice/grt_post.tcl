# -----------------------------------------------------------------------------
# grt_post.tcl : slack and clock after global routing
# -----------------------------------------------------------------------------

set ::report_stage grt
source $::env(SLICE_ROOT)/flow/report_stage.tcl
