# -----------------------------------------------------------------------------
# cts_post.tcl : port budgets from the tree, then repair
# -----------------------------------------------------------------------------

# Port delays count from the mean clock arrival, which the SDC takes from the
# built tree. The flow has no SDC_FILE at this step.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# scan_en is held constant in both modes, so repair never sees the slew of
# its tree, which sign-off checks all the same. The tree is repaired with the
# enable free, and with a margin for the later steps, which hold it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Later repair times nothing on the tree and would shrink its cells again,
# so they are kept as they are now.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend nets $out
      incr kept
    }
  }
}
utl::info FLW 913 "cts: $kept buffers and inverters of the scan_en tree kept"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

set ::report_stage cts
source $::env(SLICE_ROOT)/flow/report_stage.tcl
