# -----------------------------------------------------------------------------
# die_area.tcl : die and core of the top from the slice size
# -----------------------------------------------------------------------------

# tclsh die_area.tcl SLICE.lef prints "DIE_LX DIE_LY DIE_UX DIE_UY CORE_LX ..."

set lef [read [open [lindex $argv 0]]]
if {![regexp {MACRO lme_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> slice_width slice_height]} {
  error "die_area: no SIZE of lme_slice in [lindex $argv 0]"
}

# =============================================================================
# Grid and margins
# =============================================================================

set site        0.054
set row         0.27
set x_grid      0.432
set channel_max 12.0
set spine_rows  298
set ring_sites  56
set ring_rows   10

# =============================================================================
# Core and die
# =============================================================================

# Three columns a whole number of x_grid steps apart, with channels of at most
# 12 um, and two rows of slices around the spine
set pitch [expr {floor(($slice_width + $channel_max) / $x_grid + 1e-6) * $x_grid}]
set span  [expr {2 * $pitch + $slice_width}]
set core_sites [expr {int(ceil($span / $site - 1e-6))}]
set slice_rows [expr {int(ceil($slice_height / $row - 1e-6))}]
set core_rows  [expr {2 * $slice_rows + $spine_rows}]

set core_lx [expr {$ring_sites * $site}]
set core_ly [expr {$ring_rows * $row}]
set core_ux [expr {$core_lx + $core_sites * $site}]
set core_uy [expr {$core_ly + $core_rows * $row}]
set die_ux  [expr {$core_ux + $ring_sites * $site}]
set die_uy  [expr {$core_uy + $ring_rows * $row}]

puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy]
