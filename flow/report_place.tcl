# -----------------------------------------------------------------------------
# report_place.tcl : placed timing, cell mix and DEF of a level
# -----------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
set summary $reports/placed_summary.txt

estimate_parasitics -placement

# =============================================================================
# Timing at the slow corner
# =============================================================================

report_worst_slack -max -digits 1 >  $summary
report_tns -digits 1              >> $summary
report_checks -path_delay max -group_path_count 1000 -format end -slack_max 0 > $reports/placed_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/placed_paths.txt

# =============================================================================
# Cells and area
# =============================================================================

set counts [dict create cells 0 macros 0 flops 0 scan_flops 0 clock_gates 0 slvt 0 lvt 0 rvt 0]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
    continue
  }
  dict incr counts cells
  switch -glob $name {
    SDFH*   { dict incr counts scan_flops; dict incr counts flops }
    DFF*    { dict incr counts flops }
    ICG*    { dict incr counts clock_gates }
  }
  switch -glob $name {
    *_75t_SL { dict incr counts slvt }
    *_75t_L  { dict incr counts lvt }
    *_75t_R  { dict incr counts rvt }
  }
}

set out [open $summary a]
dict for {key value} $counts {
  puts $out [format "%-12s %d" $key $value]
}
puts $out [format "%-12s %.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $out
report_design_area >> $summary

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
