# -----------------------------------------------------------------------------
# scan_stitch.tcl : the top's three scan chains, by location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Clock domains
# =============================================================================

# The clock port that reaches a net, through clock gates and buffers
proc clock_port {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      return [clock_port [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    }
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [clock_port [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return ""
}

set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet] 0]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  switch -- $port {
    clk     { lappend core_flops   [list $inst $x $y] }
    hclk    { lappend fabric_flops [list $inst $x $y] }
    default { error "scan_stitch: [$inst getName] is clocked from '$port'" }
  }
}
if {[llength $core_flops] < 2 || [llength $fabric_flops] < 1} {
  error "scan_stitch: [llength $core_flops] core and [llength $fabric_flops] fabric scan flops"
}

# =============================================================================
# Chain order
# =============================================================================

# Chains 24 and 25 take the west and east halves of the core flops. Each leaves
# the die centre along the south half of the spine and returns along the north
# half, so that both of its ends lie near the test pins at the south centre.
# Within a half the chain snakes through columns 5 um wide, so that each link
# stays short.
set by_x [lsort -real -index 1 $core_flops]
set half [expr {[llength $by_x] / 2}]
set west_flops [lrange $by_x 0 [expr {$half - 1}]]
set east_flops [lrange $by_x $half end]

set y_values [lmap flop $core_flops { lindex $flop 2 }]
set y_mid [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2}]

proc snake {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(floor($x / 5.0))}]
    set up [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $column $up]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 -$direction $keyed]
  return [lmap entry $keyed { lindex $entry 0 }]
}

proc loop_order {flops y_mid outward} {
  set lower {}
  set upper {}
  foreach flop $flops {
    if {[lindex $flop 2] < $y_mid} {
      lappend lower $flop
    } else {
      lappend upper $flop
    }
  }
  if {$outward eq "west"} {
    return [concat [snake $lower decreasing] [snake $upper increasing]]
  }
  return [concat [snake $lower increasing] [snake $upper decreasing]]
}

set chains [dict create \
  24 [loop_order $west_flops $y_mid west] \
  25 [loop_order $east_flops $y_mid east] \
  26 [snake $fabric_flops increasing]]

# A chain that ended on a synchronizer's first stage would give that stage a
# second reader, so such a stage is moved one place up.
dict for {chain flops} $chains {
  set last [lindex $flops end]
  if {[string match *stage1* [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    dict set chains $chain $flops
  }
}

# =============================================================================
# Stitching
# =============================================================================

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The buffer between a port and its net, added where the port has none.
# Every switching port must have one, and the flow's port buffering leaves out
# ports that are unread or reach a slice directly. The port keeps a net of
# its own name and the cells move to a new inner net, because a netlist
# writer joins a port to a net of another name by an assign, which sign-off's
# netlist leaves out.
proc buffer_port {block master bterm y} {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  } else {
    set iterms [$port_net getITerms]
    if {[llength $iterms] == 1 && [llength [$port_net getBTerms]] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  set net [odb::dbNet_create $block "${name}_inner"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setLocation [[$bterm getBBox] xMin] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_y [expr {round($y_mid * $dbu)}]

# The RTL leaves these scan inputs unread and ties the outputs low. The chain
# starts behind the input's buffer, and the output's buffer leaves the tied
# net for the chain's last flop.
dict for {chain flops} $chains {
  set in_buffer  [buffer_port $block $port_buffer [$block findBTerm "scan_in\[$chain\]"]  $buffer_y]
  set out_buffer [buffer_port $block $port_buffer [$block findBTerm "scan_out\[$chain\]"] $buffer_y]

  set previous [[$in_buffer findITerm Y] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }
  set input [$out_buffer findITerm A]
  $input disconnect
  $input connect $previous

  puts "scan_stitch: chain $chain holds [llength $flops] flops"
}

# The slices' own chains pass straight through the top
for {set chain 0} {$chain < 24} {incr chain} {
  buffer_port $block $port_buffer [$block findBTerm "scan_in\[$chain\]"]  $buffer_y
  buffer_port $block $port_buffer [$block findBTerm "scan_out\[$chain\]"] $buffer_y
}

# =============================================================================
# Dead drivers
# =============================================================================

# Buffers and ties that drove only the tied outputs are left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [output_pin $inst]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "scan_stitch: removed $removed buffers and ties left without loads"
