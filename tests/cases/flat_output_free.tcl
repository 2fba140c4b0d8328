# -----------------------------------------------------------------------------
# flat_output_free.tcl : axi_rready without an output delay
# -----------------------------------------------------------------------------

unset_output_delay -clock clk [get_ports axi_rready]
