# -----------------------------------------------------------------------------
# pins.tcl : slice pins on the spine-facing (south) edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle [expr {$width / 2}]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc edge_span {from to} {
  format "bottom:%.2f-%.2f" $from $to
}

# =============================================================================
# Interface groups, west to east
# =============================================================================

# Request and response links, towards the west end of the spine
set link_ports [ports_like {in_* out_*}]
set_io_pin_constraint -pin_names $link_ports -region [edge_span 2 64]

# Configuration, statistics, drain, reset and test, either side of the clock
set control_west [ports_like {cfg_* drain drained}]
set control_east [ports_like {stat_* rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $control_west -region [edge_span 66 [expr {$middle - 2}]]
set_io_pin_constraint -pin_names $control_east -region [edge_span [expr {$middle + 2}] 118]

# Clock at the centre, where the top's tree delivers it
set_io_pin_constraint -pin_names clk -region [edge_span [expr {$middle - 1}] [expr {$middle + 1}]]

# Memory link, towards the memory port at the east end
set memory_ports [ports_like {mreq_* mrsp_*}]
set_io_pin_constraint -pin_names $memory_ports -region [edge_span 120 [expr {$width - 2}]]

set grouped [concat $link_ports $control_west $control_east clk $memory_ports]
if {[llength [lsort -unique $grouped]] != [llength [ports_like *]]} {
  error "pins: [expr {[llength [ports_like *]] - [llength $grouped]}] ports belong to no interface group"
}
