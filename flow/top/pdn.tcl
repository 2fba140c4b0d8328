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

# Rails in the spine rows feed M5 straps, which rise to the M8 and M9 mesh that
# spans the whole die and takes the bumps.
define_pdn_grid -name top -voltage_domains CORE

# Over the slices the M9 straps reach down to M6 through M7, which closes M7
# under them. The die's centre line is kept midway between two M9 straps,
# where the north and south pins climb on M7 (pins.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
set core_lx  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($centre_x - $core_lx - 2.7, 5.4)}]

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 2.58 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.8  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.8  -pitch 10.8 -offset $strap_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Slices
# =============================================================================

# A slice's supply pins are its M6 straps. The mesh reaches them from M9 by
# stacked vias, so M7 stays free for the wires that cross the slices.
define_pdn_grid -macro -cells lme_slice -name slices -voltage_domains CORE \
  -orient {R0 MX} -halo {0 0 0 0}

add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114
