# -----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# -----------------------------------------------------------------------------

# Sourced twice. After the floorplan it swaps every plain flop for its scan
# twin. After global placement, when the flops have places, it stitches the
# chains.

set ::scan_chains  4
set ::scan_band_um 5.0

# Reset synchronizers stay plain, since scan flops have no asynchronous reset.
set ::scan_exclude {*u_reset_sync*}

# A chain may not end on the first stage of a synchronizer.
set ::sync_first_stage {*stage1*}

proc scan_master_for {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return ""
  }
  return [format "SDFHx%s_ASAP7_75t_%s" $drive $vt]
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# =============================================================================
# Swap
# =============================================================================

# The scan twin has two pins more, which swapMaster refuses. A new instance
# takes over the nets and then the name, so the register keeps its RTL name.
proc scan_replace {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}

proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match {DFFL*} $master_name] || [string match {DFFASRHQN*} $master_name]} {
      if {![scan_excluded [$inst getName]]} {
        error "scan: [$inst getName] ($master_name) has no scan twin for a rising-edge chain"
      }
      continue
    }
    set twin [scan_master_for $master_name]
    if {$twin eq "" || [scan_excluded [$inst getName]]} {
      continue
    }
    scan_replace $inst [$db findMaster $twin] $scan_enable
    incr swapped
  }
  utl::info FLW 901 "scan: $swapped flops swapped for scan flops"
}

# =============================================================================
# Stitch
# =============================================================================

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order in horizontal bands, bottom band first, so a chain starts
# near its scan_in pin on the south edge.
proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($::scan_band_um * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
      lassign [scan_center $inst] x y
      lappend flops [list $x $inst]
    }
  }
  set count [llength $flops]
  if {$count < $::scan_chains} {
    error "scan: only $count scan flops"
  }

  # Equal strips from west to east, one chain each
  set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last  [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set members [scan_order [lrange $flops $first $last] $band]

    set tail [lindex $members end]
    if {[string match $::sync_first_stage [$tail getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 $tail]
    }

    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
      puts $report "$chain [$inst getName]"
    }
    scan_drive_output $chain $previous [lindex $members end]
  }
  close $report
  utl::info FLW 902 "scan: $count flops in $::scan_chains chains"
}

# The RTL ties scan_out low. The tie goes, and a buffer from the last flop's
# output drives the port.
proc scan_drive_output {chain source last} {
  set block [ord::get_db_block]
  set port_net [scan_port_net "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match {TIE*} [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  lassign [scan_center $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
}

# =============================================================================
# Stage
# =============================================================================

set scan_placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set scan_placed 1
    break
  }
}
if {$scan_placed} {
  scan_stitch_chains
} else {
  scan_swap_flops
}
