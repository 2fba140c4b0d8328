# -----------------------------------------------------------------------------
# cts_pre.tcl : macro clock buffers at the channel mouths
# -----------------------------------------------------------------------------

# The tree builder would put all 13 macros on one tree of their own, clocked
# well before the flops. Each group of macro clock pins gets a buffer of its
# own at the channel mouth instead. The buffers stand on the clk net before
# the tree is built, so the tree balances them, with the macros behind, like
# the register clock pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# =============================================================================
# Groups
# =============================================================================

# Clock pins within 15 um of each other share one buffer: a data slot pair,
# the tag pair, the two contexts and the chain-head macro.
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
    error "cts: clk of macro [$inst getName] is not on the clk port"
  }
  lassign [pin_center $iterm] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] first_x first_y members
    if {abs($x - $first_x) + abs($y - $first_y) < 15 * $dbu} {
      lset groups $index 2 [concat $members [list $iterm]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $iterm]]
  }
}

# =============================================================================
# Mouth buffers
# =============================================================================

set mouth_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set count 0
foreach group $groups {
  lassign $group - - members
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }

  # Netlist readers refuse a cell and a wire of the same name.
  set buffer [odb::dbInst_create $block $mouth_master "macro_clock_buffer_$count"]
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  incr count
}
global_connect
utl::info FLW 911 "cts: $count mouth buffers drive the 13 macro clock pins"
