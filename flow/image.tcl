# -----------------------------------------------------------------------------
# image.tcl : layout picture of a DEF for the run records
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells are too small to draw at this scale, so their density is shown, and
# the grid and wires are left out. ROUTES=signal draws the wires instead, and
# ROUTES=clock the clock wires alone.
set routes [expr {[info exists ::env(ROUTES)] ? $::env(ROUTES) : ""}]
set wires [expr {$routes ne ""}]
save_image -width 500 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option [list {Nets/Signal} [expr {$routes ne "clock"}]] \
  -display_option [list {Shape Types/Routing/*} $wires] \
  -display_option [list {Heat Maps/Placement Density} [expr {!$wires}]] \
  [file normalize $::env(PNG)]
