# -----------------------------------------------------------------------------
# route.tcl : detailed routing of the repaired nets, then fillers
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# =============================================================================
# Routing
# =============================================================================

# A pin without an access point (DRT-1231) can stop the router on a net that
# the repair never touched. The nets that the error names lose their wires
# too, and the router runs once more.
set route_args [list -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck 0
  foreach name [regexp -all -inline {net \S+} $message] {
    set net [$block findNet [lindex $name 1]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stuck
    }
  }
  utl::warn ECO 4 "detailed_route stopped on a pin without access, $stuck more nets routed again"
  detailed_route {*}$route_args
}

# =============================================================================
# Fillers
# =============================================================================

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB_OUT)
