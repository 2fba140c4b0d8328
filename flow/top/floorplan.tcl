# -----------------------------------------------------------------------------
# floorplan.tcl : six slice placements around the spine
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Slices
# =============================================================================

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lme_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
if {[llength $slices] != 6} {
  error "floorplan: expected 6 lme_slice instances, found [llength $slices]"
}

# Slices 0 to 2 go west to east in the north row, 3 to 5 in the south row
set slices [lmap entry [lsort -dictionary -index 0 $slices] { lindex $entry 1 }]

set master [[lindex $slices 0] getMaster]
set slice_width  [expr {[$master getWidth]  / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# =============================================================================
# Columns and rows
# =============================================================================

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Columns step by a multiple of 0.432 um, the common pitch of the sites and of
# the M3 and M5 tracks, so that the pins of every copy stand on track.
set x_grid      0.432
set channel_max 12.0
set pitch  [expr {floor(($slice_width + $channel_max) / $x_grid + 1e-6) * $x_grid}]
set span   [expr {2 * $pitch + $slice_width}]
set west   [expr {$core_lx + floor(($core_ux - $core_lx - $span) / 2 / $x_grid + 1e-6) * $x_grid}]
set channel [expr {$pitch - $slice_width}]

if {$west < $core_lx || $west + $span > $core_ux + 1e-6} {
  error "floorplan: three slices of [format %.3f $slice_width] um and two channels do not fit the core"
}

# Both rows lie flush with the core, on the row grid, and leave the spine between
set row_height 0.27
set south_y $core_ly
set north_y [expr {$core_ly + floor(($core_uy - $core_ly - $slice_height) / $row_height + 1e-6) * $row_height}]
set spine_ly [expr {$south_y + $slice_height}]
set spine_uy $north_y
set spine_height [expr {$spine_uy - $spine_ly}]

set spine_min 78.0
if {$spine_height < $spine_min} {
  error "floorplan: spine of [format %.2f $spine_height] um is below $spine_min um"
}

# =============================================================================
# Placement
# =============================================================================

# The north row is R0 and the south row MX, so every slice's pin edge faces the spine
for {set index 0} {$index < 6} {incr index} {
  set inst   [lindex $slices $index]
  set column [expr {$index % 3}]
  set x [expr {$west + $column * $pitch}]
  if {$index < 3} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-24s %-2s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

puts [format "floorplan: channel %.3f um, spine %.3f to %.3f um (%.2f um)" \
  $channel $spine_ly $spine_uy $spine_height]

# =============================================================================
# Rows
# =============================================================================

# Standard cells stand in the spine only. Rows beside and between the slices
# would be narrower than the tap distance and get no taps, so they are removed.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_ly [expr {[$box yMin] / double($dbu)}]
  set row_uy [expr {[$box yMax] / double($dbu)}]
  if {$row_ly < $spine_ly - 1e-6 || $row_uy > $spine_uy + 1e-6} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: removed $removed rows outside the spine, [llength [$block getRows]] left"
