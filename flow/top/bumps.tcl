# -----------------------------------------------------------------------------
# bumps.tcl : supply feed points of the bump array
# -----------------------------------------------------------------------------

# tclsh bumps.tcl TOP.def prints the [power] sources of the sign-off
# configuration, one point on every M9 strap of a rail under each bump pad.

set file [open [lindex $argv 0]]
set def [read $file]
close $file

regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> - - die_x die_y
set die_width  [expr {$die_x / double($dbu)}]
set die_height [expr {$die_y / double($dbu)}]

# =============================================================================
# Bump array
# =============================================================================

# Each rail has its bumps on a 50 um grid, and the two grids are offset by
# half a pitch in x and y. A pad is 16 um wide.
set pitch 50.0
set pad   16.0
set first [dict create VDD 25.0 VSS 50.0]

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
  for {set bump_y [dict get $first $net]} {$bump_y + $pad / 2 <= $die_height} {set bump_y [expr {$bump_y + $pitch}]} {
    for {set bump_x [dict get $first $net]} {$bump_x + $pad / 2 <= $die_width} {set bump_x [expr {$bump_x + $pitch}]} {
      foreach strap [dict get $straps $net] {
        lassign $strap x y1 y2
        if {abs($x - $bump_x) <= $pad / 2 && $bump_y >= $y1 && $bump_y <= $y2} {
          lappend points [list $x $bump_y]
        }
      }
    }
  }
  set points [lsort -real -index 1 [lsort -real -index 0 $points]]
  set lines [lmap point $points { format {["M9", %.3f, %.1f]} {*}$point }]
  puts "sources.$net = \["
  puts "  [join $lines ",\n  "]"
  puts "\]"
}
