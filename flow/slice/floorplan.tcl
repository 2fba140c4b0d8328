# -----------------------------------------------------------------------------
# floorplan.tcl : macro row, tags and side macros of the slice
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set pin_channel 12.0
set tag_channel 6.0
set macro_gap   4.0
set stack_gap   0.6

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

proc require_count {names count what} {
  if {[llength $names] != $count} {
    error "floorplan: expected $count $what, found [llength $names]"
  }
}

proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# =============================================================================
# Bucket data row
# =============================================================================

# Instance names carry the bank and slot numbers of the bucket cache.
set data_macros [macros_of fakeram_256x128]
require_count $data_macros 8 "bucket data macros"

set slots [dict create]
foreach name $data_macros {
  if {![regexp {bank\\?\[([0-9]+)\\?\].*slot\\?\[([0-9]+)\\?\]} $name -> bank slot]} {
    error "floorplan: no bank and slot number in $name"
  }
  dict set slots $slot $bank $name
}

lassign [macro_size fakeram_256x128] data_width data_height
set pair_width [expr {2 * $data_width + $pin_channel}]
set row_bottom [expr {$core_top - $data_height}]

# The row is narrower than the core. It stands flush with the west edge, so
# the spare width becomes one logic strip in the north-east corner, beside
# the miss unit, and no row is cut too short for its taps.
set row_left   $core_left
set row_right  [expr {$row_left + 4 * $pair_width}]

# Bank 0 is turned R180 and bank 1 mirrored MX, so both pin edges face the
# channel and clk, ce and addr sit at its lower end beside the logic.
set x $row_left
foreach slot [lsort -integer [dict keys $slots]] {
  set bank0 [dict get $slots $slot 0]
  set bank1 [dict get $slots $slot 1]
  place_macro -macro_name $bank0 -location [list $x $row_bottom] -orientation R180
  set channel_left [expr {$x + $data_width}]
  set channel_right [expr {$channel_left + $pin_channel}]
  place_macro -macro_name $bank1 -location [list $channel_right $row_bottom] -orientation MX
  soft_blockage $channel_left $row_bottom $channel_right $core_top
  set x [expr {$x + $pair_width}]
}

# =============================================================================
# Tag pair
# =============================================================================

set tag_macros [macros_of fakeram7_256x32]
require_count $tag_macros 2 "tag macros"
lassign [macro_size fakeram7_256x32] tag_width tag_height

set tag_top    [expr {$row_bottom - $macro_gap}]
set tag_bottom [expr {$tag_top - $tag_height}]
set tag_left   [expr {($row_left + $row_right) / 2 - $tag_width - $tag_channel / 2}]
place_macro -macro_name [lindex $tag_macros 0] -location [list $tag_left $tag_bottom] -orientation R180
place_macro -macro_name [lindex $tag_macros 1] \
  -location [list [expr {$tag_left + $tag_width + $tag_channel}] $tag_bottom] -orientation MX

# =============================================================================
# Chain heads, west edge
# =============================================================================

set head_macros [macros_of fakeram_256x64]
require_count $head_macros 1 "chain-head macro"
lassign [macro_size fakeram_256x64] head_width head_height

# R180 puts the pins on the east edge, facing the overflow logic.
place_macro -macro_name [lindex $head_macros 0] \
  -location [list $core_left [expr {$tag_top - $head_height}]] -orientation R180

# =============================================================================
# Insertion contexts, east edge
# =============================================================================

set context_macros [macros_of fakeram7_128x64]
require_count $context_macros 2 "context macros"
lassign [macro_size fakeram7_128x64] context_width context_height

# Both pin edges face west. The upper one is mirrored so that the two clock
# pins meet at the line between them.
set context_left [expr {$core_right - $context_width}]
set context_mid  [expr {$tag_top - $context_height}]
place_macro -macro_name [lindex $context_macros 0] -location [list $context_left $context_mid] -orientation MX
place_macro -macro_name [lindex $context_macros 1] \
  -location [list $context_left [expr {$context_mid - $context_height - $stack_gap}]] -orientation R0
