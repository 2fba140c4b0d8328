# -----------------------------------------------------------------------------
# route_post.tcl : cells at the router's last violations moved and rerouted
# -----------------------------------------------------------------------------

# The router can leave a few end-of-line knots at a pin hemmed in by a strap
# or an obstruction, which its own rounds do not open. The cells named at
# the violations get two sites of room on each side and are legalized again,
# and every net of a cell that moved is routed once more with the rest held.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set text ""
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
}

set cells {}
foreach {- name} [regexp -all -inline {inst:(\S+)} $text] {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    error "route: no instance $name of the violations"
  }
  lappend cells $inst
}
set cells [lsort -unique $cells]

if {[llength $cells] > 0} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }

  set_placement_padding -instances [lmap inst $cells { $inst getName }] -left 2 -right 2
  global_route -start_incremental
  detailed_placement
  set_placement_padding -instances [lmap inst $cells { $inst getName }] -left 0 -right 0

  set nets {}
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getLocation] eq [dict get $places [$inst getName]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::info FLW 918 "route: [llength $cells] cells at the router's violations, $moved cells moved, [llength $nets] nets routed again"
  detailed_route -output_drc $report -verbose 1
}
