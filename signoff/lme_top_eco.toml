# -----------------------------------------------------------------------------
# lme_top_eco.toml : sign-off of the top after the kit-update ECO
# -----------------------------------------------------------------------------

include = "signoff/lme_top.limits.toml"
design  = "designs/lme_top.json"

# The slice's views, GDS and sign-off run and the top's layout come from the
# ECO of each level. Other folders can be given with -D slice_run=FOLDER and
# so on.
[vars]
slice_views = "build/eco/slice/abstract"
slice_final = "build/eco/slice/final"
slice_run   = "build/signoff/lme_slice_eco"
top_eco     = "build/eco/top"
kit_eco     = "build/kit_eco"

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
sdc  = ["constraints/lme_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lme_top_shift.sdc"]

# =============================================================================
# Layout files
# =============================================================================

[files]
synth = "build/top/synth/lme_top.v"
def   = "$top_eco/final/lme_top.def"
gds   = "$top_eco/final/lme_top.gds"

# =============================================================================
# Supply
# =============================================================================

# The bump array of the chip feeds the M9 mesh. Each rail has its bumps on a
# 50 um grid, the VSS grid offset by 25 um in x and y from the VDD grid, with
# 16 um pads. Every M9 strap of the rail under a pad is a feed point. The
# points are printed by flow/top/bumps.tcl from the routed DEF.
[power]
sources.VDD = [
  ["M9", 21.438, 25.0],
  ["M9", 26.838, 25.0],
  ["M9", 32.238, 25.0],
  ["M9", 70.038, 25.0],
  ["M9", 75.438, 25.0],
  ["M9", 80.838, 25.0],
  ["M9", 118.638, 25.0],
  ["M9", 124.038, 25.0],
  ["M9", 129.438, 25.0],
  ["M9", 167.238, 25.0],
  ["M9", 172.638, 25.0],
  ["M9", 178.038, 25.0],
  ["M9", 221.238, 25.0],
  ["M9", 226.638, 25.0],
  ["M9", 232.038, 25.0],
  ["M9", 269.838, 25.0],
  ["M9", 275.238, 25.0],
  ["M9", 280.638, 25.0],
  ["M9", 318.438, 25.0],
  ["M9", 323.838, 25.0],
  ["M9", 329.238, 25.0],
  ["M9", 367.038, 25.0],
  ["M9", 372.438, 25.0],
  ["M9", 377.838, 25.0],
  ["M9", 421.038, 25.0],
  ["M9", 426.438, 25.0],
  ["M9", 431.838, 25.0],
  ["M9", 469.638, 25.0],
  ["M9", 475.038, 25.0],
  ["M9", 480.438, 25.0],
  ["M9", 518.238, 25.0],
  ["M9", 523.638, 25.0],
  ["M9", 529.038, 25.0],
  ["M9", 572.238, 25.0],
  ["M9", 577.638, 25.0],
  ["M9", 620.838, 25.0],
  ["M9", 626.238, 25.0],
  ["M9", 631.638, 25.0],
  ["M9", 21.438, 75.0],
  ["M9", 26.838, 75.0],
  ["M9", 32.238, 75.0],
  ["M9", 70.038, 75.0],
  ["M9", 75.438, 75.0],
  ["M9", 80.838, 75.0],
  ["M9", 118.638, 75.0],
  ["M9", 124.038, 75.0],
  ["M9", 129.438, 75.0],
  ["M9", 167.238, 75.0],
  ["M9", 172.638, 75.0],
  ["M9", 178.038, 75.0],
  ["M9", 221.238, 75.0],
  ["M9", 226.638, 75.0],
  ["M9", 232.038, 75.0],
  ["M9", 269.838, 75.0],
  ["M9", 275.238, 75.0],
  ["M9", 280.638, 75.0],
  ["M9", 318.438, 75.0],
  ["M9", 323.838, 75.0],
  ["M9", 329.238, 75.0],
  ["M9", 367.038, 75.0],
  ["M9", 372.438, 75.0],
  ["M9", 377.838, 75.0],
  ["M9", 421.038, 75.0],
  ["M9", 426.438, 75.0],
  ["M9", 431.838, 75.0],
  ["M9", 469.638, 75.0],
  ["M9", 475.038, 75.0],
  ["M9", 480.438, 75.0],
  ["M9", 518.238, 75.0],
  ["M9", 523.638, 75.0],
  ["M9", 529.038, 75.0],
  ["M9", 572.238, 75.0],
  ["M9", 577.638, 75.0],
  ["M9", 620.838, 75.0],
  ["M9", 626.238, 75.0],
  ["M9", 631.638, 75.0],
  ["M9", 21.438, 125.0],
  ["M9", 26.838, 125.0],
  ["M9", 32.238, 125.0],
  ["M9", 70.038, 125.0],
  ["M9", 75.438, 125.0],
  ["M9", 80.838, 125.0],
  ["M9", 118.638, 125.0],
  ["M9", 124.038, 125.0],
  ["M9", 129.438, 125.0],
  ["M9", 167.238, 125.0],
  ["M9", 172.638, 125.0],
  ["M9", 178.038, 125.0],
  ["M9", 221.238, 125.0],
  ["M9", 226.638, 125.0],
  ["M9", 232.038, 125.0],
  ["M9", 269.838, 125.0],
  ["M9", 275.238, 125.0],
  ["M9", 280.638, 125.0],
  ["M9", 318.438, 125.0],
  ["M9", 323.838, 125.0],
  ["M9", 329.238, 125.0],
  ["M9", 367.038, 125.0],
  ["M9", 372.438, 125.0],
  ["M9", 377.838, 125.0],
  ["M9", 421.038, 125.0],
  ["M9", 426.438, 125.0],
  ["M9", 431.838, 125.0],
  ["M9", 469.638, 125.0],
  ["M9", 475.038, 125.0],
  ["M9", 480.438, 125.0],
  ["M9", 518.238, 125.0],
  ["M9", 523.638, 125.0],
  ["M9", 529.038, 125.0],
  ["M9", 572.238, 125.0],
  ["M9", 577.638, 125.0],
  ["M9", 620.838, 125.0],
  ["M9", 626.238, 125.0],
  ["M9", 631.638, 125.0],
  ["M9", 21.438, 175.0],
  ["M9", 26.838, 175.0],
  ["M9", 32.238, 175.0],
  ["M9", 70.038, 175.0],
  ["M9", 75.438, 175.0],
  ["M9", 80.838, 175.0],
  ["M9", 118.638, 175.0],
  ["M9", 124.038, 175.0],
  ["M9", 129.438, 175.0],
  ["M9", 167.238, 175.0],
  ["M9", 172.638, 175.0],
  ["M9", 178.038, 175.0],
  ["M9", 221.238, 175.0],
  ["M9", 226.638, 175.0],
  ["M9", 232.038, 175.0],
  ["M9", 269.838, 175.0],
  ["M9", 275.238, 175.0],
  ["M9", 280.638, 175.0],
  ["M9", 318.438, 175.0],
  ["M9", 323.838, 175.0],
  ["M9", 329.238, 175.0],
  ["M9", 367.038, 175.0],
  ["M9", 372.438, 175.0],
  ["M9", 377.838, 175.0],
  ["M9", 421.038, 175.0],
  ["M9", 426.438, 175.0],
  ["M9", 431.838, 175.0],
  ["M9", 469.638, 175.0],
  ["M9", 475.038, 175.0],
  ["M9", 480.438, 175.0],
  ["M9", 518.238, 175.0],
  ["M9", 523.638, 175.0],
  ["M9", 529.038, 175.0],
  ["M9", 572.238, 175.0],
  ["M9", 577.638, 175.0],
  ["M9", 620.838, 175.0],
  ["M9", 626.238, 175.0],
  ["M9", 631.638, 175.0],
  ["M9", 21.438, 225.0],
  ["M9", 26.838, 225.0],
  ["M9", 32.238, 225.0],
  ["M9", 70.038, 225.0],
  ["M9", 75.438, 225.0],
  ["M9", 80.838, 225.0],
  ["M9", 118.638, 225.0],
  ["M9", 124.038, 225.0],
  ["M9", 129.438, 225.0],
  ["M9", 167.238, 225.0],
  ["M9", 172.638, 225.0],
  ["M9", 178.038, 225.0],
  ["M9", 221.238, 225.0],
  ["M9", 226.638, 225.0],
  ["M9", 232.038, 225.0],
  ["M9", 269.838, 225.0],
  ["M9", 275.238, 225.0],
  ["M9", 280.638, 225.0],
  ["M9", 318.438, 225.0],
  ["M9", 323.838, 225.0],
  ["M9", 329.238, 225.0],
  ["M9", 367.038, 225.0],
  ["M9", 372.438, 225.0],
  ["M9", 377.838, 225.0],
  ["M9", 421.038, 225.0],
  ["M9", 426.438, 225.0],
  ["M9", 431.838, 225.0],
  ["M9", 469.638, 225.0],
  ["M9", 475.038, 225.0],
  ["M9", 480.438, 225.0],
  ["M9", 518.238, 225.0],
  ["M9", 523.638, 225.0],
  ["M9", 529.038, 225.0],
  ["M9", 572.238, 225.0],
  ["M9", 577.638, 225.0],
  ["M9", 620.838, 225.0],
  ["M9", 626.238, 225.0],
  ["M9", 631.638, 225.0],
  ["M9", 21.438, 275.0],
  ["M9", 26.838, 275.0],
  ["M9", 32.238, 275.0],
  ["M9", 70.038, 275.0],
  ["M9", 75.438, 275.0],
  ["M9", 80.838, 275.0],
  ["M9", 118.638, 275.0],
  ["M9", 124.038, 275.0],
  ["M9", 129.438, 275.0],
  ["M9", 167.238, 275.0],
  ["M9", 172.638, 275.0],
  ["M9", 178.038, 275.0],
  ["M9", 221.238, 275.0],
  ["M9", 226.638, 275.0],
  ["M9", 232.038, 275.0],
  ["M9", 269.838, 275.0],
  ["M9", 275.238, 275.0],
  ["M9", 280.638, 275.0],
  ["M9", 318.438, 275.0],
  ["M9", 323.838, 275.0],
  ["M9", 329.238, 275.0],
  ["M9", 367.038, 275.0],
  ["M9", 372.438, 275.0],
  ["M9", 377.838, 275.0],
  ["M9", 421.038, 275.0],
  ["M9", 426.438, 275.0],
  ["M9", 431.838, 275.0],
  ["M9", 469.638, 275.0],
  ["M9", 475.038, 275.0],
  ["M9", 480.438, 275.0],
  ["M9", 518.238, 275.0],
  ["M9", 523.638, 275.0],
  ["M9", 529.038, 275.0],
  ["M9", 572.238, 275.0],
  ["M9", 577.638, 275.0],
  ["M9", 620.838, 275.0],
  ["M9", 626.238, 275.0],
  ["M9", 631.638, 275.0],
  ["M9", 21.438, 325.0],
  ["M9", 26.838, 325.0],
  ["M9", 32.238, 325.0],
  ["M9", 70.038, 325.0],
  ["M9", 75.438, 325.0],
  ["M9", 80.838, 325.0],
  ["M9", 118.638, 325.0],
  ["M9", 124.038, 325.0],
  ["M9", 129.438, 325.0],
  ["M9", 167.238, 325.0],
  ["M9", 172.638, 325.0],
  ["M9", 178.038, 325.0],
  ["M9", 221.238, 325.0],
  ["M9", 226.638, 325.0],
  ["M9", 232.038, 325.0],
  ["M9", 269.838, 325.0],
  ["M9", 275.238, 325.0],
  ["M9", 280.638, 325.0],
  ["M9", 318.438, 325.0],
  ["M9", 323.838, 325.0],
  ["M9", 329.238, 325.0],
  ["M9", 367.038, 325.0],
  ["M9", 372.438, 325.0],
  ["M9", 377.838, 325.0],
  ["M9", 421.038, 325.0],
  ["M9", 426.438, 325.0],
  ["M9", 431.838, 325.0],
  ["M9", 469.638, 325.0],
  ["M9", 475.038, 325.0],
  ["M9", 480.438, 325.0],
  ["M9", 518.238, 325.0],
  ["M9", 523.638, 325.0],
  ["M9", 529.038, 325.0],
  ["M9", 572.238, 325.0],
  ["M9", 577.638, 325.0],
  ["M9", 620.838, 325.0],
  ["M9", 626.238, 325.0],
  ["M9", 631.638, 325.0],
  ["M9", 21.438, 375.0],
  ["M9", 26.838, 375.0],
  ["M9", 32.238, 375.0],
  ["M9", 70.038, 375.0],
  ["M9", 75.438, 375.0],
  ["M9", 80.838, 375.0],
  ["M9", 118.638, 375.0],
  ["M9", 124.038, 375.0],
  ["M9", 129.438, 375.0],
  ["M9", 167.238, 375.0],
  ["M9", 172.638, 375.0],
  ["M9", 178.038, 375.0],
  ["M9", 221.238, 375.0],
  ["M9", 226.638, 375.0],
  ["M9", 232.038, 375.0],
  ["M9", 269.838, 375.0],
  ["M9", 275.238, 375.0],
  ["M9", 280.638, 375.0],
  ["M9", 318.438, 375.0],
  ["M9", 323.838, 375.0],
  ["M9", 329.238, 375.0],
  ["M9", 367.038, 375.0],
  ["M9", 372.438, 375.0],
  ["M9", 377.838, 375.0],
  ["M9", 421.038, 375.0],
  ["M9", 426.438, 375.0],
  ["M9", 431.838, 375.0],
  ["M9", 469.638, 375.0],
  ["M9", 475.038, 375.0],
  ["M9", 480.438, 375.0],
  ["M9", 518.238, 375.0],
  ["M9", 523.638, 375.0],
  ["M9", 529.038, 375.0],
  ["M9", 572.238, 375.0],
  ["M9", 577.638, 375.0],
  ["M9", 620.838, 375.0],
  ["M9", 626.238, 375.0],
  ["M9", 631.638, 375.0],
  ["M9", 21.438, 425.0],
  ["M9", 26.838, 425.0],
  ["M9", 32.238, 425.0],
  ["M9", 70.038, 425.0],
  ["M9", 75.438, 425.0],
  ["M9", 80.838, 425.0],
  ["M9", 118.638, 425.0],
  ["M9", 124.038, 425.0],
  ["M9", 129.438, 425.0],
  ["M9", 167.238, 425.0],
  ["M9", 172.638, 425.0],
  ["M9", 178.038, 425.0],
  ["M9", 221.238, 425.0],
  ["M9", 226.638, 425.0],
  ["M9", 232.038, 425.0],
  ["M9", 269.838, 425.0],
  ["M9", 275.238, 425.0],
  ["M9", 280.638, 425.0],
  ["M9", 318.438, 425.0],
  ["M9", 323.838, 425.0],
  ["M9", 329.238, 425.0],
  ["M9", 367.038, 425.0],
  ["M9", 372.438, 425.0],
  ["M9", 377.838, 425.0],
  ["M9", 421.038, 425.0],
  ["M9", 426.438, 425.0],
  ["M9", 431.838, 425.0],
  ["M9", 469.638, 425.0],
  ["M9", 475.038, 425.0],
  ["M9", 480.438, 425.0],
  ["M9", 518.238, 425.0],
  ["M9", 523.638, 425.0],
  ["M9", 529.038, 425.0],
  ["M9", 572.238, 425.0],
  ["M9", 577.638, 425.0],
  ["M9", 620.838, 425.0],
  ["M9", 626.238, 425.0],
  ["M9", 631.638, 425.0]
]
sources.VSS = [
  ["M9", 45.738, 50.0],
  ["M9", 51.138, 50.0],
  ["M9", 56.538, 50.0],
  ["M9", 94.338, 50.0],
  ["M9", 99.738, 50.0],
  ["M9", 105.138, 50.0],
  ["M9", 142.938, 50.0],
  ["M9", 148.338, 50.0],
  ["M9", 153.738, 50.0],
  ["M9", 196.938, 50.0],
  ["M9", 202.338, 50.0],
  ["M9", 207.738, 50.0],
  ["M9", 245.538, 50.0],
  ["M9", 250.938, 50.0],
  ["M9", 256.338, 50.0],
  ["M9", 294.138, 50.0],
  ["M9", 299.538, 50.0],
  ["M9", 304.938, 50.0],
  ["M9", 342.738, 50.0],
  ["M9", 348.138, 50.0],
  ["M9", 353.538, 50.0],
  ["M9", 396.738, 50.0],
  ["M9", 402.138, 50.0],
  ["M9", 407.538, 50.0],
  ["M9", 445.338, 50.0],
  ["M9", 450.738, 50.0],
  ["M9", 456.138, 50.0],
  ["M9", 493.938, 50.0],
  ["M9", 499.338, 50.0],
  ["M9", 504.738, 50.0],
  ["M9", 542.538, 50.0],
  ["M9", 547.938, 50.0],
  ["M9", 553.338, 50.0],
  ["M9", 596.538, 50.0],
  ["M9", 601.938, 50.0],
  ["M9", 607.338, 50.0],
  ["M9", 45.738, 100.0],
  ["M9", 51.138, 100.0],
  ["M9", 56.538, 100.0],
  ["M9", 94.338, 100.0],
  ["M9", 99.738, 100.0],
  ["M9", 105.138, 100.0],
  ["M9", 142.938, 100.0],
  ["M9", 148.338, 100.0],
  ["M9", 153.738, 100.0],
  ["M9", 196.938, 100.0],
  ["M9", 202.338, 100.0],
  ["M9", 207.738, 100.0],
  ["M9", 245.538, 100.0],
  ["M9", 250.938, 100.0],
  ["M9", 256.338, 100.0],
  ["M9", 294.138, 100.0],
  ["M9", 299.538, 100.0],
  ["M9", 304.938, 100.0],
  ["M9", 342.738, 100.0],
  ["M9", 348.138, 100.0],
  ["M9", 353.538, 100.0],
  ["M9", 396.738, 100.0],
  ["M9", 402.138, 100.0],
  ["M9", 407.538, 100.0],
  ["M9", 445.338, 100.0],
  ["M9", 450.738, 100.0],
  ["M9", 456.138, 100.0],
  ["M9", 493.938, 100.0],
  ["M9", 499.338, 100.0],
  ["M9", 504.738, 100.0],
  ["M9", 542.538, 100.0],
  ["M9", 547.938, 100.0],
  ["M9", 553.338, 100.0],
  ["M9", 596.538, 100.0],
  ["M9", 601.938, 100.0],
  ["M9", 607.338, 100.0],
  ["M9", 45.738, 150.0],
  ["M9", 51.138, 150.0],
  ["M9", 56.538, 150.0],
  ["M9", 94.338, 150.0],
  ["M9", 99.738, 150.0],
  ["M9", 105.138, 150.0],
  ["M9", 142.938, 150.0],
  ["M9", 148.338, 150.0],
  ["M9", 153.738, 150.0],
  ["M9", 196.938, 150.0],
  ["M9", 202.338, 150.0],
  ["M9", 207.738, 150.0],
  ["M9", 245.538, 150.0],
  ["M9", 250.938, 150.0],
  ["M9", 256.338, 150.0],
  ["M9", 294.138, 150.0],
  ["M9", 299.538, 150.0],
  ["M9", 304.938, 150.0],
  ["M9", 342.738, 150.0],
  ["M9", 348.138, 150.0],
  ["M9", 353.538, 150.0],
  ["M9", 396.738, 150.0],
  ["M9", 402.138, 150.0],
  ["M9", 407.538, 150.0],
  ["M9", 445.338, 150.0],
  ["M9", 450.738, 150.0],
  ["M9", 456.138, 150.0],
  ["M9", 493.938, 150.0],
  ["M9", 499.338, 150.0],
  ["M9", 504.738, 150.0],
  ["M9", 542.538, 150.0],
  ["M9", 547.938, 150.0],
  ["M9", 553.338, 150.0],
  ["M9", 596.538, 150.0],
  ["M9", 601.938, 150.0],
  ["M9", 607.338, 150.0],
  ["M9", 45.738, 200.0],
  ["M9", 51.138, 200.0],
  ["M9", 56.538, 200.0],
  ["M9", 94.338, 200.0],
  ["M9", 99.738, 200.0],
  ["M9", 105.138, 200.0],
  ["M9", 142.938, 200.0],
  ["M9", 148.338, 200.0],
  ["M9", 153.738, 200.0],
  ["M9", 196.938, 200.0],
  ["M9", 202.338, 200.0],
  ["M9", 207.738, 200.0],
  ["M9", 245.538, 200.0],
  ["M9", 250.938, 200.0],
  ["M9", 256.338, 200.0],
  ["M9", 294.138, 200.0],
  ["M9", 299.538, 200.0],
  ["M9", 304.938, 200.0],
  ["M9", 342.738, 200.0],
  ["M9", 348.138, 200.0],
  ["M9", 353.538, 200.0],
  ["M9", 396.738, 200.0],
  ["M9", 402.138, 200.0],
  ["M9", 407.538, 200.0],
  ["M9", 445.338, 200.0],
  ["M9", 450.738, 200.0],
  ["M9", 456.138, 200.0],
  ["M9", 493.938, 200.0],
  ["M9", 499.338, 200.0],
  ["M9", 504.738, 200.0],
  ["M9", 542.538, 200.0],
  ["M9", 547.938, 200.0],
  ["M9", 553.338, 200.0],
  ["M9", 596.538, 200.0],
  ["M9", 601.938, 200.0],
  ["M9", 607.338, 200.0],
  ["M9", 45.738, 250.0],
  ["M9", 51.138, 250.0],
  ["M9", 56.538, 250.0],
  ["M9", 94.338, 250.0],
  ["M9", 99.738, 250.0],
  ["M9", 105.138, 250.0],
  ["M9", 142.938, 250.0],
  ["M9", 148.338, 250.0],
  ["M9", 153.738, 250.0],
  ["M9", 196.938, 250.0],
  ["M9", 202.338, 250.0],
  ["M9", 207.738, 250.0],
  ["M9", 245.538, 250.0],
  ["M9", 250.938, 250.0],
  ["M9", 256.338, 250.0],
  ["M9", 294.138, 250.0],
  ["M9", 299.538, 250.0],
  ["M9", 304.938, 250.0],
  ["M9", 342.738, 250.0],
  ["M9", 348.138, 250.0],
  ["M9", 353.538, 250.0],
  ["M9", 396.738, 250.0],
  ["M9", 402.138, 250.0],
  ["M9", 407.538, 250.0],
  ["M9", 445.338, 250.0],
  ["M9", 450.738, 250.0],
  ["M9", 456.138, 250.0],
  ["M9", 493.938, 250.0],
  ["M9", 499.338, 250.0],
  ["M9", 504.738, 250.0],
  ["M9", 542.538, 250.0],
  ["M9", 547.938, 250.0],
  ["M9", 553.338, 250.0],
  ["M9", 596.538, 250.0],
  ["M9", 601.938, 250.0],
  ["M9", 607.338, 250.0],
  ["M9", 45.738, 300.0],
  ["M9", 51.138, 300.0],
  ["M9", 56.538, 300.0],
  ["M9", 94.338, 300.0],
  ["M9", 99.738, 300.0],
  ["M9", 105.138, 300.0],
  ["M9", 142.938, 300.0],
  ["M9", 148.338, 300.0],
  ["M9", 153.738, 300.0],
  ["M9", 196.938, 300.0],
  ["M9", 202.338, 300.0],
  ["M9", 207.738, 300.0],
  ["M9", 245.538, 300.0],
  ["M9", 250.938, 300.0],
  ["M9", 256.338, 300.0],
  ["M9", 294.138, 300.0],
  ["M9", 299.538, 300.0],
  ["M9", 304.938, 300.0],
  ["M9", 342.738, 300.0],
  ["M9", 348.138, 300.0],
  ["M9", 353.538, 300.0],
  ["M9", 396.738, 300.0],
  ["M9", 402.138, 300.0],
  ["M9", 407.538, 300.0],
  ["M9", 445.338, 300.0],
  ["M9", 450.738, 300.0],
  ["M9", 456.138, 300.0],
  ["M9", 493.938, 300.0],
  ["M9", 499.338, 300.0],
  ["M9", 504.738, 300.0],
  ["M9", 542.538, 300.0],
  ["M9", 547.938, 300.0],
  ["M9", 553.338, 300.0],
  ["M9", 596.538, 300.0],
  ["M9", 601.938, 300.0],
  ["M9", 607.338, 300.0],
  ["M9", 45.738, 350.0],
  ["M9", 51.138, 350.0],
  ["M9", 56.538, 350.0],
  ["M9", 94.338, 350.0],
  ["M9", 99.738, 350.0],
  ["M9", 105.138, 350.0],
  ["M9", 142.938, 350.0],
  ["M9", 148.338, 350.0],
  ["M9", 153.738, 350.0],
  ["M9", 196.938, 350.0],
  ["M9", 202.338, 350.0],
  ["M9", 207.738, 350.0],
  ["M9", 245.538, 350.0],
  ["M9", 250.938, 350.0],
  ["M9", 256.338, 350.0],
  ["M9", 294.138, 350.0],
  ["M9", 299.538, 350.0],
  ["M9", 304.938, 350.0],
  ["M9", 342.738, 350.0],
  ["M9", 348.138, 350.0],
  ["M9", 353.538, 350.0],
  ["M9", 396.738, 350.0],
  ["M9", 402.138, 350.0],
  ["M9", 407.538, 350.0],
  ["M9", 445.338, 350.0],
  ["M9", 450.738, 350.0],
  ["M9", 456.138, 350.0],
  ["M9", 493.938, 350.0],
  ["M9", 499.338, 350.0],
  ["M9", 504.738, 350.0],
  ["M9", 542.538, 350.0],
  ["M9", 547.938, 350.0],
  ["M9", 553.338, 350.0],
  ["M9", 596.538, 350.0],
  ["M9", 601.938, 350.0],
  ["M9", 607.338, 350.0],
  ["M9", 45.738, 400.0],
  ["M9", 51.138, 400.0],
  ["M9", 56.538, 400.0],
  ["M9", 94.338, 400.0],
  ["M9", 99.738, 400.0],
  ["M9", 105.138, 400.0],
  ["M9", 142.938, 400.0],
  ["M9", 148.338, 400.0],
  ["M9", 153.738, 400.0],
  ["M9", 196.938, 400.0],
  ["M9", 202.338, 400.0],
  ["M9", 207.738, 400.0],
  ["M9", 245.538, 400.0],
  ["M9", 250.938, 400.0],
  ["M9", 256.338, 400.0],
  ["M9", 294.138, 400.0],
  ["M9", 299.538, 400.0],
  ["M9", 304.938, 400.0],
  ["M9", 342.738, 400.0],
  ["M9", 348.138, 400.0],
  ["M9", 353.538, 400.0],
  ["M9", 396.738, 400.0],
  ["M9", 402.138, 400.0],
  ["M9", 407.538, 400.0],
  ["M9", 445.338, 400.0],
  ["M9", 450.738, 400.0],
  ["M9", 456.138, 400.0],
  ["M9", 493.938, 400.0],
  ["M9", 499.338, 400.0],
  ["M9", 504.738, 400.0],
  ["M9", 542.538, 400.0],
  ["M9", 547.938, 400.0],
  ["M9", 553.338, 400.0],
  ["M9", 596.538, 400.0],
  ["M9", 601.938, 400.0],
  ["M9", 607.338, 400.0],
  ["M9", 45.738, 450.0],
  ["M9", 51.138, 450.0],
  ["M9", 56.538, 450.0],
  ["M9", 94.338, 450.0],
  ["M9", 99.738, 450.0],
  ["M9", 105.138, 450.0],
  ["M9", 142.938, 450.0],
  ["M9", 148.338, 450.0],
  ["M9", 153.738, 450.0],
  ["M9", 196.938, 450.0],
  ["M9", 202.338, 450.0],
  ["M9", 207.738, 450.0],
  ["M9", 245.538, 450.0],
  ["M9", 250.938, 450.0],
  ["M9", 256.338, 450.0],
  ["M9", 294.138, 450.0],
  ["M9", 299.538, 450.0],
  ["M9", 304.938, 450.0],
  ["M9", 342.738, 450.0],
  ["M9", 348.138, 450.0],
  ["M9", 353.538, 450.0],
  ["M9", 396.738, 450.0],
  ["M9", 402.138, 450.0],
  ["M9", 407.538, 450.0],
  ["M9", 445.338, 450.0],
  ["M9", 450.738, 450.0],
  ["M9", 456.138, 450.0],
  ["M9", 493.938, 450.0],
  ["M9", 499.338, 450.0],
  ["M9", 504.738, 450.0],
  ["M9", 542.538, 450.0],
  ["M9", 547.938, 450.0],
  ["M9", 553.338, 450.0],
  ["M9", 596.538, 450.0],
  ["M9", 601.938, 450.0],
  ["M9", 607.338, 450.0]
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

# The hardened slice after its own ECO, placed six times
[[macro]]
name   = "lme_slice"
lef    = "$slice_views/lme_slice.lef"
gds    = "$slice_final/lme_slice.gds"
lib    = { slow = "$slice_views/lme_slice_slow.lib", typical = "$slice_views/lme_slice_typical.lib", fast = "$slice_views/lme_slice_fast.lib" }
report = "$slice_run/report.json"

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

# =============================================================================
# Frozen layout
# =============================================================================

# The ECO starts from the routed top of the RTL freeze. Its ports, pins,
# outline and slice places hold the chip's floorplan, and its repair only
# resizes cells and adds buffers. A resized cell may move to a legal site, so
# the placement is bounded by the goals below instead.
[frozen]
start = "build/top/final/lme_top.def"
keep  = ["ports", "pins", "pin_order", "outline", "logic"]

# =============================================================================
# ECO goals
# =============================================================================

# With the slice's ECO views and the variant kit, every scene kept setup
# above the 10 ps repair margin and hold above the top's 5 ps, and no clock
# or data pin broke its limit, so the ECO changes no cell and no wire. The
# bounds are those counts.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
