# -----------------------------------------------------------------------------
# routed.tcl : a routed level's database against the landing rules
# -----------------------------------------------------------------------------
#
# One corner a session. At the slow corner the database itself is checked as
# well: constraints that match nothing, unconstrained endpoints, macro
# placement, supply pins, unrouted nets and the router's violation count. At
# every corner the worst slack of the corner's check (setup at slow, hold at
# fast) must not be negative, unless signoff/pending lists LEVEL:slack.
#
# Environment: LEVEL, DB, SDC, SPEF, LIBS, CORNER (slow or fast), ROUTE_LOG,
# PENDING, REPORT, optional EDIT (a script that spoils the database, for the
# check's own failing cases).

foreach name {LEVEL DB SDC SPEF LIBS CORNER ROUTE_LOG PENDING REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "routed: $name is not set"
  }
}
foreach file [concat $::env(DB) $::env(SDC) $::env(SPEF) $::env(LIBS) $::env(ROUTE_LOG) $::env(PENDING)] {
  if {![file readable $file]} {
    error "routed: cannot read $file"
  }
}

set level  $::env(LEVEL)
set corner $::env(CORNER)
set report $::env(REPORT)
set failures {}
set listed {}

source [file join [file dirname [info script]] endpoints.tcl]

proc note {text} {
  global report
  set file [open $report a]
  puts $file $text
  close $file
}
close [open $report w]

# =============================================================================
# Design, constraints and parasitics
# =============================================================================

read_db $::env(DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}
# Port delays count from the mean clock arrival of the built tree, which the
# SDC finds with the extracted wires, as sign-off does
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# =============================================================================
# Database checks, at the slow corner
# =============================================================================

if {$corner eq "slow"} {
  # Unconstrained endpoints; unread inputs are listed apart
  lassign [unconstrained_endpoints] unconstrained unread
  foreach name $unconstrained {
    note "unconstrained endpoint $name"
  }
  foreach name $unread {
    note "unread input $name"
  }
  if {[llength $unconstrained] > 0} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
  }

  # Macros: placed and fixed, inside the die, on the manufacturing grid, in
  # a legal orientation and clear of each other. The slice's macro row ends
  # 4.5 nm above the core, inside the die's edge ring.
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bad_macros 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend problems "off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {[llength $problems] > 0} {
      incr bad_macros
      note "illegal macro $name: [join $problems {, }]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr bad_macros
        note "illegal macro [[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {$bad_macros > 0} {
    lappend failures "$bad_macros illegal macro placements"
  }
  note "macros [llength $macros]"

  # Every supply pin of every instance on a net
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 20} {
          note "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      incr open_supplies
      note "supply net $net_name has no grid"
    }
  }
  if {$open_supplies > 0} {
    lappend failures "$open_supplies unconnected supply pins or nets"
  }

  # Every signal and clock net with two or more pins carries wires
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        note "unrouted net [$net getName]"
      }
    }
  }
  if {$unrouted > 0} {
    lappend failures "$unrouted unrouted nets"
  }

  # The router's own count of violations, from the last line that gives it
  set file [open $::env(ROUTE_LOG)]
  set violations ""
  foreach line [split [read $file] "\n"] {
    regexp {Number of violations = ([0-9]+)} $line -> violations
  }
  close $file
  if {$violations eq ""} {
    error "routed: no violation count in $::env(ROUTE_LOG)"
  }
  note "router violations $violations"
  if {$violations > 0} {
    lappend failures "$violations router violations"
  }

  # Standard cells legal on their rows
  if {[catch {check_placement -verbose} message]} {
    note "placement: $message"
    lappend failures "illegal standard cell placement"
  }
}

# =============================================================================
# Slack of the corner's check
# =============================================================================

set kind [expr {$corner eq "slow" ? "max" : "min"}]
with_output_to_variable text { report_worst_slack -$kind -digits 1 }
if {![regexp {(-?[0-9.]+|INF)\s*$} [string trim $text] -> slack]} {
  error "routed: no figure in '[string trim $text]'"
}
with_output_to_variable text { report_tns -$kind -digits 1 }
if {![regexp {(-?[0-9.]+|INF)\s*$} [string trim $text] -> tns]} {
  error "routed: no figure in '[string trim $text]'"
}
report_checks -path_delay $kind -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report

if {$slack eq "INF"} {
  lappend failures "no path was timed"
} elseif {$slack < 0} {
  set file [open $::env(PENDING)]
  set pending [read $file]
  close $file
  if {[regexp -line "^${level}:slack(:\\S*)?\\s" $pending]} {
    puts "routed: $level $corner negative slack $slack ps is listed in signoff/pending"
  } else {
    lappend failures "[expr {$kind eq "max" ? "setup" : "hold"}] slack $slack ps, TNS $tns ps, not in signoff/pending"
  }
}

puts [format "routed: %-9s %-5s %s slack %7s ps  TNS %9s ps" $level $corner \
  [expr {$kind eq "max" ? "setup" : "hold "}] $slack $tns]
if {[llength $failures] > 0} {
  puts "ROUTED FAIL $level $corner: [join $failures {, }]"
  exit 1
}
puts "ROUTED PASS $level $corner"
