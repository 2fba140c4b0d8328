# -----------------------------------------------------------------------------
# input_hold.tcl : the slices' input hold budget against flat timing
# -----------------------------------------------------------------------------

# A report, not a check. The slice is hardened with minimum input delays
# after its mean clock arrival (hold_share and the group budgets in the
# slice's constraints), and hold repair pads the short paths from its inputs
# up to them. Timed flat, with both levels' netlists and wires, each group of
# slice inputs below gets the worst hold path to each endpoint that its pins
# reach in any slice, and the part of that path's delay that lies in hold
# buffers. Their difference estimates the hold slack that the path would
# have without the padding: the slack of the path with the buffers' delay
# taken out, which leaves the other cells' load and slew as they are. A path
# that cannot be read stops the report.

source [file join [file dirname [info script]] flat_design.tcl]

set report $::env(REPORT)
set ::path_limit 20000

# Port groups of the slice, as its constraints name them
set groups {
  cfg        {cfg_*}
  stat       {stat_addr*}
  drain      {drain}
  ring       {in_valid in_data* out_credit}
  memory     {mrsp_valid mrsp_write mrsp_id* mrsp_data* mrsp_err mrsp_last mreq_credit}
}

# The layout tool numbers the path ends of a session in one series and makes
# the handles of an end's points from its number. The points of ends 1,024
# to 2,047 get handles between 2^31 and 2^32, and get_property then fails on
# every one of them, with a list of properties that names the one asked for.
# One search of more paths than that takes up the range before the groups.
# A case may set spare_paths to 0 before this script.
if {![info exists ::spare_paths]} {
  set ::spare_paths 2100
}
if {$::spare_paths > 0} {
  set spare [find_timing_paths -path_delay min -group_path_count $::spare_paths -endpoint_path_count 1]
  if {[llength $spare] < 2048} {
    error "flat: input hold: the spare search found [llength $spare] paths, fewer than 2,048"
  }
  unset spare
}

# The pin and arrival of every point of a path. A path that cannot be read
# is searched again to its endpoint, a few times, before the report stops.
proc path_points {end pins} {
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_property $end endpoint]
  set slack [get_property $end slack]
  for {set search 0} {$search < 3} {incr search} {
    set points [get_property $end points]
    set read {}
    foreach point $points {
      if {[catch {list [get_property $point pin] [get_property $point arrival]} fields]} {
        set read {}
        break
      }
      lappend read $fields
    }
    if {[llength $read] > 0 && [llength $read] == [llength $points]} {
      return [list $read $search]
    }
    set end [find_timing_paths -path_delay min -through $pins -to $stop -endpoint_path_count 1]
    if {[llength $end] != 1 || [get_full_name [get_property $end startpoint]] ne $start
        || [get_property $end slack] != $slack} {
      error "flat: input hold: the path $start -> [get_full_name $stop] is not found again"
    }
  }
  error "flat: input hold: the points of the path $start -> [get_full_name $stop] could not be read"
}

set file [open $report w]
puts $file "Worst hold path through each group of slice inputs, mode $::env(MODE), corner $::env(CORNER)"
puts $file ""

foreach {group patterns} $groups {
  set pins {}
  foreach slice $slices {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $slice/$pattern] {
        if {[get_property $pin direction] eq "input"} {
          lappend pins $pin
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "flat: no slice input pins match group $group"
  }
  # The worst hold path to each endpoint reached through the group
  set ends [find_timing_paths -path_delay min -through $pins \
              -group_path_count $::path_limit -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "flat: no hold path through group $group"
  }
  set worst ""
  set bare ""
  set queried 0
  foreach end $ends {
    set slack [get_property $end slack]
    set padding 0.0
    set last ""
    set listing {}
    lassign [path_points $end $pins] points again
    if {$again > 0} {
      incr queried
    }
    foreach point $points {
      lassign $point pin arrival
      set name [get_full_name $pin]
      set step [expr {$last eq "" ? 0.0 : $arrival - $last}]
      # A hold buffer's output pin carries its cell and its input wire
      if {[regexp {/hold[0-9]+/[A-Z]+$} $name] && [get_property $pin direction] eq "output"} {
        set padding [expr {$padding + $step}]
      }
      lappend listing [format "  %8.1f %8.1f  %s" $step $arrival $name]
      set last $arrival
    }
    set entry [list $slack $padding [expr {$slack - $padding}] \
                 [get_full_name [get_property $end startpoint]] \
                 [get_full_name [get_property $end endpoint]] $listing]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst $entry
    }
    if {$bare eq "" || [lindex $entry 2] < [lindex $bare 2]} {
      set bare $entry
    }
  }
  set count [llength $ends]
  if {$count >= $::path_limit} {
    error "flat: input hold $group: $count endpoints, the limit of the search; more may exist"
  }
  puts "flat: input hold $group: $count paths read, $queried of them on a second search"
  foreach {label entry} [list "worst slack" $worst "least slack without hold buffers" $bare] {
    lassign $entry slack padding without start stop listing
    set line [format "flat: input hold %s, %s of %d endpoints: %s -> %s, slack %.1f ps, hold buffers %.1f ps, without them %.1f ps" \
                $group $label $count $start $stop $slack $padding $without]
    puts $line
    puts $file $line
    puts $file "      step  arrival  pin (ps)"
    puts $file [join $listing \n]
    puts $file ""
  }
}
close $file
puts "INPUT HOLD done, report $report"
