# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed slice against its floorplan and scan targets
# -----------------------------------------------------------------------------

set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Settings as the flow's config.mk exports them
proc flow_setting {name} {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^(?:override )?export $name\\s*=\\s*(.*)$" $text -> value]} {
    return ""
  }
  string trim $value
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# =============================================================================
# Utilization
# =============================================================================

set target    62.0
set tolerance 3.0
set used      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target $tolerance]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# =============================================================================
# Macros
# =============================================================================

proc macro_boxes {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend found [list [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  lsort -dictionary -index 0 $found
}

proc near {a b} {
  expr {abs($a - $b) < 0.1}
}

# Data row: pairs of one slot, bank 0 R180 on the left and bank 1 MX on the
# right, across a pin channel, all flush with the core's north edge. Every
# channel between macros is at most 12 um wide.
set channel_limit 12.0
set core_top [um [$core yMax]]
set data [macro_boxes fakeram_256x128]
if {[llength $data] != 8} {
  fail "[llength $data] bucket data macros, expected 8"
}
set pairs [dict create]
foreach macro $data {
  lassign $macro name orient x1 y1 x2 y2
  if {![near $y2 $core_top]} {
    fail "$name is not on the north edge (top at $y2)"
  }
  if {[regexp {bank\\?\[([0-9]+)\\?\].*slot\\?\[([0-9]+)\\?\]} $name -> bank slot]} {
    dict set pairs $slot $bank $macro
  }
}
dict for {slot banks} $pairs {
  if {![dict exists $banks 0] || ![dict exists $banks 1]} {
    fail "slot $slot lacks a bank"
    continue
  }
  lassign [dict get $banks 0] name0 orient0 left0 - right0 -
  lassign [dict get $banks 1] name1 orient1 left1 - right1 -
  if {$orient0 ne "R180" || $orient1 ne "MX"} {
    fail "slot $slot turned $orient0 and $orient1, expected R180 and MX"
  } elseif {$left1 - $right0 > $channel_limit + 0.005 || $left1 < $right0} {
    fail "slot $slot pin channel [format %.2f [expr {$left1 - $right0}]] um, at most $channel_limit um"
  } else {
    pass "slot $slot pair R180 and MX across [format %.2f [expr {$left1 - $right0}]] um"
  }
}

# Gaps between neighbours along the row
set row_left  1e9
set row_right -1e9
set previous  ""
foreach macro [lsort -real -index 2 $data] {
  lassign $macro name - x1 - x2 -
  set row_left  [expr {min($row_left, $x1)}]
  set row_right [expr {max($row_right, $x2)}]
  if {$previous ne "" && $x1 - $previous > $channel_limit + 0.005} {
    fail "[format %.2f [expr {$x1 - $previous}]] um gap west of $name"
  }
  set previous $x2
}

# Tags below the centre of the row, chain heads west, contexts east
set middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set row_middle [expr {($row_left + $row_right) / 2}]
set tags [macro_boxes fakeram7_256x32]
if {[llength $tags] != 2} {
  fail "[llength $tags] tag macros, expected 2"
} else {
  lassign [lsort -real -index 2 $tags] tag0 tag1
  lassign $tag0 - orient0 left - right0 -
  lassign $tag1 - orient1 left1 - right -
  set tag_channel [expr {$left1 - $right0}]
  if {$orient0 ne "R180" || $orient1 ne "MX" || $left > $row_middle || $right < $row_middle} {
    fail "tag pair turned $orient0 and $orient1 from $left to $right um, row centre $row_middle um"
  } elseif {$tag_channel > $channel_limit + 0.005} {
    fail "tag channel [format %.2f $tag_channel] um, at most $channel_limit um"
  } else {
    pass "tag pair R180 and MX about the row centre, [format %.2f $tag_channel] um apart"
  }
}
foreach {master side} {fakeram_256x64 west fakeram7_128x64 east} {
  foreach macro [macro_boxes $master] {
    lassign $macro name orient x1 y1 x2 y2
    set edge [expr {$side eq "west" ? [near $x1 [um [$core xMin]]] : [near $x2 [um [$core xMax]]]}]
    if {!$edge} {
      fail "$name is not on the $side edge"
    } else {
      pass "$name on the $side edge, $orient"
    }
  }
}

# =============================================================================
# Keep-outs
# =============================================================================

set halo      [expr {double([flow_setting MACRO_ROWS_HALO_X])}]
set intruders 0
set macros    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if {[$box xMax] > [$macro xMin] - $halo * $dbu + 1 && [$box xMin] < [$macro xMax] + $halo * $dbu - 1 &&
        [$box yMax] > [$macro yMin] - $halo * $dbu + 1 && [$box yMin] < [$macro yMax] + $halo * $dbu - 1} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the $halo um macro halo"
} else {
  pass "no cell inside the $halo um macro halo"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 4} {
  fail "$soft soft blockages, expected one in each of the 4 pin channels"
} else {
  pass "$soft soft blockages over the pin channels"
}

# =============================================================================
# Pins
# =============================================================================

set south [$die yMin]
set width [um [$die dx]]
set misplaced {}
set regions {in_* west out_* west mreq_* east mrsp_* east}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$box yMin] != $south} {
    lappend misplaced "$name off the south edge"
    continue
  }
  foreach {pattern side} $regions {
    if {[string match $pattern $name]} {
      if {($side eq "west" && $x > $middle) || ($side eq "east" && $x < $middle)} {
        lappend misplaced "$name not in the $side half"
      }
    }
  }
  if {$name eq "clk" && abs($x - $middle) > 2.0} {
    lappend misplaced "clk [format %.1f $x] um from the west corner"
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins misplaced: [lrange $misplaced 0 4]"
} else {
  pass "signal pins on the south edge, by interface"
}

