# -----------------------------------------------------------------------------
# pdn.tcl : top-level power grid on M8 and M9
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Spine and mesh
# =============================================================================

# Rails in the spine rows feed M5 straps, which rise to the M8 and M9 mesh.
# M9 spans the whole die and takes the bumps.
define_pdn_grid -name top -voltage_domains CORE

# The die's centre line is kept midway between two M9 straps, where the north
# and south pins climb on M7 (pins.tcl), and the pitch puts every slice's
# supply line midway too. A quarter pitch is rounded to the 1 nm grid.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
set core_lx  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_pitch   $::env(TOP_M9_PITCH)
set m9_quarter [expr {floor($m9_pitch / 4 * $dbu) / $dbu}]
set m9_spacing [expr {round(($m9_pitch / 2 - 1.7) * $dbu) / double($dbu)}]
set strap_offset [expr {fmod($centre_x - $core_lx - $m9_quarter, $m9_pitch)}]

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 2.58 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 3.4  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.7   -spacing $m9_spacing -pitch $m9_pitch -offset $strap_offset

# The wide V6 cuts of the kit's power via rules stand 34 nm apart, against a
# 45 nm rule, and the stacks' M6 pads would take the M8 strap's width, over
# the 640 nm that M6 allows. The stacks therefore use single cuts at a 114 nm
# pitch, five rows of them. Keeping M7 at its minimum width instead left the
# end cuts of V7 without their 11 nm of M7.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -dont_use_vias {.*wide.*} \
  -max_rows 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Slices
# =============================================================================

# A slice's supply pins are its M6 straps, one VDD and one VSS every 5.4 um.
# M8 straps over the slice sit in the gaps between those pairs, 1.36 um clear
# of them, so that the stacks from M6 to M9 pass beside the M8 straps and
# every M9 strap is tied to its neighbours. The pairs lie 0.909 um above a
# 5.4 um grid from the slice's lower edge, so a mirrored slice needs its own
# offset. Six columns of cuts keep the stacks' M7 pads at 0.6 um, within the
# 640 nm that M7 allows, and leave M7 between the straps free for the wires
# that cross the slices.
foreach {grid orient offset} {slices_north R0 3.945 slices_south MX 5.505} {
  define_pdn_grid -macro -cells lme_slice -name $grid -voltage_domains CORE \
    -orient $orient -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset $offset
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M6 M9} -cut_pitch 0.114 -dont_use_vias {.*wide.*} \
    -max_columns 6
}
