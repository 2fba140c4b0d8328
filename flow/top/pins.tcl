# -----------------------------------------------------------------------------
# pins.tcl : top-level pins by interface and edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# =============================================================================
# Spine span
# =============================================================================

# The spine is the gap between the bottom of the north row and the top of the
# south row, found from the placed slices.
set spine_ly 0.0
set spine_uy $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lme_slice"} continue
  set box [$inst getBBox]
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if {$ly + $uy < $die_height} {
    set spine_ly [expr {max($spine_ly, $uy)}]
  } else {
    set spine_uy [expr {min($spine_uy, $ly)}]
  }
}
if {$spine_uy <= $spine_ly} {
  error "pins: no spine found between the slice rows"
}

# =============================================================================
# Pin lists
# =============================================================================

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc port_bits {name port width} {
  set names {}
  for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# West: request and response ports, port 0 at the north end
set west {}
for {set port 0} {$port < 6} {incr port} {
  lappend west "req_valid\[$port\]" "req_ready\[$port\]"
  lappend west {*}[port_bits req_data $port 128]
  lappend west "rsp_valid\[$port\]" "rsp_ready\[$port\]"
  lappend west {*}[port_bits rsp_data $port 64]
}

# East: AXI4 channels in the order AW, W, B, AR, R
set east [concat \
  [bits axi_awid 7] [bits axi_awaddr 40] [bits axi_awlen 8] [bits axi_awsize 3] \
  [bits axi_awburst 2] axi_awvalid axi_awready \
  [bits axi_wdata 256] [bits axi_wstrb 32] axi_wlast axi_wvalid axi_wready \
  [bits axi_bid 7] [bits axi_bresp 2] axi_bvalid axi_bready \
  [bits axi_arid 7] [bits axi_araddr 40] [bits axi_arlen 8] [bits axi_arsize 3] \
  [bits axi_arburst 2] axi_arvalid axi_arready \
  [bits axi_rid 7] [bits axi_rdata 256] [bits axi_rresp 2] axi_rlast axi_rvalid axi_rready]

# North centre: the AHB-Lite port around its clock and reset
set north [concat \
  ahb_hsel [bits ahb_haddr 12] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] \
  [bits ahb_hwdata 32] ahb_hready hclk hresetn \
  [bits ahb_hrdata 32] ahb_hreadyout ahb_hresp]

# South centre: the core clock and reset, then test and scan
set south [concat \
  [bits scan_in 27] scan_en test_mode rst_n clk [bits scan_out 27]]

# Every port of the design must be on exactly one list
set listed [concat $west $east $north $south]
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name is not a port of [$block getName]"
  }
}
if {[llength $listed] != [llength [$block getBTerms]] || [llength [lsort -unique $listed]] != [llength $listed]} {
  error "pins: [llength $listed] pins listed for [llength [$block getBTerms]] ports"
}

# =============================================================================
# Placement
# =============================================================================

# The spine's horizontal tracks take the west and east pins on M4 and M6 in
# turn. Two tracks of either layer between pins of that layer leave room for
# access, so the step must be at least one M6 pitch.
proc place_edge {names x y_top y_bottom} {
  set step [expr {($y_top - $y_bottom) / [llength $names]}]
  if {$step < 0.064} {
    error "pins: [llength $names] pins do not fit [format %.2f [expr {$y_top - $y_bottom}]] um"
  }
  set y [expr {$y_top - $step / 2}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M4" : "M6"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $step}]
    incr index
  }
}

# The north and south pins cross the centre slices on M7 to reach the spine,
# every second track, centred on the die, with the clock pin in the middle.
# Over a slice the grid's via stacks from M9 down to the slice's M6 straps
# close M7 for 0.6 um at the centre of every M9 strap, so the pins keep
# 0.3 um clear of them. The straps of pdn.tcl stand one every half of the M9
# pitch, with the die's centre line midway between two of them.
proc strap_free {x middle} {
  set half [expr {$::env(TOP_M9_PITCH) / 2}]
  set offset [expr {fmod($x - $middle - $half / 2, $half)}]
  if {$offset < 0} {
    set offset [expr {$offset + $half}]
  }
  expr {min($offset, $half - $offset) >= 0.3 + 0.3}
}

proc place_centre {names y centre_name die_width} {
  set step   0.128
  set middle [expr {$die_width / 2}]
  set centre [lsearch -exact $names $centre_name]

  set left  {}
  set right {}
  for {set index 1} {[llength $left] < $centre || [llength $right] < [llength $names] - $centre - 1} {incr index} {
    set x [expr {$middle - $index * $step}]
    if {[strap_free $x $middle]} {
      set left [linsert $left 0 $x]
    }
    set x [expr {$middle + $index * $step}]
    if {[strap_free $x $middle]} {
      lappend right $x
    }
  }
  set places [concat [lrange $left end-[expr {$centre - 1}] end] $middle $right]

  foreach name $names x [lrange $places 0 [llength $names]-1] {
    place_pin -pin_name $name -layer M7 -location [list $x $y] -force_to_die_boundary
  }
}

set margin 1.0
place_edge   $west  0.0         [expr {$spine_uy - $margin}] [expr {$spine_ly + $margin}]
place_edge   $east  $die_width  [expr {$spine_uy - $margin}] [expr {$spine_ly + $margin}]
place_centre $north $die_height hclk $die_width
place_centre $south 0.0         clk  $die_width

puts [format "pins: %d west, %d east, %d north, %d south, spine %.3f to %.3f um" \
  [llength $west] [llength $east] [llength $north] [llength $south] $spine_ly $spine_uy]