# =============================================================================
# Routing layers and supply pins
# =============================================================================

set top_layer [flow_setting MAX_ROUTING_LAYER]
if {$top_layer ne "M6"} {
  fail "signal routing up to $top_layer, the slice's top layer is M6"
} else {
  pass "signal routing up to M6"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne "M6"} {
  fail "supply pins on {$supply_layers}, expected M6"
} else {
  pass "supply pins on M6"
}

# =============================================================================
# Scan chains
# =============================================================================

# Loads of a net, seen through the buffers and inverter pairs that repair put
# in: {pins ports}
proc loads_through_buffers {net} {
  set pins {}
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [$inst findITerm Y]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && [$out getNet] ne "NULL"} {
      lassign [loads_through_buffers [$out getNet]] more_pins more_ports
      lappend pins {*}$more_pins
      lappend ports {*}$more_ports
    } else {
      lappend pins $iterm
    }
  }
  list $pins $ports
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chains 4
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended ""
  while {$net ne "NULL"} {
    set next ""
    lassign [loads_through_buffers $net] pins ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended "scan_out\[$chain\]"
    }
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$next eq "" || $ended ne ""} {
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain meets $name a second time"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if {$ended eq ""} {
    fail "chain $chain breaks after $length flops"
  }
}
set unchained [dict size [dict filter $scan_flops value 0]]
if {$unchained} {
  fail "$unchained scan flops in no chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  fail "chain lengths $lengths differ by more than one"
}
if {!$unchained && $spread <= 1 && [llength $lengths] == $chains} {
  pass "$chains chains of $lengths flops, every scan flop stitched"
}

set enabled [dict create]
foreach pin [lindex [loads_through_buffers [[$block findBTerm scan_en] getNet]] 0] {
  dict set enabled [[$pin getInst] getName] 1
}
set loose 0
dict for {name -} $scan_flops {
  if {![dict exists $enabled $name]} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops whose SE is not on scan_en"
} else {
  pass "every scan enable on scan_en"
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
