# -----------------------------------------------------------------------------
# bumps.tcl : supply feed points of the bump array
# -----------------------------------------------------------------------------

# tclsh bumps.tcl TOP.def SLICE.lef prints the [power] sources of the
# sign-off configuration, one point on every M9 strap of a rail under each
# bump pad.

set file [open [lindex $argv 0]]
set def [read $file]
close $file
set file [open [lindex $argv 1]]
set lef [read $file]
close $file

regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> - - die_x die_y
set die_width  [expr {$die_x / double($dbu)}]
set die_height [expr {$die_y / double($dbu)}]

# =============================================================================
# Slices' supply lines
# =============================================================================

# A slice draws its current over its M6 pin straps, whose centres lie on one
# line down the slice. The line's place comes from the slice's abstract, and
# the slices' columns from their placements, which are all unmirrored in x.
if {![regexp {PIN VDD\M(.*?)END VDD} $lef -> pin]} {
  error "bumps: no pin VDD in [lindex $argv 1]"
}
set pin_left  Inf
set pin_right -Inf
foreach {- x1 x2} [regexp -all -inline {RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $pin] {
  set pin_left  [expr {min($pin_left, $x1)}]
  set pin_right [expr {max($pin_right, $x2)}]
}
set pin_centre [expr {($pin_left + $pin_right) / 2.0}]

set columns {}
foreach {- x orient} [regexp -all -inline {\- \S+ lme_slice \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \) (\S+)} $def] {
  if {$orient ni {N FS}} {
    error "bumps: a slice placed $orient, mirrored in x"
  }
  lappend columns [expr {$x / double($dbu)}]
}
set columns [lsort -real -unique $columns]
if {[llength $columns] < 2} {
  error "bumps: fewer than two columns of slices in [lindex $argv 0]"
}
set slice_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set centre_line [expr {[lindex $columns 0] + $pin_centre}]

# =============================================================================
# Bump array
# =============================================================================

# The bumps stand on a triangular lattice of columns a seventh of the slice
# pitch apart, one column on every slice's supply line. Along a column they
# stand 35.4 um apart and alternate between the rails, starting with VDD at
# 12 um; every other column is shifted by half that. No two pads are then
# closer than 35.4 um, and each rail has a bump on every slice's line every
# 70.8 um, and on the next columns 31 um to each side. A pad is 16 um wide
# and lies inside the die.
set column_pitch [expr {$slice_pitch / 7.0}]
set row_pitch    35.4
set first_row    12.0
set pad          16.0

set bumps [dict create VDD {} VSS {}]
set column [expr {int(ceil(($pad / 2 - $centre_line) / $column_pitch))}]
for {} {$centre_line + $column * $column_pitch + $pad / 2 <= $die_width} {incr column} {
  set bump_x [expr {$centre_line + $column * $column_pitch}]
  set shift  [expr {($column % 2) ? $row_pitch / 2 : 0.0}]
  for {set row 0} {1} {incr row} {
    set bump_y [expr {$first_row + $shift + $row * $row_pitch}]
    if {$bump_y + $pad / 2 > $die_height} {
      break
    }
    dict lappend bumps [expr {$row % 2 ? "VSS" : "VDD"}] [list $bump_x $bump_y]
  }
}

# =============================================================================
# Straps
# =============================================================================

set specials [string range $def [string first "\nSPECIALNETS" $def] [string first "\nEND SPECIALNETS" $def]]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  if {![regexp -indices "\n\\s*- $net " $specials start]} {
    error "bumps: no special net $net in [lindex $argv 0]"
  }
  set start [lindex $start 0]
  set end [string length $specials]
  regexp -indices -start [expr {$start + 1}] {\n\s*- } $specials end
  set text [string range $specials $start [lindex $end 0]]
  foreach {- x y1 y2} [regexp -all -inline {M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)} $text] {
    dict lappend straps $net [list [expr {$x / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
  if {[llength [dict get $straps $net]] == 0} {
    error "bumps: no M9 straps of $net in [lindex $argv 0]"
  }
}

# =============================================================================
# Feed points
# =============================================================================

puts "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach bump [dict get $bumps $net] {
    lassign $bump bump_x bump_y
    foreach strap [dict get $straps $net] {
      lassign $strap x y1 y2
      if {abs($x - $bump_x) <= $pad / 2 && $bump_y >= $y1 && $bump_y <= $y2} {
        lappend points [list $x $bump_y]
      }
    }
  }
  set points [lsort -real -index 1 [lsort -real -index 0 $points]]
  set lines [lmap point $points { format {["M9", %.3f, %.1f]} {*}$point }]
  puts "sources.$net = \["
  puts "  [join $lines ",\n  "]"
  puts "\]"
}
