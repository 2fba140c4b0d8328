# -----------------------------------------------------------------------------
# cts_post.tcl : slice spine tree, balance and repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Spine
# =============================================================================

set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre_x   [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set spine_ly 0.0
set spine_uy $die_height
foreach iterm $::slice_clock_pins {
  set box [[$iterm getInst] getBBox]
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if {$ly + $uy < $die_height} {
    set spine_ly [expr {max($spine_ly, $uy)}]
  } else {
    set spine_uy [expr {min($spine_uy, $ly)}]
  }
}
set spine_y [expr {($spine_ly + $spine_uy) / 2}]

# =============================================================================
# Slice tree
# =============================================================================

# A clock buffer centred on x, y (um) and driven from a net. Its output net,
# which is returned, takes the buffer's name with _net added, since a netlist
# cannot hold a wire and a cell of one name.
proc clock_buffer {name master_name x y input} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::clock_cells $name
  lappend ::clock_nets  ${name}_net
  return $output
}

# Slices in one column share a clock pin x, one pin on each side of the spine
set columns {}
foreach iterm $::slice_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict lappend columns [format %.0f $x] [list $x $iterm]
}
if {[dict size $columns] != 3} {
  error "cts: slice clock pins stand in [dict size $columns] columns, expected 3"
}

# The clock climbs from its pin to the spine's centre, where the root drives
# one branch a column. A branch buffer halfway to its column and a column
# buffer at the column's x give every slice pin the same three stages, and
# the column buffer reaches both pins of its column over the same 40 um.
set ::clock_cells {}
set ::clock_nets  {}
set port_net [[$block findBTerm clk] getNet]
set tree_loads [$port_net getITerms]
set root_net [clock_buffer clock_spine_root BUFx12f_ASAP7_75t_L $centre_x $spine_y $port_net]

set column 0
foreach key [lsort -real [dict keys $columns]] {
  set pins [dict get $columns $key]
  set x [lindex $pins 0 0]
  set branch_net [clock_buffer clock_spine_branch_$column BUFx8_ASAP7_75t_L \
    [expr {($centre_x + $x) / 2}] $spine_y $root_net]
  set column_net [clock_buffer clock_spine_column_$column BUFx8_ASAP7_75t_L \
    $x $spine_y $branch_net]
  foreach pin $pins {
    [lindex $pin 1] connect $column_net
  }
  incr column
}
global_connect

# =============================================================================
# Latencies
# =============================================================================

set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clk arrival at $pin in $scene"
  }
  expr {($early + $late) / 2}
}

# The slice's own latency from its clock pin, midway between the shortest and
# longest clock tree path of its view, read at 20 ps of input slew
proc slice_latency {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "cts: no ${kind}_clock_tree_path in $lib"
    }
    set slews 0
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> slews
    set slews  [split $slews ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set low  [lindex $slews $index-1]
      set high [lindex $slews $index]
      if {$high >= 20.0} {
        set share [expr {(20.0 - $low) / ($high - $low)}]
        set value [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2}
}

proc slice_pins_mean {scene} {
  set sum 0.0
  foreach iterm $::slice_clock_pins {
    set sum [expr {$sum + [clock_arrival [[$iterm getInst] getName]/clk $scene]}]
  }
  expr {$sum / [llength $::slice_clock_pins]}
}

# =============================================================================
# Balance
# =============================================================================

# Buffers go in one at a time between the loads and their net, beside the
# first load, until the reference pin is later by the shortfall to within
# half a stage. A stage is taken at 16 ps, a BUFx4f at SS, until the first
# one is measured. Returns the stage count and the time added.
proc delay_loads {name loads reference shortfall} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box [[[lindex $loads 0] getInst] getBBox]
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set start [clock_arrival $reference slow]
  set stages 0
  set added 0.0
  set stage_delay 16.0
  while {$shortfall - $added > $stage_delay / 2} {
    set output [clock_buffer ${name}_$stages BUFx4f_ASAP7_75t_L $x $y [[lindex $loads 0] getNet]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    set loads [list [[$block findInst ${name}_$stages] findITerm A]]
    estimate_parasitics -placement
    incr stages
    set added [expr {[clock_arrival $reference slow] - $start}]
    set stage_delay [expr {$added / $stages}]
    if {$stages >= 40} {
      error "cts: 40 stages of $name add only [format %.1f $added] ps"
    }
  }
  list $stages $added
}

# The centre column's buffers stand beside the root, so its slices see the
# clock before the outer ones, which lie two branch wires away. Stages ahead
# of its column buffer make up the difference.
set column_pins {}
set latest 0.0
for {set column 0} {$column < 3} {incr column} {
  set column_net [$block findNet clock_spine_column_${column}_net]
  set pins [lmap iterm [$column_net getITerms] {
    if {[$iterm isInputSignal]} { list [$iterm getInst] } else { continue }
  }]
  set pin [[lindex $pins 0] getName]/clk
  dict set column_pins $column $pin
  set latest [expr {max($latest, [clock_arrival $pin slow])}]
}
set column_stages {}
dict for {column pin} $column_pins {
  set loads [list [[$block findInst clock_spine_column_$column] findITerm A]]
  lassign [delay_loads clock_spine_delay_$column $loads $pin [expr {$latest - [clock_arrival $pin slow]}]] stages
  dict set column_stages $column $stages
}

# The top's registers are balanced to the slices' registers, which sit behind
# the slice tree and the slice's own latency, by stages between the pin and
# the register tree's root.
set reference ""
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    set reference [get_full_name $pin]
    break
  }
}

