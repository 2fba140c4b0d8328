# -----------------------------------------------------------------------------
# outline.tcl : utilization, plain channels and aspect of a level
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# =============================================================================
# Utilization
# =============================================================================

# Macros and placed cells, taps included, over the core. Only the slice has
# a target, because its height is derived from it.
set macros {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] {*}[box_of $inst]]
  }
}

# The outline is derived again only at RTL freeze, and the placed area of an
# unchanged floorplan moved by 1.6% (about one point) between runs on later
# RTL, so 3 points are allowed either way.
if {$level eq "slice"} {
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  set target 62.0
  set tolerance 3.0
  puts [format "outline: slice utilization %.1f %%, %.0f %% within %.0f points" $utilization $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    lappend failures [format "utilization %.1f %%, %.0f %% within %.0f points" $utilization $target $tolerance]
  }
}

# =============================================================================
# Channels
# =============================================================================

# Every gap between two macros that face each other with nothing between
# them. A gap wider than the limit passes only where most of it is left to
# placement rows, since it is then a logic region and not a plain channel.
# Rows under a placement blockage do not count.
set channel_limit 12.0
set row_share 0.5

set rows      [lmap row [$block getRows] { box_of $row }]
set blockages [lmap blockage [$block getBlockages] { box_of $blockage }]

proc intersection {first second} {
  lassign $first  ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  set box [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] \
                [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
  lassign $box x1 y1 x2 y2
  if {$x2 <= $x1 || $y2 <= $y1} {
    return {}
  }
  return $box
}

proc area {box} {
  lassign $box x1 y1 x2 y2
  expr {double($x2 - $x1) * ($y2 - $y1)}
}

proc free_row_area {gap} {
  set total 0.0
  foreach row $::rows {
    set part [intersection $row $gap]
    if {$part eq ""} continue
    set total [expr {$total + [area $part]}]
    foreach blockage $::blockages {
      set covered [intersection $part $blockage]
      if {$covered ne ""} {
        set total [expr {$total - [area $covered]}]
      }
    }
  }
  return $total
}

proc blocked {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box - bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      return 1
    }
  }
  return 0
}

set channels 0
set widest 0.0
foreach first $macros {
  lassign $first name_a ax1 ay1 ax2 ay2
  foreach second $macros {
    lassign $second name_b bx1 by1 bx2 by2
    if {$name_a eq $name_b} continue

    # West to east, then south to north
    set gaps {}
    set low  [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    if {$bx1 > $ax2 && $high > $low} {
      lappend gaps [list $ax2 $low $bx1 $high [um [expr {$bx1 - $ax2}]]]
    }
    set low  [expr {max($ax1, $bx1)}]
    set high [expr {min($ax2, $bx2)}]
    if {$by1 > $ay2 && $high > $low} {
      lappend gaps [list $low $ay2 $high $by1 [um [expr {$by1 - $ay2}]]]
    }

    foreach gap $gaps {
      lassign $gap x1 y1 x2 y2 width
      set others [lsearch -all -inline -exact -not -index 0 [lsearch -all -inline -exact -not -index 0 $macros $name_a] $name_b]
      if {[blocked $x1 $y1 $x2 $y2 $others]} continue
      incr channels
      set share [expr {max(0.0, [free_row_area [list $x1 $y1 $x2 $y2]]) / [area [list $x1 $y1 $x2 $y2]]}]
      set text [format "%s to %s, %.3f um, %.0f %% free rows" $name_a $name_b $width [expr {100 * $share}]]
      if {$width <= $channel_limit + 0.0005} {
        set widest [expr {max($widest, $width)}]
        puts "outline: channel $text"
      } elseif {$share >= $row_share} {
        puts "outline: logic region $text"
      } else {
        lappend failures "plain channel $text, at most $channel_limit um"
      }
    }
  }
}
puts [format "outline: %s %d facing gaps, widest plain channel %.3f um" $level $channels $widest]
if {[llength $macros] > 1 && $channels == 0} {
  lappend failures "no gap between macros was found"
}

# =============================================================================
# Aspect ratio
# =============================================================================

# The die counts as near 4:3 while it is nearer 4:3 than the neighbouring
# formats 5:4 and 3:2, which allows 1.292 to 1.417.
set die [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
set aspect_low  [expr {(5.0 / 4 + 4.0 / 3) / 2}]
set aspect_high [expr {(4.0 / 3 + 3.0 / 2) / 2}]
puts [format "outline: %s die %.3f x %.3f um, aspect %.3f" $level $width $height $aspect]
if {$level eq "top"} {
  puts [format "outline: near 4:3 is %.3f to %.3f, nearer 4:3 than 5:4 or 3:2" $aspect_low $aspect_high]
  if {$aspect < $aspect_low || $aspect > $aspect_high} {
    lappend failures [format "aspect %.3f, near 4:3 is %.3f to %.3f" $aspect $aspect_low $aspect_high]
  }
}

# =============================================================================
# Verdict
# =============================================================================

foreach failure $failures {
  puts "outline: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "OUTLINE FAIL $level"
  exit 1
}
puts "OUTLINE PASS $level"
