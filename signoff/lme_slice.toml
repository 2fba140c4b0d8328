# -----------------------------------------------------------------------------
# lme_slice.toml : sign-off configuration of the map slice
# -----------------------------------------------------------------------------

include = "signoff/lme_slice.limits.toml"
design  = "designs/lme_slice.json"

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
def   = "build/slice/final/lme_slice.def"
gds   = "build/slice/final/lme_slice.gds"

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
