# -----------------------------------------------------------------------------
# load.tcl : ECO step session, variant kit and both modes
# -----------------------------------------------------------------------------

foreach name {ECO_DB ECO_SLOW_LIBS ECO_FAST_LIBS ECO_FUNC_SDC ECO_SHIFT_SDC ECO_SETRC ECO_RCX
              ECO_BANNED ECO_LAYERS ECO_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
file mkdir $::env(ECO_REPORTS)

# =============================================================================
# Design and scenes
# =============================================================================

foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Each mode is timed at SS and FF, so that repair sees setup and hold of
# both at once.
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(ECO_SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(ECO_FAST_LIBS)
}
set ::eco_scenes {func_slow func_fast shift_slow shift_fast}

# =============================================================================
# Wires and parasitics
# =============================================================================

source $::env(ECO_SETRC)
lassign $::env(ECO_LAYERS) signal_bottom signal_top clock_bottom
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# The variant Liberty leaves the banned cells out. The bar keeps them out
# should a later kit bring them back.
set banned [get_lib_cells -quiet $::env(ECO_BANNED)]
if {[llength $banned] > 0} {
  set_dont_use $banned
}

# The constraints take their reference register from the extracted clock
# tree, so the wires are read first, as sign-off does.
extract_parasitics -for_timing -ext_model_file $::env(ECO_RCX)

set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $::env(ECO_[string toupper $mode]_SDC)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# =============================================================================
# Figures
# =============================================================================

# Worst slack and TNS of setup and hold in every scene, in ps
proc eco_figures {} {
  set rows {}
  foreach scene $::eco_scenes {
    foreach kind {max min} {
      set slack [sta::worst_slack -$kind -scene $scene]
      set tns [sta::total_negative_slack -$kind -scene $scene]
      lappend rows [list $scene [expr {$kind eq "max" ? "setup" : "hold"}] $slack $tns]
    }
  }
  return $rows
}

proc eco_write_figures {file_name title} {
  set file [open $file_name w]
  puts $file [format "%-12s %-6s %10s %12s" scene check "slack ps" "TNS ps"]
  foreach row [eco_figures] {
    lassign $row scene check slack tns
    puts $file [format "%-12s %-6s %10.1f %12.1f" $scene $check $slack $tns]
    utl::info ECO 1 [format "%s %-10s %-5s slack %8.1f ps  TNS %10.1f ps" $title $scene $check $slack $tns]
  }
  close $file
}

# Masters without a timing view: fillers, taps and decaps
proc eco_physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}
