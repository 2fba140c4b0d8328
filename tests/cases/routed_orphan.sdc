# -----------------------------------------------------------------------------
# routed_orphan.sdc : the slice's constraints and one that names no port
# -----------------------------------------------------------------------------

source constraints/lme_slice_func.sdc
set_false_path -from [get_ports cfg_strobe]