set internal  [slice_latency $::env(TOP_SLICE_LIB)]
set target    [expr {[slice_pins_mean slow] + $internal}]
set start     [mean_clock_arrival clk slow]
lassign [delay_loads clock_balance $tree_loads $reference [expr {$target - $start}]] stages

set_dont_touch [get_cells $::clock_cells]
set_dont_touch [get_nets $::clock_nets]

# =============================================================================
# Clock report
# =============================================================================

set report [open $::env(REPORTS_DIR)/cts_clock.txt w]
puts $report [format "%-32s %8s %8s" "" slow fast]
foreach iterm $::slice_clock_pins {
  set pin [[$iterm getInst] getName]/clk
  puts $report [format "%-32s %8.1f %8.1f" "arrival $pin" [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
set fast_internal [slice_latency $::env(TOP_SLICE_FAST_LIB)]
puts $report [format "%-32s %8.1f %8.1f" "slice latency from its pin" $internal $fast_internal]
puts $report [format "%-32s %8.1f %8.1f" "slice registers, mean" \
  [expr {[slice_pins_mean slow] + $internal}] [expr {[slice_pins_mean fast] + $fast_internal}]]
puts $report [format "%-32s %8.1f" "top registers before balance" $start]
puts $report [format "%-32s %8.1f %8.1f" "top registers, mean" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
puts $report [format "%-32s %8d" "balance stages" $stages]
dict for {column count} $column_stages {
  puts $report [format "%-32s %8d" "column $column stages" $count]
}
close $report

# =============================================================================
# Repair after the tree
# =============================================================================

# Port delays count from the mean clock arrival, which the SDC takes from the
# built tree. The flow has no SDC_FILE at this step.
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Every data input that is read meets one buffer at the spine before any
# logic, as sign-off asks. The placement's repair took the buffers of axi_arready and
# axi_rvalid away, so those missing are put back here, and all are kept.
# Their names take no brackets, which sign-off's parasitics reader took for
# bus bits of another net.
set port_buffers 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in {scan_en test_mode}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set master [expr {[llength $loads] == 1 ? [[[lindex $loads 0] getInst] getMaster] : ""}]
  if {$master eq "" || ![regexp {^BUF} [$master getName]]} {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    incr added
    set loads [$net getITerms]
  }
  foreach iterm $loads {
    [$iterm getInst] setDoNotTouch 1
    incr port_buffers
  }
}
utl::info FLW 914 "cts: $port_buffers input port buffers kept, $added of them added"

# In shift mode the tester drives rst_n as a data input. Its removal check
# at the core synchronizer's clear pins, which the functional SDC leaves
# untimed, was met by less than 1 ps at the fast corner, so each clear pin
# gets a buffer of its own, kept through repair.
set reset_buffers 0
foreach pin [get_pins u_core_reset.*/RESETN] {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
    -buffer_name reset_delay -net_name reset_delay_net]
  $buffer setDoNotTouch 1
  incr reset_buffers
}
if {$reset_buffers != 4} {
  error "cts: $reset_buffers clear pins of u_core_reset found, 4 expected"
}
utl::info FLW 922 "cts: $reset_buffers buffers before the core reset synchronizer's clear pins"

# scan_en is held constant in both modes, so repair never sees the slew of
# its tree, which sign-off checks all the same. The tree is repaired with the
# enable free, and with a margin for the later steps, which hold it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Later repair times nothing on the tree and would shrink its cells again,
# so they are kept as they are now.
set nets [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend nets $out
      incr kept
    }
  }
}
utl::info FLW 915 "cts: $kept buffers and inverters of the scan_en tree kept"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

set ::report_stage cts
source $::env(TOP_ROOT)/flow/report_stage.tcl
