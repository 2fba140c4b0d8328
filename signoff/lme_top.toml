# -----------------------------------------------------------------------------
# lme_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/lme_top.limits.toml"
design  = "designs/lme_top.json"

# The slice's views come from the slice's own flow, and the top's layout from
# its own. Other folders can be given with -D slice_views=FOLDER and so on.
[vars]
slice_views = "build/slice/abstract"
slice_final = "build/slice/final"
top_build   = "build/top"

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
synth = "$top_build/synth/lme_top.v"
def   = "$top_build/final/lme_top.def"
gds   = "$top_build/final/lme_top.gds"

# =============================================================================
# Supply
# =============================================================================

# The bump array of the chip feeds the M9 mesh. Each rail has its bumps on a
# 50 um grid, the VSS grid offset by 25 um in x and y from the VDD grid, with
# 16 um pads. Every M9 strap of the rail under a pad is a feed point. The
# points are printed by flow/top/bumps.tcl from the placed DEF.
[power]
sources.VDD = [
  ["M9", 22.788, 25.0],
  ["M9", 76.788, 25.0],
  ["M9", 119.988, 25.0],
  ["M9", 130.788, 25.0],
  ["M9", 173.988, 25.0],
  ["M9", 217.188, 25.0],
  ["M9", 227.988, 25.0],
  ["M9", 271.188, 25.0],
  ["M9", 281.988, 25.0],
  ["M9", 325.188, 25.0],
  ["M9", 368.388, 25.0],
  ["M9", 379.188, 25.0],
  ["M9", 422.388, 25.0],
  ["M9", 476.388, 25.0],
  ["M9", 519.588, 25.0],
  ["M9", 530.388, 25.0],
  ["M9", 573.588, 25.0],
  ["M9", 627.588, 25.0],
  ["M9", 22.788, 75.0],
  ["M9", 76.788, 75.0],
  ["M9", 119.988, 75.0],
  ["M9", 130.788, 75.0],
  ["M9", 173.988, 75.0],
  ["M9", 217.188, 75.0],
  ["M9", 227.988, 75.0],
  ["M9", 271.188, 75.0],
  ["M9", 281.988, 75.0],
  ["M9", 325.188, 75.0],
  ["M9", 368.388, 75.0],
  ["M9", 379.188, 75.0],
  ["M9", 422.388, 75.0],
  ["M9", 476.388, 75.0],
  ["M9", 519.588, 75.0],
  ["M9", 530.388, 75.0],
  ["M9", 573.588, 75.0],
  ["M9", 627.588, 75.0],
  ["M9", 22.788, 125.0],
  ["M9", 76.788, 125.0],
  ["M9", 119.988, 125.0],
  ["M9", 130.788, 125.0],
  ["M9", 173.988, 125.0],
  ["M9", 217.188, 125.0],
  ["M9", 227.988, 125.0],
  ["M9", 271.188, 125.0],
  ["M9", 281.988, 125.0],
  ["M9", 325.188, 125.0],
  ["M9", 368.388, 125.0],
  ["M9", 379.188, 125.0],
  ["M9", 422.388, 125.0],
  ["M9", 476.388, 125.0],
  ["M9", 519.588, 125.0],
  ["M9", 530.388, 125.0],
  ["M9", 573.588, 125.0],
  ["M9", 627.588, 125.0],
  ["M9", 22.788, 175.0],
  ["M9", 76.788, 175.0],
  ["M9", 119.988, 175.0],
  ["M9", 130.788, 175.0],
  ["M9", 173.988, 175.0],
  ["M9", 217.188, 175.0],
  ["M9", 227.988, 175.0],
  ["M9", 271.188, 175.0],
  ["M9", 281.988, 175.0],
  ["M9", 325.188, 175.0],
  ["M9", 368.388, 175.0],
  ["M9", 379.188, 175.0],
  ["M9", 422.388, 175.0],
  ["M9", 476.388, 175.0],
  ["M9", 519.588, 175.0],
  ["M9", 530.388, 175.0],
  ["M9", 573.588, 175.0],
  ["M9", 627.588, 175.0],
  ["M9", 22.788, 225.0],
  ["M9", 76.788, 225.0],
  ["M9", 119.988, 225.0],
  ["M9", 130.788, 225.0],
  ["M9", 173.988, 225.0],
  ["M9", 217.188, 225.0],
  ["M9", 227.988, 225.0],
  ["M9", 271.188, 225.0],
  ["M9", 281.988, 225.0],
  ["M9", 325.188, 225.0],
  ["M9", 368.388, 225.0],
  ["M9", 379.188, 225.0],
  ["M9", 422.388, 225.0],
  ["M9", 476.388, 225.0],
  ["M9", 519.588, 225.0],
  ["M9", 530.388, 225.0],
  ["M9", 573.588, 225.0],
  ["M9", 627.588, 225.0],
  ["M9", 22.788, 275.0],
  ["M9", 76.788, 275.0],
  ["M9", 119.988, 275.0],
  ["M9", 130.788, 275.0],
  ["M9", 173.988, 275.0],
  ["M9", 217.188, 275.0],
  ["M9", 227.988, 275.0],
  ["M9", 271.188, 275.0],
  ["M9", 281.988, 275.0],
  ["M9", 325.188, 275.0],
  ["M9", 368.388, 275.0],
  ["M9", 379.188, 275.0],
  ["M9", 422.388, 275.0],
  ["M9", 476.388, 275.0],
  ["M9", 519.588, 275.0],
  ["M9", 530.388, 275.0],
  ["M9", 573.588, 275.0],
  ["M9", 627.588, 275.0],
  ["M9", 22.788, 325.0],
  ["M9", 76.788, 325.0],
  ["M9", 119.988, 325.0],
  ["M9", 130.788, 325.0],
  ["M9", 173.988, 325.0],
  ["M9", 217.188, 325.0],
  ["M9", 227.988, 325.0],
  ["M9", 271.188, 325.0],
  ["M9", 281.988, 325.0],
  ["M9", 325.188, 325.0],
  ["M9", 368.388, 325.0],
  ["M9", 379.188, 325.0],
  ["M9", 422.388, 325.0],
  ["M9", 476.388, 325.0],
  ["M9", 519.588, 325.0],
  ["M9", 530.388, 325.0],
  ["M9", 573.588, 325.0],
  ["M9", 627.588, 325.0],
  ["M9", 22.788, 375.0],
  ["M9", 76.788, 375.0],
  ["M9", 119.988, 375.0],
  ["M9", 130.788, 375.0],
  ["M9", 173.988, 375.0],
  ["M9", 217.188, 375.0],
  ["M9", 227.988, 375.0],
  ["M9", 271.188, 375.0],
  ["M9", 281.988, 375.0],
  ["M9", 325.188, 375.0],
  ["M9", 368.388, 375.0],
  ["M9", 379.188, 375.0],
  ["M9", 422.388, 375.0],
  ["M9", 476.388, 375.0],
  ["M9", 519.588, 375.0],
  ["M9", 530.388, 375.0],
  ["M9", 573.588, 375.0],
  ["M9", 627.588, 375.0],
  ["M9", 22.788, 425.0],
  ["M9", 76.788, 425.0],
  ["M9", 119.988, 425.0],
  ["M9", 130.788, 425.0],
  ["M9", 173.988, 425.0],
  ["M9", 217.188, 425.0],
  ["M9", 227.988, 425.0],
  ["M9", 271.188, 425.0],
  ["M9", 281.988, 425.0],
  ["M9", 325.188, 425.0],
  ["M9", 368.388, 425.0],
  ["M9", 379.188, 425.0],
  ["M9", 422.388, 425.0],
  ["M9", 476.388, 425.0],
  ["M9", 519.588, 425.0],
  ["M9", 530.388, 425.0],
  ["M9", 573.588, 425.0],
  ["M9", 627.588, 425.0]
]
sources.VSS = [
  ["M9", 49.788, 50.0],
  ["M9", 92.988, 50.0],
  ["M9", 103.788, 50.0],
  ["M9", 146.988, 50.0],
  ["M9", 157.788, 50.0],
  ["M9", 200.988, 50.0],
  ["M9", 244.188, 50.0],
  ["M9", 254.988, 50.0],
  ["M9", 298.188, 50.0],
  ["M9", 352.188, 50.0],
  ["M9", 395.388, 50.0],
  ["M9", 406.188, 50.0],
  ["M9", 449.388, 50.0],
  ["M9", 492.588, 50.0],
  ["M9", 503.388, 50.0],
  ["M9", 546.588, 50.0],
  ["M9", 557.388, 50.0],
  ["M9", 600.588, 50.0],
  ["M9", 49.788, 100.0],
  ["M9", 92.988, 100.0],
  ["M9", 103.788, 100.0],
  ["M9", 146.988, 100.0],
  ["M9", 157.788, 100.0],
  ["M9", 200.988, 100.0],
  ["M9", 244.188, 100.0],
  ["M9", 254.988, 100.0],
  ["M9", 298.188, 100.0],
  ["M9", 352.188, 100.0],
  ["M9", 395.388, 100.0],
  ["M9", 406.188, 100.0],
  ["M9", 449.388, 100.0],
  ["M9", 492.588, 100.0],
  ["M9", 503.388, 100.0],
  ["M9", 546.588, 100.0],
  ["M9", 557.388, 100.0],
  ["M9", 600.588, 100.0],
  ["M9", 49.788, 150.0],
  ["M9", 92.988, 150.0],
  ["M9", 103.788, 150.0],
  ["M9", 146.988, 150.0],
  ["M9", 157.788, 150.0],
  ["M9", 200.988, 150.0],
  ["M9", 244.188, 150.0],
  ["M9", 254.988, 150.0],
  ["M9", 298.188, 150.0],
  ["M9", 352.188, 150.0],
  ["M9", 395.388, 150.0],
  ["M9", 406.188, 150.0],
  ["M9", 449.388, 150.0],
  ["M9", 492.588, 150.0],
  ["M9", 503.388, 150.0],
  ["M9", 546.588, 150.0],
  ["M9", 557.388, 150.0],
  ["M9", 600.588, 150.0],
  ["M9", 49.788, 200.0],
  ["M9", 92.988, 200.0],
  ["M9", 103.788, 200.0],
  ["M9", 146.988, 200.0],
  ["M9", 157.788, 200.0],
  ["M9", 200.988, 200.0],
  ["M9", 244.188, 200.0],
  ["M9", 254.988, 200.0],
  ["M9", 298.188, 200.0],
  ["M9", 352.188, 200.0],
  ["M9", 395.388, 200.0],
  ["M9", 406.188, 200.0],
  ["M9", 449.388, 200.0],
  ["M9", 492.588, 200.0],
  ["M9", 503.388, 200.0],
  ["M9", 546.588, 200.0],
  ["M9", 557.388, 200.0],
  ["M9", 600.588, 200.0],
  ["M9", 49.788, 250.0],
  ["M9", 92.988, 250.0],
  ["M9", 103.788, 250.0],
  ["M9", 146.988, 250.0],
  ["M9", 157.788, 250.0],
  ["M9", 200.988, 250.0],
  ["M9", 244.188, 250.0],
  ["M9", 254.988, 250.0],
  ["M9", 298.188, 250.0],
  ["M9", 352.188, 250.0],
  ["M9", 395.388, 250.0],
  ["M9", 406.188, 250.0],
  ["M9", 449.388, 250.0],
  ["M9", 492.588, 250.0],
  ["M9", 503.388, 250.0],
  ["M9", 546.588, 250.0],
  ["M9", 557.388, 250.0],
  ["M9", 600.588, 250.0],
  ["M9", 49.788, 300.0],
  ["M9", 92.988, 300.0],
  ["M9", 103.788, 300.0],
  ["M9", 146.988, 300.0],
  ["M9", 157.788, 300.0],
  ["M9", 200.988, 300.0],
  ["M9", 244.188, 300.0],
  ["M9", 254.988, 300.0],
  ["M9", 298.188, 300.0],
  ["M9", 352.188, 300.0],
  ["M9", 395.388, 300.0],
  ["M9", 406.188, 300.0],
  ["M9", 449.388, 300.0],
  ["M9", 492.588, 300.0],
  ["M9", 503.388, 300.0],
  ["M9", 546.588, 300.0],
  ["M9", 557.388, 300.0],
  ["M9", 600.588, 300.0],
  ["M9", 49.788, 350.0],
  ["M9", 92.988, 350.0],
  ["M9", 103.788, 350.0],
  ["M9", 146.988, 350.0],
  ["M9", 157.788, 350.0],
  ["M9", 200.988, 350.0],
  ["M9", 244.188, 350.0],
  ["M9", 254.988, 350.0],
  ["M9", 298.188, 350.0],
  ["M9", 352.188, 350.0],
  ["M9", 395.388, 350.0],
  ["M9", 406.188, 350.0],
  ["M9", 449.388, 350.0],
  ["M9", 492.588, 350.0],
  ["M9", 503.388, 350.0],
  ["M9", 546.588, 350.0],
  ["M9", 557.388, 350.0],
  ["M9", 600.588, 350.0],
  ["M9", 49.788, 400.0],
  ["M9", 92.988, 400.0],
  ["M9", 103.788, 400.0],
  ["M9", 146.988, 400.0],
  ["M9", 157.788, 400.0],
  ["M9", 200.988, 400.0],
  ["M9", 244.188, 400.0],
  ["M9", 254.988, 400.0],
  ["M9", 298.188, 400.0],
  ["M9", 352.188, 400.0],
  ["M9", 395.388, 400.0],
  ["M9", 406.188, 400.0],
  ["M9", 449.388, 400.0],
  ["M9", 492.588, 400.0],
  ["M9", 503.388, 400.0],
  ["M9", 546.588, 400.0],
  ["M9", 557.388, 400.0],
  ["M9", 600.588, 400.0],
  ["M9", 49.788, 450.0],
  ["M9", 92.988, 450.0],
  ["M9", 103.788, 450.0],
  ["M9", 146.988, 450.0],
  ["M9", 157.788, 450.0],
  ["M9", 200.988, 450.0],
  ["M9", 244.188, 450.0],
  ["M9", 254.988, 450.0],
  ["M9", 298.188, 450.0],
  ["M9", 352.188, 450.0],
  ["M9", 395.388, 450.0],
  ["M9", 406.188, 450.0],
  ["M9", 449.388, 450.0],
  ["M9", 492.588, 450.0],
  ["M9", 503.388, 450.0],
  ["M9", 546.588, 450.0],
  ["M9", 557.388, 450.0],
  ["M9", 600.588, 450.0]
]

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

# Address, size and response bits that the protocols carry but the block has
# no use for, as the interface document states
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]",
          "ahb_htrans[0]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "registers sit at word addresses and take 32-bit transfers only, a transfer is active when htrans[1] is set (NONSEQ or SEQ), and SLVERR and DECERR are treated alike, so only bit 1 of bresp and rresp is read"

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
