# -----------------------------------------------------------------------------
# report.tcl : placed timing, cell mix and DEF of the top
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(KIT_LIBS) $::env(SLICE_LIB)] {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(REPORTS)
set summary $reports/summary.txt

estimate_parasitics -placement

# =============================================================================
# Timing at the slow corner
# =============================================================================

set out [open $summary w]
puts $out [format "%-14s %.1f ps" wns [worst_slack -max]]
puts $out [format "%-14s %.1f ps" tns [total_negative_slack -max]]
close $out

report_checks -path_delay max -group_path_count 2000 -format end -slack_max 0 > $reports/endpoints.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# =============================================================================
# Cells and area
# =============================================================================

set counts [dict create cells 0 macros 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 slvt 0 lvt 0 rvt 0]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  dict incr counts cells
  switch -glob $name {
    SDF*  { dict incr counts scan_flops; dict incr counts flops }
    DFF*  { dict incr counts flops }
    ICG*  { dict incr counts clock_gates }
    BUF*  { dict incr counts buffers }
    HB*   { dict incr counts buffers }
  }
  switch -glob $name {
    *_75t_SL { dict incr counts slvt }
    *_75t_L  { dict incr counts lvt }
    *_75t_R  { dict incr counts rvt }
  }
}

set out [open $summary a]
dict for {key value} $counts {
  puts $out [format "%-14s %d" $key $value]
}
puts $out [format "%-14s %.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $out
report_design_area >> $summary

write_def $::env(DEF)
