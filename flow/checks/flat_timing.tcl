# -----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across both levels
# -----------------------------------------------------------------------------

# The slice's budgets are read first, so that a fault in its SDC stops the
# session before the long link
source [file join [file dirname [info script]] slice_budgets.tcl]
source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CORNER)
set mode   $::env(MODE)
set report $::env(REPORT)

# The last number that a report prints
proc reported_value {command} {
  with_output_to_variable text { uplevel 1 $command }
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?|INF|-INF)\s*$} $text -> value]} {
    error "flat: no figure in '[string trim $text]' from $command"
  }
  return $value
}

# =============================================================================
# Paths
# =============================================================================

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} -digits 1 >> $report

set setup_slack [reported_value {report_worst_slack -max -digits 1}]
set setup_tns   [reported_value {report_tns -max -digits 1}]
set hold_slack  [reported_value {report_worst_slack -min -digits 1}]
set hold_tns    [reported_value {report_tns -min -digits 1}]

# =============================================================================
# Unconstrained endpoints
# =============================================================================

source [file join [file dirname [info script]] endpoints.tcl]
lassign [unconstrained_endpoints] unconstrained unread
set unconstrained_count [llength $unconstrained]
set unread_count [llength $unread]
set listed {}
foreach name $unconstrained {
  lappend listed "unconstrained $name"
}
foreach name $unread {
  lappend listed "unread input $name"
}
if {[llength $listed] > 0} {
  set file [open $report a]
  puts $file "\n[join $listed \n]"
  close $file
}

# =============================================================================
# Slice input budgets
# =============================================================================

source [file join [file dirname [info script]] input_budget.tcl]

# =============================================================================
# Verdict
# =============================================================================

set failures $budget_failures
if {$setup_slack eq "INF" || $hold_slack eq "INF"} {
  lappend failures "no path was timed"
}
if {$setup_slack ne "INF" && $setup_slack < 0} {
  lappend failures "setup slack $setup_slack ps, TNS $setup_tns ps"
}
if {$hold_slack ne "INF" && $hold_slack < 0} {
  lappend failures "hold slack $hold_slack ps, TNS $hold_tns ps"
}
if {$unconstrained_count > 0} {
  lappend failures "$unconstrained_count unconstrained endpoints"
}

puts [format "flat: %-5s %-8s setup %8s ps  TNS %10s ps  hold %8s ps  TNS %10s ps  unconstrained %d  unread inputs %d" \
  $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns $unconstrained_count $unread_count]
if {[llength $failures] > 0} {
  puts "FLAT FAIL $mode $corner: [join $failures {, }]"
  exit 1
}
puts "FLAT PASS $mode $corner"
