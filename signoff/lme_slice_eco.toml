# -----------------------------------------------------------------------------
# lme_slice_eco.toml : sign-off of the slice after the kit-update ECO
# -----------------------------------------------------------------------------

include = "signoff/lme_slice.limits.toml"
design  = "designs/lme_slice.json"

[vars]
kit_eco = "build/kit_eco"
eco     = "build/eco/slice"

# =============================================================================
# Corners
# =============================================================================

# The variant kit: the banned cells are left out of its Liberty, and its
# extraction rules carry 10% more wire capacitance on M1 to M7.
[[corner]]
name = "SS"
role = "slow"
rc   = "max"
rcx  = "$kit_eco/rcx_patterns.rules"
lib  = ["$kit_eco/lib/asap7sc7p5t_*_SS_nldm_*"]

[[corner]]
name = "TT"
role = "typical"
rc   = "nom"
rcx  = "$kit_eco/rcx_patterns.rules"
lib  = ["$kit_eco/lib/asap7sc7p5t_*_TT_nldm_*"]

[[corner]]
name = "FF"
role = "fast"
rc   = "min"
rcx  = "$kit_eco/rcx_patterns.rules"
lib  = ["$kit_eco/lib/asap7sc7p5t_*_FF_nldm_*"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lme_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lme_slice_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# The slice's own budgets, derived in the specification's section 6.2: the
# top takes 60% of each one-cycle link and the slice the rest. The request,
# response, configuration, statistics address and drain inputs have the
# minimums that flat timing at FF gives less a margin.
# The driver and load are the top's.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.020, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.020, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "mreq_*"
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "mrsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.005, 0.545]

[[timing.port]]
name      = "stat_*"
modes     = ["func"]
input_ns  = [0.020, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "drain*"
modes     = ["func"]
input_ns  = [0.030, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.545]

# In shift mode the same split of the 10 ns scan clock, the request,
# response, configuration and statistics address inputs with their
# functional minimums. The first entry that names a port holds.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.020, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.020, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.005, 6.0]

[[timing.port]]
name      = "stat_*"
modes     = ["shift"]
input_ns  = [0.020, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "drain*"
modes     = ["shift"]
input_ns  = [0.030, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# =============================================================================
# Layout files
# =============================================================================

[files]
synth = "build/slice/synth/lme_slice.v"
def   = "$eco/final/lme_slice.def"
gds   = "$eco/final/lme_slice.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# The kit ships no behavioural model of this one.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement"

# =============================================================================
# Structure
# =============================================================================

# Bits 127:126 of the request word are reserved and ignored, and the slice
# has no reset synchronizer for test_mode to bypass.
[[allow]]
what   = "unread_input"
names  = ["in_data[126]", "in_data[127]", "test_mode"]
reason = "reserved request bits that the interface says are ignored, and a test-mode pin kept so that the slice's ports match the top's scan interface"

# =============================================================================
# Frozen layout
# =============================================================================

# The ECO starts from the routed slice of the RTL freeze. Its ports, pins and
# outline hold the top's floorplan, and its repair only resizes cells and
# adds buffers. A resized cell may move to a legal site, so the placement is
# bounded by the goals below instead.
[frozen]
start = "build/slice/final/lme_slice.def"
keep  = ["ports", "pins", "pin_order", "outline", "logic"]

# =============================================================================
# ECO goals
# =============================================================================

# The ECO's plan bounds what it may change (specification, section 6.12):
# the variant kit moves slews and delays by less than 10%, so only cells
# near a limit or a margin change, and none is taken out. The budget is one
# cell in 1,000 of the slice's 89,647 cells for each of the added, resized
# and moved cells, and ten routed nets for each cell of that budget: those at
# the changed cells' pins and the neighbours that the router moves for them.
[[goal]]
figure = "cells_added"
max    = 89

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 89

[[goal]]
figure = "cells_moved"
max    = 89

[[goal]]
figure = "nets_rerouted"
max    = 890
