# -----------------------------------------------------------------------------
# endpoints.tcl : unconstrained endpoints, with unread inputs apart
# -----------------------------------------------------------------------------

# An input port that nothing reads starts no path, and the timer lists it
# among the unconstrained endpoints once its input delay names a reference
# pin. Such ports are listed as unread inputs and fail nothing; every other
# unconstrained endpoint is a miss.
proc unread_input {name} {
  set port [get_ports -quiet [list $name]]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    return 1
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}]
}

# Returns {unconstrained unread}, two lists of names. A line that is neither
# the count nor one name stops the check.
proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set unconstrained {}
  set unread {}
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {unconstrained endpoint|^\[INFO } $line]} {
      continue
    }
    if {[llength $line] != 1} {
      error "endpoints: unparsed line '$line' from check_setup"
    }
    if {[unread_input $line]} {
      lappend unread $line
    } else {
      lappend unconstrained $line
    }
  }
  return [list $unconstrained $unread]
}
