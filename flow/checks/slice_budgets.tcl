# -----------------------------------------------------------------------------
# slice_budgets.tcl : minimum input budgets read from the slice SDC
# -----------------------------------------------------------------------------

# Each group names the slice constraints' variable that holds its minimum
# input delay, and the slice ports that the variable applies to.
set budget_groups {
  cfg    cfg_hold_share   {cfg_*}
  stat   stat_hold_share  {stat_addr*}
  drain  drain_hold_share {drain}
  ring   ring_hold_share  {in_valid in_data* out_credit}
  memory hold_share       {mrsp_valid mrsp_write mrsp_id* mrsp_data* mrsp_err mrsp_last mreq_credit}
}

# The slice SDC is run in an interpreter of its own, in which only the port
# delays are recorded, so that the minimum each port gets is read as the SDC
# applies it and not from the text.
proc slice_sdc_minimums {sdc} {
  set reader [interp create]
  $reader eval {
    set delays {}
    set clocks {}
    proc source {file} {}
    proc unknown {args} {}
    proc get_ports {args} { list ports [lindex $args end] }
    proc at_mean_arrival {clock} { lappend ::clocks $clock; list -clock $clock }
    proc set_input_delay {args} { lappend ::delays $args }
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    error "flat: cannot run $sdc for its budgets: $message"
  }
  set variables {}
  foreach name [$reader eval {info vars}] {
    if {[$reader eval [list array exists $name]]} continue
    dict set variables $name [$reader eval [list set $name]]
  }
  set minimums {}
  foreach call [$reader eval {set delays}] {
    set sides {}
    set values {}
    for {set index 0} {$index < [llength $call]} {incr index} {
      set word [lindex $call $index]
      switch -- $word {
        -clock - -reference_pin { incr index }
        -min - -max { lappend sides $word }
        default {
          if {![string match -* $word]} { lappend values $word }
        }
      }
    }
    if {[llength $sides] > 0 && "-min" ni $sides} continue
    lassign $values delay ports
    if {[lindex $ports 0] ne "ports" || ![string is double -strict $delay]} {
      interp delete $reader
      error "flat: cannot read set_input_delay $call in $sdc"
    }
    lappend minimums [list [lindex $ports 1] $delay]
  }
  set clocks [lsort -unique [$reader eval {set clocks}]]
  interp delete $reader
  return [list $variables $minimums $clocks]
}

# The minimum that the last matching set_input_delay gives a port, or "" for none
proc port_minimum {minimums port} {
  set found ""
  foreach entry $minimums {
    lassign $entry patterns delay
    foreach pattern $patterns {
      if {[string match $pattern $port] || [string match $pattern [regsub {\[[0-9]+\]$} $port ""]]} {
        set found $delay
      }
    }
  }
  return $found
}

if {![info exists ::env(SLICE_SDC)] || $::env(SLICE_SDC) eq ""} {
  error "flat: SLICE_SDC is not set"
}
set slice_sdc $::env(SLICE_SDC)
if {![file readable $slice_sdc]} {
  error "flat: cannot read $slice_sdc"
}
lassign [slice_sdc_minimums $slice_sdc] sdc_variables sdc_minimums sdc_clocks
if {[llength $sdc_clocks] != 1} {
  error "flat: $slice_sdc takes its port budgets from clocks {$sdc_clocks}, not one"
}
set budget_clock [lindex $sdc_clocks 0]

set budgets {}
foreach {group variable patterns} $budget_groups {
  if {![dict exists $sdc_variables $variable]} {
    error "flat: $slice_sdc sets no $variable, the minimum budget of group $group"
  }
  set budget [dict get $sdc_variables $variable]
  if {![string is double -strict $budget]} {
    error "flat: $variable in $slice_sdc is '$budget', not a number"
  }
  dict set budgets $group $budget
}
