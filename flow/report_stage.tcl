# -----------------------------------------------------------------------------
# report_stage.tcl : slack, clock and cells after a layout step
# -----------------------------------------------------------------------------

# Set ::report_stage before sourcing. Parasitics are those of the step.
set summary $::env(REPORTS_DIR)/${::report_stage}_summary.txt
set out [open $summary w]
close $out

# =============================================================================
# Timing at each corner
# =============================================================================

report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
foreach corner $::env(CORNERS) {
  set out [open $summary a]
  puts $out "\ncorner $corner"
  close $out
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1 >> $summary
  report_clock_latency -clock clk -scenes $corner -digits 1 >> $summary
  report_clock_skew -clock clk -scenes $corner -digits 1 >> $summary
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${::report_stage}_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${::report_stage}_hold_paths.txt

# =============================================================================
# Cells and area
# =============================================================================

set cells 0
set buffers 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match {BUF*} $name]} {
    incr buffers
  }
}
set out [open $summary a]
puts $out [format "%-12s %d" cells $cells]
puts $out [format "%-12s %d" buffers $buffers]
close $out
report_design_area >> $summary
