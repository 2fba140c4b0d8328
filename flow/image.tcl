# -----------------------------------------------------------------------------
# image.tcl : layout picture of a DEF for the run records
# -----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells are too small to draw at this scale, so their density is shown, and
# the grid and wires are left out.
save_image -width 500 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  [file normalize $::env(PNG)]
