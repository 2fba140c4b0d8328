# -----------------------------------------------------------------------------
# input_budget.tcl : slice input hold budgets against flat arrivals
# -----------------------------------------------------------------------------

# =============================================================================
# Mean clock arrival of each slice
# =============================================================================

# The earliest and latest arrival of the rising edge of a clock at a pin
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Rising-edge registers inside each slice, less macros, clock gates and
# dividers, as the slice's constraints count them
set clock_means {}
set register_pins [all_registers -rise_clock $budget_clock -edge_triggered -clock_pins]
foreach slice $slices {
  set total 0.0
  set count 0
  set untimed 0
  foreach pin $register_pins {
    if {![string match $slice/* [get_full_name $pin]]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set divider 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} { set divider 1 }
    }
    if {$divider} continue
    set times [rise_arrival $pin $budget_clock]
    if {$times eq ""} {
      incr untimed
      continue
    }
    set total [expr {$total + ([lindex $times 0] + [lindex $times 1]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "flat: no register of $slice is clocked by the rise of $budget_clock"
  }
  dict set clock_means $slice [expr {$total / $count}]
  puts [format "flat: budget %-8s mean %s arrival %.1f ps over %d registers, %d without a rising clock arrival" \
    $slice $budget_clock [dict get $clock_means $slice] $count $untimed]
}

# =============================================================================
# Earliest arrival at each slice input
# =============================================================================

# The earliest arrival of any launch from the rise of the clock, over both
# data edges
proc earliest_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set least ""
  set others 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) (\S)\) r (\S+):\S+ f (\S+):\S+$} [string trim $line] -> launch edge rise fall]} {
      error "flat: cannot read the arrival '$line' at [get_full_name $pin]"
    }
    if {$launch ne $clock || $edge ne "^"} {
      incr others
      continue
    }
    foreach time [list $rise $fall] {
      if {$time ne "---" && ($least eq "" || $time < $least)} { set least $time }
    }
  }
  return [list $least $others]
}

# The timer keeps no arrival of its own at a hierarchical pin, and
# report_arrival there gives that of some leaf pin of the net. Each slice
# input is therefore taken at the output of the cell that drives its net,
# which leaves out the top's wire up to the pin and so errs early. The
# earliest arrival at the slice's own cells on that net, which adds the
# slice's wire, is given beside it.
set budget_failures {}
set budget_lines {}
set budget_listing {}
foreach {group variable patterns} $budget_groups {
  set budget [dict get $budgets $group]
  set least ""
  set unloaded {}
  set other_clocks 0
  set pin_count 0
  foreach slice $slices {
    set mean [dict get $clock_means $slice]
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $slice/$pattern] {
        if {[get_property $pin direction] eq "input"} { lappend pins $pin }
      }
    }
    if {[llength $pins] == 0} {
      error "flat: $slice has no input pins of group $group ($patterns)"
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set port [string range $name [string length $slice/] end]
      set minimum [port_minimum $sdc_minimums $port]
      if {$minimum eq ""} {
        lappend budget_failures "$port has no minimum input delay in $slice_sdc"
        continue
      }
      if {$minimum != $budget} {
        lappend budget_failures "$port gets a minimum of $minimum ps in $slice_sdc, not $variable ($budget ps)"
        continue
      }
      incr pin_count
      set loads {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        lappend unloaded $name
        continue
      }
      set inside ""
      foreach load $loads {
        lassign [earliest_arrival $load $budget_clock] time others
        incr other_clocks $others
        if {$time ne "" && ($inside eq "" || $time < $inside)} { set inside $time }
      }
      set drivers [lsort -unique [lmap edge [get_timing_edges -to [lindex $loads 0]] {
        get_full_name [get_property $edge from_pin]
      }]]
      if {[llength $drivers] != 1} {
        lappend budget_failures "$name has drivers {$drivers}, not one"
        continue
      }
      set driver [lindex $drivers 0]
      lassign [earliest_arrival [get_pins $driver] $budget_clock] outside others
      incr other_clocks $others
      if {$outside eq "" || $inside eq ""} {
        lappend budget_failures "$name has no arrival from the rise of $budget_clock"
        continue
      }
      set margin [expr {$outside - $mean}]
      set entry [list $margin [expr {$inside - $mean}] $name $driver]
      lappend budget_listing [format "  %-7s %8.1f %8.1f  %-28s %s" $group $margin [lindex $entry 1] $name $driver]
      if {$least eq "" || $margin < [lindex $least 0]} { set least $entry }
    }
  }
  if {$least eq ""} {
    error "flat: no input of group $group has an arrival"
  }
  lassign $least margin inside name driver
  lappend budget_lines [format "flat: budget %-6s least %7.1f ps at %s (driven by %s, %.1f ps at the slice's cells), budget %s ps, %d pins, %d without loads, %d arrivals from other clocks" \
    $group $margin $name $driver $inside $budget $pin_count [llength $unloaded] $other_clocks]
  if {[llength $unloaded] > 0} {
    lappend budget_listing "  $group pins that drive no cell in their slice: [join $unloaded { }]"
  }
  if {$margin < $budget} {
    lappend budget_failures [format "%s input %s arrives %.1f ps after its mean clock, under its %s ps budget" $group $name $margin $budget]
  }
}
set budget_failures [lsort -unique $budget_failures]
foreach line $budget_lines {
  puts $line
}

set file [open $report a]
puts $file "\nSlice inputs after each slice's mean $budget_clock arrival (ps): group, at the pin, at the slice's cells, pin, driver"
puts $file [join $budget_listing \n]
close $file
