# -----------------------------------------------------------------------------
# lme_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/lme_top.limits.toml"
design  = "designs/lme_top.json"

# The slice's views come from the slice's own flow. Another folder can be
# given with -D slice_views=FOLDER.
[vars]
slice_views = "build/slice/abstract"
slice_final = "build/slice/final"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lme_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lme_top_shift.sdc"]

# =============================================================================
# Layout files
# =============================================================================

[files]
synth = "build/top/synth/lme_top.v"
def   = "build/top/final/lme_top.def"
gds   = "build/top/final/lme_top.gds"

# =============================================================================
# Test port budgets
# =============================================================================

# The specification budgets the functional ports only. The chip's test
# controller adjoins the south edge, so the scan ports get a tenth of the core
# period in functional mode, and every port 40% of the period in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.09]
output_ns = [0.0, 0.09]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# =============================================================================
# Macros
# =============================================================================

# The hardened slice, placed six times
[[macro]]
name  = "lme_slice"
lef   = "$slice_views/lme_slice.lef"
gds   = "$slice_final/lme_slice.gds"
lib   = { slow = "$slice_views/lme_slice_slow.lib", typical = "$slice_views/lme_slice_typical.lib", fast = "$slice_views/lme_slice_fast.lib" }

# The memories inside the slices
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
# Structure
# =============================================================================

# These AXI4 and AHB-Lite fields are fixed by the block's use of the
# protocols, as the interface document states.
[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb",
          "axi_arlen", "axi_arsize", "axi_arburst", "ahb_hresp"]
reason = "two-beat INCR bursts of 32-byte beats with all strobes set, and an AHB response that is always OKAY"

# =============================================================================
# Crossings
# =============================================================================

# Configuration handshake: level request and acknowledge, each into a
# two-flop lme_sync of the other domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.req_q", "u_cdc.ack_q", "u_cdc.configured_q"]
reason = "level request, acknowledge and configured flag of the four-phase configuration handshake"

# Each domain's synchronized reset into the other domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stages", "u_fabric_reset.stages"]
reason = "each domain sees the other's reset through a two-flop synchronizer, so a reset of one domain alone leaves no handshake phase half done"

# Held words of the handshake, taken only once the synchronized level selects them
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cmd_kind_q", "u_cdc.cmd_addr_q", "u_cdc.cmd_data_q",
          "u_cdc.rsp_data_q", "u_cdc.rsp_configured_q"]
reason = "held stable from the request until its acknowledge falls, and read only after the synchronized request or acknowledge"

# Reset pins in functional mode, into lme_reset_sync
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted at once and released on the third clock edge by lme_reset_sync"

# Test mode bypasses the synchronizers, so the tester drives reset directly
[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "in test mode the reset pins drive the logic directly and are timed against the scan clocks"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's three chains are stitched after global placement"
