# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level at the SS corner
# -----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 1]

# =============================================================================
# Libraries
# =============================================================================

# The first file sets the time unit, so a cell library in ps comes first and
# the macros' Liberty (in ns) comes last.
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}

# Cells banned by the kit update, kept out from the first run so that the
# update's ECO has nothing to replace.
set banned {
  DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_SL
  DHL*_ASAP7_75t_*
  DLL*_ASAP7_75t_*
  INVx1_ASAP7_75t_*
  INVxp33_ASAP7_75t_*
  INVxp67_ASAP7_75t_*
  HB1xp67_ASAP7_75t_*
  HB2xp67_ASAP7_75t_*
  HB3xp67_ASAP7_75t_*
  HB4xp67_ASAP7_75t_*
}

# DFFHQx4 has a Q output and no scan twin. Plain flops must map to DFFHQN,
# which the scan step swaps for SDFH.
set no_scan_twin {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
}
set_dont_use [concat $banned $no_scan_twin]

# =============================================================================
# Design
# =============================================================================

set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMS] {
  lappend rtl_options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOX] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]

# Registers keep their RTL names, and constant or equal ones stay, so that
# sign-off's register-by-register proof against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# =============================================================================
# Constraints and build
# =============================================================================

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort high -stages $out_dir/stages

# =============================================================================
# Results
# =============================================================================

write_netlist $out_dir/$top.v
report_cell_usage -flat  > $out_dir/cell_usage.txt
report_results           > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
