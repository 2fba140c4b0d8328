# -----------------------------------------------------------------------------
# check.tcl : placed top against its floorplan and scan plan
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# =============================================================================
# Settings
# =============================================================================

set config [read [open $::env(CONFIG)]]
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
check {$top_layer eq "M7"} "signals stop at M7 (MAX_ROUTING_LAYER $top_layer)"

# =============================================================================
# Slices
# =============================================================================

set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lme_slice"} continue
  set box [$inst getBBox]
  set entry [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[um [$box yMin]] + [um [$box yMax]] > $die_height} {
    lappend north $entry
  } else {
    lappend south $entry
  }
}
check {[llength $north] == 3 && [llength $south] == 3} \
  "three slices in each row ([llength $north] north, [llength $south] south)"

foreach entry $north {
  set inst [lindex $entry 0]
  check {[$inst getOrient] eq "R0"} "[$inst getName] in the north row is R0 ([$inst getOrient])"
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is fixed"
}
foreach entry $south {
  set inst [lindex $entry 0]
  check {[$inst getOrient] eq "MX"} "[$inst getName] in the south row is MX ([$inst getOrient])"
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is fixed"
}

foreach row [list $north $south] {
  set row [lsort -real -index 1 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set channel [expr {[lindex $row $index 1] - [lindex $row $index-1 3]}]
    check {$channel >= 0 && $channel <= 12.0} [format "channel of %.3f um between slices, at most 12" $channel]
  }
}

set spine_ly [tcl::mathfunc::max {*}[lmap entry $south { lindex $entry 4 }]]
set spine_uy [tcl::mathfunc::min {*}[lmap entry $north { lindex $entry 2 }]]
set spine_height [expr {$spine_uy - $spine_ly}]
check {$spine_height >= 78.0} [format "spine of %.2f um, at least 78" $spine_height]

# =============================================================================
# Rows and utilization
# =============================================================================

set row_area 0.0
set rows_outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $spine_ly - 1e-6 || [um [$box yMax]] > $spine_uy + 1e-6} {
    incr rows_outside
  }
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
check {$rows_outside == 0} "standard-cell rows only in the spine ($rows_outside outside)"

set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
check {$unplaced == 0} "every cell is placed ($unplaced not)"
check {$utilization <= 60.0} [format "spine utilization %.1f %%, at most 60" $utilization]

# =============================================================================
# Pins
# =============================================================================

# The edge of a pin, and its position along that edge
proc pin_place {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  if {$x < 1.0} {
    return [list west $y $layer]
  } elseif {$x > $die_width - 1.0} {
    return [list east $y $layer]
  } elseif {$y < 1.0} {
    return [list south $x $layer]
  } elseif {$y > $die_height - 1.0} {
    return [list north $x $layer]
  }
  return [list inside 0 $layer]
}

set wrong {}
set layers {}
set port_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_place $bterm] edge position layer
  dict set layers $layer 1
  switch -glob $name {
    req_* - rsp_* { set want west }
    axi_*         { set want east }
    ahb_* - hclk - hresetn { set want north }
    default       { set want south }
  }
  if {$edge ne $want} {
    lappend wrong "$name on $edge"
    continue
  }
  if {$want in {west east} && ($position < $spine_ly || $position > $spine_uy)} {
    lappend wrong [format "%s at y %.2f outside the spine" $name $position]
  }
  if {$want in {north south} && abs($position - $die_width / 2) > 16.0} {
    lappend wrong [format "%s at x %.2f away from the centre" $name $position]
  }
  if {[regexp {^(req|rsp)_(valid|ready)\[(\d+)\]$} $name -> kind field port] ||
      [regexp {^(req)_(data)\[(\d+)\]$} $name -> kind field bit] && [set port [expr {$bit / 128}]] >= 0 ||
      [regexp {^(rsp)_(data)\[(\d+)\]$} $name -> kind field bit] && [set port [expr {$bit / 64}]] >= 0} {
    dict lappend port_span $port $position
  }
}
check {[llength $wrong] == 0} "every pin on its edge and span ([llength $wrong] wrong: [lrange $wrong 0 4])"
check {[lsort [dict keys $layers]] eq {M4 M6 M7}} "pins on M4, M6 and M7 only ([lsort [dict keys $layers]])"

# Port 0 lies at the north end of the west edge, and each port below the last
set ordered 1
for {set port 1} {$port < 6} {incr port} {
  set above [tcl::mathfunc::min {*}[dict get $port_span [expr {$port - 1}]]]
  set below [tcl::mathfunc::max {*}[dict get $port_span $port]]
  if {$below >= $above} {
    set ordered 0
  }
}
check {$ordered} "request and response pins ordered by port down the west edge"

set clock_x [lindex [pin_place [$block findBTerm clk]] 1]
check {abs($clock_x - $die_width / 2) < 1.0} [format "clk at the south centre (x %.2f)" $clock_x]

# =============================================================================
# Scan chains
# =============================================================================

# Each of the top's chains runs from scan_in through SI and QN to scan_out,
# through any buffers and inverters that repair put on the way, and every
# scan flop is in one chain.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained 0
foreach chain {24 25 26} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set complete 0
  set last ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} break
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set complete [expr {$target eq "scan_out\[$chain\]"}]
      break
    }
    incr length
    set last [$target getName]
    set net [[$target findITerm QN] getNet]
  }
  check {$complete && $length > 0} "chain $chain runs from scan_in to scan_out through $length flops"
  check {![string match *stage1* $last]} "chain $chain does not end on a synchronizer's first stage"
  incr chained $length
}
check {$chained == $scan_flops} "all $scan_flops scan flops are in the top's chains ($chained)"

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
