# -----------------------------------------------------------------------------
# input_hold.tcl : the slices' input hold budget against flat timing
# -----------------------------------------------------------------------------
#
# A report, not a check. The slice is hardened with a minimum input delay of
# 0 ps after its mean clock arrival on every input (hold_share in the
# slice's constraints), so hold repair pads every short path from a slice
# input. Timed flat, with both levels' netlists and wires, each group of
# slice inputs below gets the worst hold path to each endpoint that its pins
# reach in any slice, and the part of that path's delay that lies in hold
# buffers. Their difference estimates the hold slack that the path would
# have without the padding: the slack of the path with the buffers' delay
# taken out, which leaves the other cells' load and slew as they are.

source [file join [file dirname [info script]] flat_design.tcl]

set report $::env(REPORT)
set ::path_limit 20000

# Port groups of the slice, as its constraints name them
set groups {
  cfg        {cfg_*}
  stat       {stat_addr* drain}
  ring       {in_valid in_data* out_credit}
  memory     {mrsp_valid mrsp_write mrsp_id* mrsp_data* mrsp_err mrsp_last mreq_credit}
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
  set unread 0
  foreach end $ends {
    set slack [get_property $end slack]
    set padding 0.0
    set last ""
    set listing {}
    foreach point [get_property $end points] {
      if {[catch {get_property $point pin} pin]} {
        incr unread
        set listing {}
        break
      }
      set name [get_full_name $pin]
      set arrival [get_property $point arrival]
      set step [expr {$last eq "" ? 0.0 : $arrival - $last}]
      # A hold buffer's output pin carries its cell and its input wire
      if {[regexp {/hold[0-9]+/[A-Z]+$} $name] && [get_property $pin direction] eq "output"} {
        set padding [expr {$padding + $step}]
      }
      lappend listing [format "  %8.1f %8.1f  %s" $step $arrival $name]
      set last $arrival
    }
    if {$listing eq {}} {
      continue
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
  if {$unread > 0} {
    puts "flat: input hold $group: $unread of $count paths could not be read and are left out"
  }
  if {$count >= $::path_limit} {
    puts "flat: input hold $group: $count endpoints, the limit; more may exist"
  }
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
