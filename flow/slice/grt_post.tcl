# -----------------------------------------------------------------------------
# grt_post.tcl : scan_en tree on the global routes, then reports
# -----------------------------------------------------------------------------

# =============================================================================
# scan_en tree
# =============================================================================

# The tree was sized on placement estimates after the clock tree step and
# kept since. On the global routes its far flops saw up to 233 ps of slew
# against the 200 ps limit, so it is freed, repaired once more on the routes'
# parasitics with the enable free, and kept again.
set block [ord::get_db_block]

proc scan_enable_tree {block} {
  set cells {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
        lappend nets $out
      }
    }
  }
  return $cells
}

foreach inst [scan_enable_tree $block] {
  $inst setDoNotTouch 0
}

unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

set kept 0
foreach inst [scan_enable_tree $block] {
  $inst setDoNotTouch 1
  incr kept
}
utl::info FLW 917 "grt: $kept buffers and inverters of the scan_en tree repaired and kept"

# The stock step wrote its guides before this hook.
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# =============================================================================
# Reports
# =============================================================================

set ::report_stage grt
source $::env(SLICE_ROOT)/flow/report_stage.tcl
