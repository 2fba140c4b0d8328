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

# The bump array of the chip feeds the M9 mesh (specification, section 6.7,
# as the block plans it): 16 um pads on a triangular lattice whose columns
# stand a seventh of the slice pitch apart, one on each slice's supply line,
# with the rails alternating 35.4 um apart along each column. Every M9 strap
# of the rail under a pad is a feed point. The points are printed by
# flow/top/bumps.tcl from the routed DEF and the slice's abstract.
[power]
sources.VDD = [
  ["M9", 37.638, 12.0],
  ["M9", 43.038, 12.0],
  ["M9", 48.438, 12.0],
  ["M9", 102.438, 12.0],
  ["M9", 107.838, 12.0],
  ["M9", 113.238, 12.0],
  ["M9", 161.838, 12.0],
  ["M9", 167.238, 12.0],
  ["M9", 172.638, 12.0],
  ["M9", 226.638, 12.0],
  ["M9", 232.038, 12.0],
  ["M9", 237.438, 12.0],
  ["M9", 286.038, 12.0],
  ["M9", 291.438, 12.0],
  ["M9", 296.838, 12.0],
  ["M9", 350.838, 12.0],
  ["M9", 356.238, 12.0],
  ["M9", 410.238, 12.0],
  ["M9", 415.638, 12.0],
  ["M9", 421.038, 12.0],
  ["M9", 469.638, 12.0],
  ["M9", 475.038, 12.0],
  ["M9", 480.438, 12.0],
  ["M9", 534.438, 12.0],
  ["M9", 539.838, 12.0],
  ["M9", 545.238, 12.0],
  ["M9", 593.838, 12.0],
  ["M9", 599.238, 12.0],
  ["M9", 604.638, 12.0],
  ["M9", 10.638, 29.7],
  ["M9", 16.038, 29.7],
  ["M9", 70.038, 29.7],
  ["M9", 75.438, 29.7],
  ["M9", 80.838, 29.7],
  ["M9", 129.438, 29.7],
  ["M9", 134.838, 29.7],
  ["M9", 140.238, 29.7],
  ["M9", 194.238, 29.7],
  ["M9", 199.638, 29.7],
  ["M9", 205.038, 29.7],
  ["M9", 253.638, 29.7],
  ["M9", 259.038, 29.7],
  ["M9", 264.438, 29.7],
  ["M9", 318.438, 29.7],
  ["M9", 323.838, 29.7],
  ["M9", 329.238, 29.7],
  ["M9", 377.838, 29.7],
  ["M9", 383.238, 29.7],
  ["M9", 388.638, 29.7],
  ["M9", 442.638, 29.7],
  ["M9", 448.038, 29.7],
  ["M9", 453.438, 29.7],
  ["M9", 502.038, 29.7],
  ["M9", 507.438, 29.7],
  ["M9", 512.838, 29.7],
  ["M9", 566.838, 29.7],
  ["M9", 572.238, 29.7],
  ["M9", 577.638, 29.7],
  ["M9", 626.238, 29.7],
  ["M9", 631.638, 29.7],
  ["M9", 637.038, 29.7],
  ["M9", 37.638, 82.8],
  ["M9", 43.038, 82.8],
  ["M9", 48.438, 82.8],
  ["M9", 102.438, 82.8],
  ["M9", 107.838, 82.8],
  ["M9", 113.238, 82.8],
  ["M9", 161.838, 82.8],
  ["M9", 167.238, 82.8],
  ["M9", 172.638, 82.8],
  ["M9", 226.638, 82.8],
  ["M9", 232.038, 82.8],
  ["M9", 237.438, 82.8],
  ["M9", 286.038, 82.8],
  ["M9", 291.438, 82.8],
  ["M9", 296.838, 82.8],
  ["M9", 350.838, 82.8],
  ["M9", 356.238, 82.8],
  ["M9", 410.238, 82.8],
  ["M9", 415.638, 82.8],
  ["M9", 421.038, 82.8],
  ["M9", 469.638, 82.8],
  ["M9", 475.038, 82.8],
  ["M9", 480.438, 82.8],
  ["M9", 534.438, 82.8],
  ["M9", 539.838, 82.8],
  ["M9", 545.238, 82.8],
  ["M9", 593.838, 82.8],
  ["M9", 599.238, 82.8],
  ["M9", 604.638, 82.8],
  ["M9", 10.638, 100.5],
  ["M9", 16.038, 100.5],
  ["M9", 70.038, 100.5],
  ["M9", 75.438, 100.5],
  ["M9", 80.838, 100.5],
  ["M9", 129.438, 100.5],
  ["M9", 134.838, 100.5],
  ["M9", 140.238, 100.5],
  ["M9", 194.238, 100.5],
  ["M9", 199.638, 100.5],
  ["M9", 205.038, 100.5],
  ["M9", 253.638, 100.5],
  ["M9", 259.038, 100.5],
  ["M9", 264.438, 100.5],
  ["M9", 318.438, 100.5],
  ["M9", 323.838, 100.5],
  ["M9", 329.238, 100.5],
  ["M9", 377.838, 100.5],
  ["M9", 383.238, 100.5],
  ["M9", 388.638, 100.5],
  ["M9", 442.638, 100.5],
  ["M9", 448.038, 100.5],
  ["M9", 453.438, 100.5],
  ["M9", 502.038, 100.5],
  ["M9", 507.438, 100.5],
  ["M9", 512.838, 100.5],
  ["M9", 566.838, 100.5],
  ["M9", 572.238, 100.5],
  ["M9", 577.638, 100.5],
  ["M9", 626.238, 100.5],
  ["M9", 631.638, 100.5],
  ["M9", 637.038, 100.5],
  ["M9", 37.638, 153.6],
  ["M9", 43.038, 153.6],
  ["M9", 48.438, 153.6],
  ["M9", 102.438, 153.6],
  ["M9", 107.838, 153.6],
  ["M9", 113.238, 153.6],
  ["M9", 161.838, 153.6],
  ["M9", 167.238, 153.6],
  ["M9", 172.638, 153.6],
  ["M9", 226.638, 153.6],
  ["M9", 232.038, 153.6],
  ["M9", 237.438, 153.6],
  ["M9", 286.038, 153.6],
  ["M9", 291.438, 153.6],
  ["M9", 296.838, 153.6],
  ["M9", 350.838, 153.6],
  ["M9", 356.238, 153.6],
  ["M9", 410.238, 153.6],
  ["M9", 415.638, 153.6],
  ["M9", 421.038, 153.6],
  ["M9", 469.638, 153.6],
  ["M9", 475.038, 153.6],
  ["M9", 480.438, 153.6],
  ["M9", 534.438, 153.6],
  ["M9", 539.838, 153.6],
  ["M9", 545.238, 153.6],
  ["M9", 593.838, 153.6],
  ["M9", 599.238, 153.6],
  ["M9", 604.638, 153.6],
  ["M9", 10.638, 171.3],
  ["M9", 16.038, 171.3],
  ["M9", 70.038, 171.3],
  ["M9", 75.438, 171.3],
  ["M9", 80.838, 171.3],
  ["M9", 129.438, 171.3],
  ["M9", 134.838, 171.3],
  ["M9", 140.238, 171.3],
  ["M9", 194.238, 171.3],
  ["M9", 199.638, 171.3],
  ["M9", 205.038, 171.3],
  ["M9", 253.638, 171.3],
  ["M9", 259.038, 171.3],
  ["M9", 264.438, 171.3],
  ["M9", 318.438, 171.3],
  ["M9", 323.838, 171.3],
  ["M9", 329.238, 171.3],
  ["M9", 377.838, 171.3],
  ["M9", 383.238, 171.3],
  ["M9", 388.638, 171.3],
  ["M9", 442.638, 171.3],
  ["M9", 448.038, 171.3],
  ["M9", 453.438, 171.3],
  ["M9", 502.038, 171.3],
  ["M9", 507.438, 171.3],
  ["M9", 512.838, 171.3],
  ["M9", 566.838, 171.3],
  ["M9", 572.238, 171.3],
  ["M9", 577.638, 171.3],
  ["M9", 626.238, 171.3],
  ["M9", 631.638, 171.3],
  ["M9", 637.038, 171.3],
  ["M9", 37.638, 224.4],
  ["M9", 43.038, 224.4],
  ["M9", 48.438, 224.4],
  ["M9", 102.438, 224.4],
  ["M9", 107.838, 224.4],
  ["M9", 113.238, 224.4],
  ["M9", 161.838, 224.4],
  ["M9", 167.238, 224.4],
  ["M9", 172.638, 224.4],
  ["M9", 226.638, 224.4],
  ["M9", 232.038, 224.4],
  ["M9", 237.438, 224.4],
  ["M9", 286.038, 224.4],
  ["M9", 291.438, 224.4],
  ["M9", 296.838, 224.4],
  ["M9", 350.838, 224.4],
  ["M9", 356.238, 224.4],
  ["M9", 410.238, 224.4],
  ["M9", 415.638, 224.4],
  ["M9", 421.038, 224.4],
  ["M9", 469.638, 224.4],
  ["M9", 475.038, 224.4],
  ["M9", 480.438, 224.4],
  ["M9", 534.438, 224.4],
  ["M9", 539.838, 224.4],
  ["M9", 545.238, 224.4],
  ["M9", 593.838, 224.4],
  ["M9", 599.238, 224.4],
  ["M9", 604.638, 224.4],
  ["M9", 10.638, 242.1],
  ["M9", 16.038, 242.1],
  ["M9", 70.038, 242.1],
  ["M9", 75.438, 242.1],
  ["M9", 80.838, 242.1],
  ["M9", 129.438, 242.1],
  ["M9", 134.838, 242.1],
  ["M9", 140.238, 242.1],
  ["M9", 194.238, 242.1],
  ["M9", 199.638, 242.1],
  ["M9", 205.038, 242.1],
  ["M9", 253.638, 242.1],
  ["M9", 259.038, 242.1],
  ["M9", 264.438, 242.1],
  ["M9", 318.438, 242.1],
  ["M9", 323.838, 242.1],
  ["M9", 329.238, 242.1],
  ["M9", 377.838, 242.1],
  ["M9", 383.238, 242.1],
  ["M9", 388.638, 242.1],
  ["M9", 442.638, 242.1],
  ["M9", 448.038, 242.1],
  ["M9", 453.438, 242.1],
  ["M9", 502.038, 242.1],
  ["M9", 507.438, 242.1],
  ["M9", 512.838, 242.1],
  ["M9", 566.838, 242.1],
  ["M9", 572.238, 242.1],
  ["M9", 577.638, 242.1],
  ["M9", 626.238, 242.1],
  ["M9", 631.638, 242.1],
  ["M9", 637.038, 242.1],
  ["M9", 37.638, 295.2],
  ["M9", 43.038, 295.2],
  ["M9", 48.438, 295.2],
  ["M9", 102.438, 295.2],
  ["M9", 107.838, 295.2],
  ["M9", 113.238, 295.2],
  ["M9", 161.838, 295.2],
  ["M9", 167.238, 295.2],
  ["M9", 172.638, 295.2],
  ["M9", 226.638, 295.2],
  ["M9", 232.038, 295.2],
  ["M9", 237.438, 295.2],
  ["M9", 286.038, 295.2],
  ["M9", 291.438, 295.2],
  ["M9", 296.838, 295.2],
  ["M9", 350.838, 295.2],
  ["M9", 356.238, 295.2],
  ["M9", 410.238, 295.2],
  ["M9", 415.638, 295.2],
  ["M9", 421.038, 295.2],
  ["M9", 469.638, 295.2],
  ["M9", 475.038, 295.2],
  ["M9", 480.438, 295.2],
  ["M9", 534.438, 295.2],
  ["M9", 539.838, 295.2],
  ["M9", 545.238, 295.2],
  ["M9", 593.838, 295.2],
  ["M9", 599.238, 295.2],
  ["M9", 604.638, 295.2],
  ["M9", 10.638, 312.9],
  ["M9", 16.038, 312.9],
  ["M9", 70.038, 312.9],
  ["M9", 75.438, 312.9],
  ["M9", 80.838, 312.9],
  ["M9", 129.438, 312.9],
  ["M9", 134.838, 312.9],
  ["M9", 140.238, 312.9],
  ["M9", 194.238, 312.9],
  ["M9", 199.638, 312.9],
  ["M9", 205.038, 312.9],
  ["M9", 253.638, 312.9],
  ["M9", 259.038, 312.9],
  ["M9", 264.438, 312.9],
  ["M9", 318.438, 312.9],
  ["M9", 323.838, 312.9],
  ["M9", 329.238, 312.9],
  ["M9", 377.838, 312.9],
  ["M9", 383.238, 312.9],
  ["M9", 388.638, 312.9],
  ["M9", 442.638, 312.9],
  ["M9", 448.038, 312.9],
  ["M9", 453.438, 312.9],
  ["M9", 502.038, 312.9],
  ["M9", 507.438, 312.9],
  ["M9", 512.838, 312.9],
  ["M9", 566.838, 312.9],
  ["M9", 572.238, 312.9],
  ["M9", 577.638, 312.9],
  ["M9", 626.238, 312.9],
  ["M9", 631.638, 312.9],
  ["M9", 637.038, 312.9],
  ["M9", 37.638, 366.0],
  ["M9", 43.038, 366.0],
  ["M9", 48.438, 366.0],
  ["M9", 102.438, 366.0],
  ["M9", 107.838, 366.0],
  ["M9", 113.238, 366.0],
  ["M9", 161.838, 366.0],
  ["M9", 167.238, 366.0],
  ["M9", 172.638, 366.0],
  ["M9", 226.638, 366.0],
  ["M9", 232.038, 366.0],
  ["M9", 237.438, 366.0],
  ["M9", 286.038, 366.0],
  ["M9", 291.438, 366.0],
  ["M9", 296.838, 366.0],
  ["M9", 350.838, 366.0],
  ["M9", 356.238, 366.0],
  ["M9", 410.238, 366.0],
  ["M9", 415.638, 366.0],
  ["M9", 421.038, 366.0],
  ["M9", 469.638, 366.0],
  ["M9", 475.038, 366.0],
  ["M9", 480.438, 366.0],
  ["M9", 534.438, 366.0],
  ["M9", 539.838, 366.0],
  ["M9", 545.238, 366.0],
  ["M9", 593.838, 366.0],
  ["M9", 599.238, 366.0],
  ["M9", 604.638, 366.0],
  ["M9", 10.638, 383.7],
  ["M9", 16.038, 383.7],
  ["M9", 70.038, 383.7],
  ["M9", 75.438, 383.7],
  ["M9", 80.838, 383.7],
  ["M9", 129.438, 383.7],
  ["M9", 134.838, 383.7],
  ["M9", 140.238, 383.7],
  ["M9", 194.238, 383.7],
  ["M9", 199.638, 383.7],
  ["M9", 205.038, 383.7],
  ["M9", 253.638, 383.7],
  ["M9", 259.038, 383.7],
  ["M9", 264.438, 383.7],
  ["M9", 318.438, 383.7],
  ["M9", 323.838, 383.7],
  ["M9", 329.238, 383.7],
  ["M9", 377.838, 383.7],
  ["M9", 383.238, 383.7],
  ["M9", 388.638, 383.7],
  ["M9", 442.638, 383.7],
  ["M9", 448.038, 383.7],
  ["M9", 453.438, 383.7],
  ["M9", 502.038, 383.7],
  ["M9", 507.438, 383.7],
  ["M9", 512.838, 383.7],
  ["M9", 566.838, 383.7],
  ["M9", 572.238, 383.7],
  ["M9", 577.638, 383.7],
  ["M9", 626.238, 383.7],
  ["M9", 631.638, 383.7],
  ["M9", 637.038, 383.7],
  ["M9", 37.638, 436.8],
  ["M9", 43.038, 436.8],
  ["M9", 48.438, 436.8],
  ["M9", 102.438, 436.8],
  ["M9", 107.838, 436.8],
  ["M9", 113.238, 436.8],
  ["M9", 161.838, 436.8],
  ["M9", 167.238, 436.8],
  ["M9", 172.638, 436.8],
  ["M9", 226.638, 436.8],
  ["M9", 232.038, 436.8],
  ["M9", 237.438, 436.8],
  ["M9", 286.038, 436.8],
  ["M9", 291.438, 436.8],
  ["M9", 296.838, 436.8],
  ["M9", 350.838, 436.8],
  ["M9", 356.238, 436.8],
  ["M9", 410.238, 436.8],
  ["M9", 415.638, 436.8],
  ["M9", 421.038, 436.8],
  ["M9", 469.638, 436.8],
  ["M9", 475.038, 436.8],
  ["M9", 480.438, 436.8],
  ["M9", 534.438, 436.8],
  ["M9", 539.838, 436.8],
  ["M9", 545.238, 436.8],
  ["M9", 593.838, 436.8],
  ["M9", 599.238, 436.8],
  ["M9", 604.638, 436.8],
  ["M9", 10.638, 454.5],
  ["M9", 16.038, 454.5],
  ["M9", 70.038, 454.5],
  ["M9", 75.438, 454.5],
  ["M9", 80.838, 454.5],
  ["M9", 129.438, 454.5],
  ["M9", 134.838, 454.5],
  ["M9", 140.238, 454.5],
  ["M9", 194.238, 454.5],
  ["M9", 199.638, 454.5],
  ["M9", 205.038, 454.5],
  ["M9", 253.638, 454.5],
  ["M9", 259.038, 454.5],
  ["M9", 264.438, 454.5],
  ["M9", 318.438, 454.5],
  ["M9", 323.838, 454.5],
  ["M9", 329.238, 454.5],
  ["M9", 377.838, 454.5],
  ["M9", 383.238, 454.5],
  ["M9", 388.638, 454.5],
  ["M9", 442.638, 454.5],
  ["M9", 448.038, 454.5],
  ["M9", 453.438, 454.5],
  ["M9", 502.038, 454.5],
  ["M9", 507.438, 454.5],
  ["M9", 512.838, 454.5],
  ["M9", 566.838, 454.5],
  ["M9", 572.238, 454.5],
  ["M9", 577.638, 454.5],
  ["M9", 626.238, 454.5],
  ["M9", 631.638, 454.5],
  ["M9", 637.038, 454.5]
]
sources.VSS = [
  ["M9", 40.338, 47.4],
  ["M9", 45.738, 47.4],
  ["M9", 51.138, 47.4],
  ["M9", 99.738, 47.4],
  ["M9", 105.138, 47.4],
  ["M9", 110.538, 47.4],
  ["M9", 164.538, 47.4],
  ["M9", 169.938, 47.4],
  ["M9", 175.338, 47.4],
  ["M9", 223.938, 47.4],
  ["M9", 229.338, 47.4],
  ["M9", 234.738, 47.4],
  ["M9", 288.738, 47.4],
  ["M9", 294.138, 47.4],
  ["M9", 348.138, 47.4],
  ["M9", 353.538, 47.4],
  ["M9", 358.938, 47.4],
  ["M9", 407.538, 47.4],
  ["M9", 412.938, 47.4],
  ["M9", 418.338, 47.4],
  ["M9", 472.338, 47.4],
  ["M9", 477.738, 47.4],
  ["M9", 483.138, 47.4],
  ["M9", 531.738, 47.4],
  ["M9", 537.138, 47.4],
  ["M9", 542.538, 47.4],
  ["M9", 596.538, 47.4],
  ["M9", 601.938, 47.4],
  ["M9", 607.338, 47.4],
  ["M9", 7.938, 65.1],
  ["M9", 13.338, 65.1],
  ["M9", 18.738, 65.1],
  ["M9", 67.338, 65.1],
  ["M9", 72.738, 65.1],
  ["M9", 78.138, 65.1],
  ["M9", 132.138, 65.1],
  ["M9", 137.538, 65.1],
  ["M9", 142.938, 65.1],
  ["M9", 191.538, 65.1],
  ["M9", 196.938, 65.1],
  ["M9", 202.338, 65.1],
  ["M9", 256.338, 65.1],
  ["M9", 261.738, 65.1],
  ["M9", 267.138, 65.1],
  ["M9", 315.738, 65.1],
  ["M9", 321.138, 65.1],
  ["M9", 326.538, 65.1],
  ["M9", 380.538, 65.1],
  ["M9", 385.938, 65.1],
  ["M9", 391.338, 65.1],
  ["M9", 439.938, 65.1],
  ["M9", 445.338, 65.1],
  ["M9", 450.738, 65.1],
  ["M9", 504.738, 65.1],
  ["M9", 510.138, 65.1],
  ["M9", 515.538, 65.1],
  ["M9", 564.138, 65.1],
  ["M9", 569.538, 65.1],
  ["M9", 574.938, 65.1],
  ["M9", 628.938, 65.1],
  ["M9", 634.338, 65.1],
  ["M9", 639.738, 65.1],
  ["M9", 40.338, 118.2],
  ["M9", 45.738, 118.2],
  ["M9", 51.138, 118.2],
  ["M9", 99.738, 118.2],
  ["M9", 105.138, 118.2],
  ["M9", 110.538, 118.2],
  ["M9", 164.538, 118.2],
  ["M9", 169.938, 118.2],
  ["M9", 175.338, 118.2],
  ["M9", 223.938, 118.2],
  ["M9", 229.338, 118.2],
  ["M9", 234.738, 118.2],
  ["M9", 288.738, 118.2],
  ["M9", 294.138, 118.2],
  ["M9", 348.138, 118.2],
  ["M9", 353.538, 118.2],
  ["M9", 358.938, 118.2],
  ["M9", 407.538, 118.2],
  ["M9", 412.938, 118.2],
  ["M9", 418.338, 118.2],
  ["M9", 472.338, 118.2],
  ["M9", 477.738, 118.2],
  ["M9", 483.138, 118.2],
  ["M9", 531.738, 118.2],
  ["M9", 537.138, 118.2],
  ["M9", 542.538, 118.2],
  ["M9", 596.538, 118.2],
  ["M9", 601.938, 118.2],
  ["M9", 607.338, 118.2],
  ["M9", 7.938, 135.9],
  ["M9", 13.338, 135.9],
  ["M9", 18.738, 135.9],
  ["M9", 67.338, 135.9],
  ["M9", 72.738, 135.9],
  ["M9", 78.138, 135.9],
  ["M9", 132.138, 135.9],
  ["M9", 137.538, 135.9],
  ["M9", 142.938, 135.9],
  ["M9", 191.538, 135.9],
  ["M9", 196.938, 135.9],
  ["M9", 202.338, 135.9],
  ["M9", 256.338, 135.9],
  ["M9", 261.738, 135.9],
  ["M9", 267.138, 135.9],
  ["M9", 315.738, 135.9],
  ["M9", 321.138, 135.9],
  ["M9", 326.538, 135.9],
  ["M9", 380.538, 135.9],
  ["M9", 385.938, 135.9],
  ["M9", 391.338, 135.9],
  ["M9", 439.938, 135.9],
  ["M9", 445.338, 135.9],
  ["M9", 450.738, 135.9],
  ["M9", 504.738, 135.9],
  ["M9", 510.138, 135.9],
  ["M9", 515.538, 135.9],
  ["M9", 564.138, 135.9],
  ["M9", 569.538, 135.9],
  ["M9", 574.938, 135.9],
  ["M9", 628.938, 135.9],
  ["M9", 634.338, 135.9],
  ["M9", 639.738, 135.9],
  ["M9", 40.338, 189.0],
  ["M9", 45.738, 189.0],
  ["M9", 51.138, 189.0],
  ["M9", 99.738, 189.0],
  ["M9", 105.138, 189.0],
  ["M9", 110.538, 189.0],
  ["M9", 164.538, 189.0],
  ["M9", 169.938, 189.0],
  ["M9", 175.338, 189.0],
  ["M9", 223.938, 189.0],
  ["M9", 229.338, 189.0],
  ["M9", 234.738, 189.0],
  ["M9", 288.738, 189.0],
  ["M9", 294.138, 189.0],
  ["M9", 348.138, 189.0],
  ["M9", 353.538, 189.0],
  ["M9", 358.938, 189.0],
  ["M9", 407.538, 189.0],
  ["M9", 412.938, 189.0],
  ["M9", 418.338, 189.0],
  ["M9", 472.338, 189.0],
  ["M9", 477.738, 189.0],
  ["M9", 483.138, 189.0],
  ["M9", 531.738, 189.0],
  ["M9", 537.138, 189.0],
  ["M9", 542.538, 189.0],
  ["M9", 596.538, 189.0],
  ["M9", 601.938, 189.0],
  ["M9", 607.338, 189.0],
  ["M9", 7.938, 206.7],
  ["M9", 13.338, 206.7],
  ["M9", 18.738, 206.7],
  ["M9", 67.338, 206.7],
  ["M9", 72.738, 206.7],
  ["M9", 78.138, 206.7],
  ["M9", 132.138, 206.7],
  ["M9", 137.538, 206.7],
  ["M9", 142.938, 206.7],
  ["M9", 191.538, 206.7],
  ["M9", 196.938, 206.7],
  ["M9", 202.338, 206.7],
  ["M9", 256.338, 206.7],
  ["M9", 261.738, 206.7],
  ["M9", 267.138, 206.7],
  ["M9", 315.738, 206.7],
  ["M9", 321.138, 206.7],
  ["M9", 326.538, 206.7],
  ["M9", 380.538, 206.7],
  ["M9", 385.938, 206.7],
  ["M9", 391.338, 206.7],
  ["M9", 439.938, 206.7],
  ["M9", 445.338, 206.7],
  ["M9", 450.738, 206.7],
  ["M9", 504.738, 206.7],
  ["M9", 510.138, 206.7],
  ["M9", 515.538, 206.7],
  ["M9", 564.138, 206.7],
  ["M9", 569.538, 206.7],
  ["M9", 574.938, 206.7],
  ["M9", 628.938, 206.7],
  ["M9", 634.338, 206.7],
  ["M9", 639.738, 206.7],
  ["M9", 40.338, 259.8],
  ["M9", 45.738, 259.8],
  ["M9", 51.138, 259.8],
  ["M9", 99.738, 259.8],
  ["M9", 105.138, 259.8],
  ["M9", 110.538, 259.8],
  ["M9", 164.538, 259.8],
  ["M9", 169.938, 259.8],
  ["M9", 175.338, 259.8],
  ["M9", 223.938, 259.8],
  ["M9", 229.338, 259.8],
  ["M9", 234.738, 259.8],
  ["M9", 288.738, 259.8],
  ["M9", 294.138, 259.8],
  ["M9", 348.138, 259.8],
  ["M9", 353.538, 259.8],
  ["M9", 358.938, 259.8],
  ["M9", 407.538, 259.8],
  ["M9", 412.938, 259.8],
  ["M9", 418.338, 259.8],
  ["M9", 472.338, 259.8],
  ["M9", 477.738, 259.8],
  ["M9", 483.138, 259.8],
  ["M9", 531.738, 259.8],
  ["M9", 537.138, 259.8],
  ["M9", 542.538, 259.8],
  ["M9", 596.538, 259.8],
  ["M9", 601.938, 259.8],
  ["M9", 607.338, 259.8],
  ["M9", 7.938, 277.5],
  ["M9", 13.338, 277.5],
  ["M9", 18.738, 277.5],
  ["M9", 67.338, 277.5],
  ["M9", 72.738, 277.5],
  ["M9", 78.138, 277.5],
  ["M9", 132.138, 277.5],
  ["M9", 137.538, 277.5],
  ["M9", 142.938, 277.5],
  ["M9", 191.538, 277.5],
  ["M9", 196.938, 277.5],
  ["M9", 202.338, 277.5],
  ["M9", 256.338, 277.5],
  ["M9", 261.738, 277.5],
  ["M9", 267.138, 277.5],
  ["M9", 315.738, 277.5],
  ["M9", 321.138, 277.5],
  ["M9", 326.538, 277.5],
  ["M9", 380.538, 277.5],
  ["M9", 385.938, 277.5],
  ["M9", 391.338, 277.5],
  ["M9", 439.938, 277.5],
  ["M9", 445.338, 277.5],
  ["M9", 450.738, 277.5],
  ["M9", 504.738, 277.5],
  ["M9", 510.138, 277.5],
  ["M9", 515.538, 277.5],
  ["M9", 564.138, 277.5],
  ["M9", 569.538, 277.5],
  ["M9", 574.938, 277.5],
  ["M9", 628.938, 277.5],
  ["M9", 634.338, 277.5],
  ["M9", 639.738, 277.5],
  ["M9", 40.338, 330.6],
  ["M9", 45.738, 330.6],
  ["M9", 51.138, 330.6],
  ["M9", 99.738, 330.6],
  ["M9", 105.138, 330.6],
  ["M9", 110.538, 330.6],
  ["M9", 164.538, 330.6],
  ["M9", 169.938, 330.6],
  ["M9", 175.338, 330.6],
  ["M9", 223.938, 330.6],
  ["M9", 229.338, 330.6],
  ["M9", 234.738, 330.6],
  ["M9", 288.738, 330.6],
  ["M9", 294.138, 330.6],
  ["M9", 348.138, 330.6],
  ["M9", 353.538, 330.6],
  ["M9", 358.938, 330.6],
  ["M9", 407.538, 330.6],
  ["M9", 412.938, 330.6],
  ["M9", 418.338, 330.6],
  ["M9", 472.338, 330.6],
  ["M9", 477.738, 330.6],
  ["M9", 483.138, 330.6],
  ["M9", 531.738, 330.6],
  ["M9", 537.138, 330.6],
  ["M9", 542.538, 330.6],
  ["M9", 596.538, 330.6],
  ["M9", 601.938, 330.6],
  ["M9", 607.338, 330.6],
  ["M9", 7.938, 348.3],
  ["M9", 13.338, 348.3],
  ["M9", 18.738, 348.3],
  ["M9", 67.338, 348.3],
  ["M9", 72.738, 348.3],
  ["M9", 78.138, 348.3],
  ["M9", 132.138, 348.3],
  ["M9", 137.538, 348.3],
  ["M9", 142.938, 348.3],
  ["M9", 191.538, 348.3],
  ["M9", 196.938, 348.3],
  ["M9", 202.338, 348.3],
  ["M9", 256.338, 348.3],
  ["M9", 261.738, 348.3],
  ["M9", 267.138, 348.3],
  ["M9", 315.738, 348.3],
  ["M9", 321.138, 348.3],
  ["M9", 326.538, 348.3],
  ["M9", 380.538, 348.3],
  ["M9", 385.938, 348.3],
  ["M9", 391.338, 348.3],
  ["M9", 439.938, 348.3],
  ["M9", 445.338, 348.3],
  ["M9", 450.738, 348.3],
  ["M9", 504.738, 348.3],
  ["M9", 510.138, 348.3],
  ["M9", 515.538, 348.3],
  ["M9", 564.138, 348.3],
  ["M9", 569.538, 348.3],
  ["M9", 574.938, 348.3],
  ["M9", 628.938, 348.3],
  ["M9", 634.338, 348.3],
  ["M9", 639.738, 348.3],
  ["M9", 40.338, 401.4],
  ["M9", 45.738, 401.4],
  ["M9", 51.138, 401.4],
  ["M9", 99.738, 401.4],
  ["M9", 105.138, 401.4],
  ["M9", 110.538, 401.4],
  ["M9", 164.538, 401.4],
  ["M9", 169.938, 401.4],
  ["M9", 175.338, 401.4],
  ["M9", 223.938, 401.4],
  ["M9", 229.338, 401.4],
  ["M9", 234.738, 401.4],
  ["M9", 288.738, 401.4],
  ["M9", 294.138, 401.4],
  ["M9", 348.138, 401.4],
  ["M9", 353.538, 401.4],
  ["M9", 358.938, 401.4],
  ["M9", 407.538, 401.4],
  ["M9", 412.938, 401.4],
  ["M9", 418.338, 401.4],
  ["M9", 472.338, 401.4],
  ["M9", 477.738, 401.4],
  ["M9", 483.138, 401.4],
  ["M9", 531.738, 401.4],
  ["M9", 537.138, 401.4],
  ["M9", 542.538, 401.4],
  ["M9", 596.538, 401.4],
  ["M9", 601.938, 401.4],
  ["M9", 607.338, 401.4],
  ["M9", 7.938, 419.1],
  ["M9", 13.338, 419.1],
  ["M9", 18.738, 419.1],
  ["M9", 67.338, 419.1],
  ["M9", 72.738, 419.1],
  ["M9", 78.138, 419.1],
  ["M9", 132.138, 419.1],
  ["M9", 137.538, 419.1],
  ["M9", 142.938, 419.1],
  ["M9", 191.538, 419.1],
  ["M9", 196.938, 419.1],
  ["M9", 202.338, 419.1],
  ["M9", 256.338, 419.1],
  ["M9", 261.738, 419.1],
  ["M9", 267.138, 419.1],
  ["M9", 315.738, 419.1],
  ["M9", 321.138, 419.1],
  ["M9", 326.538, 419.1],
  ["M9", 380.538, 419.1],
  ["M9", 385.938, 419.1],
  ["M9", 391.338, 419.1],
  ["M9", 439.938, 419.1],
  ["M9", 445.338, 419.1],
  ["M9", 450.738, 419.1],
  ["M9", 504.738, 419.1],
  ["M9", 510.138, 419.1],
  ["M9", 515.538, 419.1],
  ["M9", 564.138, 419.1],
  ["M9", 569.538, 419.1],
  ["M9", 574.938, 419.1],
  ["M9", 628.938, 419.1],
  ["M9", 634.338, 419.1],
  ["M9", 639.738, 419.1],
  ["M9", 40.338, 472.2],
  ["M9", 45.738, 472.2],
  ["M9", 51.138, 472.2],
  ["M9", 99.738, 472.2],
  ["M9", 105.138, 472.2],
  ["M9", 110.538, 472.2],
  ["M9", 164.538, 472.2],
  ["M9", 169.938, 472.2],
  ["M9", 175.338, 472.2],
  ["M9", 223.938, 472.2],
  ["M9", 229.338, 472.2],
  ["M9", 234.738, 472.2],
  ["M9", 288.738, 472.2],
  ["M9", 294.138, 472.2],
  ["M9", 348.138, 472.2],
  ["M9", 353.538, 472.2],
  ["M9", 358.938, 472.2],
  ["M9", 407.538, 472.2],
  ["M9", 412.938, 472.2],
  ["M9", 418.338, 472.2],
  ["M9", 472.338, 472.2],
  ["M9", 477.738, 472.2],
  ["M9", 483.138, 472.2],
  ["M9", 531.738, 472.2],
  ["M9", 537.138, 472.2],
  ["M9", 542.538, 472.2],
  ["M9", 596.538, 472.2],
  ["M9", 601.938, 472.2],
  ["M9", 607.338, 472.2]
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
