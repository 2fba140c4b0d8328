# -----------------------------------------------------------------------------
# insertion.tcl : clock insertion delay to every flop and macro
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CORNER)
set limit  650.0
set_propagated_clock [all_clocks]

proc level_of {name} {
  if {[regexp {^(u_slice[0-5])/} $name -> slice]} {
    return $slice
  }
  return lme_top
}

# =============================================================================
# Clock tree
# =============================================================================

# A sink whose clock net, or whose clock gate's clock net, has no cell
# driving it takes the clock straight from a port, so its level has no tree
# and every latency below would be an ideal one.
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      return [get_property $pin instance]
    }
  }
  return ""
}

set sinks [all_registers -clock_pins]
set nets [dict create]
foreach pin $sinks {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict lappend nets [get_full_name $net] $pin
  }
}

set untreed [dict create]
dict for {name pins} $nets {
  set driver [net_driver [get_nets $name]]
  if {$driver ne "" && [string match ICG* [get_property $driver ref_name]]} {
    set driver [net_driver [get_nets -of_objects [get_pins [get_full_name $driver]/CLK]]]
  }
  if {$driver eq ""} {
    foreach pin $pins {
      dict incr untreed [level_of [get_full_name $pin]]
    }
  }
}

# =============================================================================
# Latency
# =============================================================================

set worst  [dict create]
set counts [dict create]
set missing 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e9} {
    incr missing
    continue
  }
  set level [level_of $name]
  if {![dict exists $worst $level] || $arrival > [lindex [dict get $worst $level] 0]} {
    dict set worst $level [list $arrival $name]
  }
  dict incr counts $level
}

# =============================================================================
# Verdict
# =============================================================================

set failures {}
puts [format "insertion: %-8s %-9s %7s %12s %8s  %s" corner level sinks "no tree" "max ps" "worst sink"]
foreach level [lsort [dict keys $worst]] {
  lassign [dict get $worst $level] arrival name
  set bare 0
  if {[dict exists $untreed $level]} {
    set bare [dict get $untreed $level]
  }
  puts [format "insertion: %-8s %-9s %7d %12d %8.1f  %s" \
    $corner $level [dict get $counts $level] $bare $arrival $name]
  if {$bare > 0} {
    lappend failures "$level has no clock tree ($bare sinks fed from a port)"
  }
  if {$arrival > $limit} {
    lappend failures [format "%s insertion %.1f ps, at most %.0f" $level $arrival $limit]
  }
}
if {$missing > 0} {
  lappend failures "$missing sinks without a clock arrival"
}
if {[dict size $worst] != 7} {
  lappend failures "[dict size $worst] levels with clock sinks, expected 7"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "insertion: FAIL $failure"
  }
  puts "INSERTION FAIL $corner"
  exit 1
}
puts "INSERTION PASS $corner"
