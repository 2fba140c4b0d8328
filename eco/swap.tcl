# -----------------------------------------------------------------------------
# swap.tcl : figures before the ECO, banned instances replaced
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

eco_write_figures $::env(ECO_REPORTS)/before.txt before

# =============================================================================
# Banned instances
# =============================================================================

# Each takes the nearest allowed cell of the same pins: a flop, clock gate or
# latch its LVT twin, an inverter INVx2 and a delay cell BUFx2 of its own
# threshold.
proc allowed_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base] && [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^INVx(1|p33|p67)_ASAP7_75t_(\w+)$} $master -> - vt]} {
    return INVx2_ASAP7_75t_$vt
  }
  if {[regexp {^HB[1-4]xp67_ASAP7_75t_(\w+)$} $master -> vt]} {
    return BUFx2_ASAP7_75t_$vt
  }
  return ""
}

set file [open $::env(ECO_REPORTS)/banned.txt w]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set hit 0
  foreach pattern $::env(ECO_BANNED) {
    if {[string match $pattern $master]} {
      set hit 1
      break
    }
  }
  if {!$hit} {
    continue
  }
  set twin [allowed_twin $master]
  if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
    close $file
    error "eco: no allowed cell for [$inst getName] ($master)"
  }
  replace_cell [$inst getName] $twin
  puts $file "[$inst getName] $master $twin"
  incr replaced
}
puts $file "replaced $replaced"
close $file
utl::info ECO 2 "$replaced banned instances replaced"

write_db $::env(ECO_DB_OUT)
