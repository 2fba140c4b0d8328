# -----------------------------------------------------------------------------
# wire_rc.tcl : layer values of the top, grid layers included
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
