# -----------------------------------------------------------------------------
# repair.tcl : setup, hold and limits under the variant kit
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# Masters, places and states of the start, by instance
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers
set_global_routing_layer_adjustment $signal_bottom-$signal_top 0.25
global_route -start_incremental

# scan_en is held constant in both modes, and its tree is dont_touch, so it is
# repaired in neither. Limits are repaired with the wires' new capacitance.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Clock nets are left alone by repair_design. The driver of a clock net with
# a pin within the slew margin of the clock-path limit takes the next larger
# drive of its function and threshold. Drives are read from the cell names
# (x6p67 is 6.67), because the clock gates of several drives share one area.
proc drive_of {name} {
  if {![regexp {x([0-9]+)(p([0-9]+))?} $name -> whole - fraction]} {
    return 0
  }
  return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}

proc stronger_cell {master} {
  set suffix [lindex [regexp -inline {_ASAP7_75t_\w+$} $master] 0]
  set drive [drive_of $master]
  set best ""
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
    set name [get_name $cell]
    set cell_drive [drive_of $name]
    if {![string match *$suffix $name] || [get_property $cell dont_use] || $cell_drive <= $drive} {
      continue
    }
    if {$best eq "" || $cell_drive < $best_drive} {
      set best $name
      set best_drive $cell_drive
    }
  }
  return $best
}

set drivers [dict create]
if {$::env(ECO_CLOCK_SLEW) ne ""} {
  set slew_bound [expr {$::env(ECO_CLOCK_SLEW) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] slew_max] > $slew_bound} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
        break
      }
    }
  }
}
foreach inst [dict values $drivers] {
  set master [[$inst getMaster] getName]
  set stronger [stronger_cell $master]
  if {$stronger eq "" || [$inst isDoNotTouch]} {
    utl::warn ECO 5 "clock driver [$inst getName] ($master) has no stronger twin"
    continue
  }
  replace_cell [$inst getName] $stronger
  utl::info ECO 6 "clock driver [$inst getName] $master to $stronger"
}

# Each check is repaired only where some scene misses its margin. The
# repair would otherwise pad thousands of endpoints that already meet it.
proc worst_of {kind} {
  set worst 1e9
  foreach scene $::eco_scenes {
    set worst [expr {min($worst, [sta::worst_slack -$kind -scene $scene])}]
  }
  return $worst
}
if {[worst_of max] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
}
if {[worst_of min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# =============================================================================
# Legalization
# =============================================================================

# Cells of the start that kept their master are locked, so that only new and
# resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Every net of a new, resized or moved cell loses its wires and is routed
# again, because its pins have changed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info ECO 3 "[llength $changed] new or resized cells, [dict size $touched] nets to route again"

set file [open $::env(ECO_REPORTS)/repair.txt w]
puts $file "changed cells [llength $changed]"
puts $file "nets to route [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $file "net $name"
}
close $file

eco_write_figures $::env(ECO_REPORTS)/repaired.txt repaired
write_db $::env(ECO_DB_OUT)
