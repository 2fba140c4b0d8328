# -----------------------------------------------------------------------------
# routed_tight.sdc : the slice's constraints with 200 ps more uncertainty
# -----------------------------------------------------------------------------

source constraints/lme_slice_func.sdc
set_clock_uncertainty -setup 227 [get_clocks clk]
