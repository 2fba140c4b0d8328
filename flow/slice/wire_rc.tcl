# -----------------------------------------------------------------------------
# wire_rc.tcl : layer values, clock wires estimated on M5
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
