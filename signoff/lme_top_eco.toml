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
  ["M9", 36.478, 12.0],
  ["M9", 41.900, 12.0],
  ["M9", 47.322, 12.0],
  ["M9", 101.542, 12.0],
  ["M9", 106.964, 12.0],
  ["M9", 112.386, 12.0],
  ["M9", 161.184, 12.0],
  ["M9", 166.606, 12.0],
  ["M9", 172.028, 12.0],
  ["M9", 226.248, 12.0],
  ["M9", 231.670, 12.0],
  ["M9", 237.092, 12.0],
  ["M9", 285.890, 12.0],
  ["M9", 291.312, 12.0],
  ["M9", 296.734, 12.0],
  ["M9", 345.532, 12.0],
  ["M9", 350.954, 12.0],
  ["M9", 356.376, 12.0],
  ["M9", 410.596, 12.0],
  ["M9", 416.018, 12.0],
  ["M9", 421.440, 12.0],
  ["M9", 470.238, 12.0],
  ["M9", 475.660, 12.0],
  ["M9", 481.082, 12.0],
  ["M9", 535.302, 12.0],
  ["M9", 540.724, 12.0],
  ["M9", 546.146, 12.0],
  ["M9", 594.944, 12.0],
  ["M9", 600.366, 12.0],
  ["M9", 605.788, 12.0],
  ["M9", 9.368, 29.7],
  ["M9", 14.790, 29.7],
  ["M9", 20.212, 29.7],
  ["M9", 69.010, 29.7],
  ["M9", 74.432, 29.7],
  ["M9", 79.854, 29.7],
  ["M9", 128.652, 29.7],
  ["M9", 134.074, 29.7],
  ["M9", 139.496, 29.7],
  ["M9", 193.716, 29.7],
  ["M9", 199.138, 29.7],
  ["M9", 204.560, 29.7],
  ["M9", 253.358, 29.7],
  ["M9", 258.780, 29.7],
  ["M9", 264.202, 29.7],
  ["M9", 318.422, 29.7],
  ["M9", 323.844, 29.7],
  ["M9", 329.266, 29.7],
  ["M9", 378.064, 29.7],
  ["M9", 383.486, 29.7],
  ["M9", 388.908, 29.7],
  ["M9", 443.128, 29.7],
  ["M9", 448.550, 29.7],
  ["M9", 453.972, 29.7],
  ["M9", 502.770, 29.7],
  ["M9", 508.192, 29.7],
  ["M9", 513.614, 29.7],
  ["M9", 562.412, 29.7],
  ["M9", 567.834, 29.7],
  ["M9", 573.256, 29.7],
  ["M9", 627.476, 29.7],
  ["M9", 632.898, 29.7],
  ["M9", 638.320, 29.7],
  ["M9", 36.478, 82.8],
  ["M9", 41.900, 82.8],
  ["M9", 47.322, 82.8],
  ["M9", 101.542, 82.8],
  ["M9", 106.964, 82.8],
  ["M9", 112.386, 82.8],
  ["M9", 161.184, 82.8],
  ["M9", 166.606, 82.8],
  ["M9", 172.028, 82.8],
  ["M9", 226.248, 82.8],
  ["M9", 231.670, 82.8],
  ["M9", 237.092, 82.8],
  ["M9", 285.890, 82.8],
  ["M9", 291.312, 82.8],
  ["M9", 296.734, 82.8],
  ["M9", 345.532, 82.8],
  ["M9", 350.954, 82.8],
  ["M9", 356.376, 82.8],
  ["M9", 410.596, 82.8],
  ["M9", 416.018, 82.8],
  ["M9", 421.440, 82.8],
  ["M9", 470.238, 82.8],
  ["M9", 475.660, 82.8],
  ["M9", 481.082, 82.8],
  ["M9", 535.302, 82.8],
  ["M9", 540.724, 82.8],
  ["M9", 546.146, 82.8],
  ["M9", 594.944, 82.8],
  ["M9", 600.366, 82.8],
  ["M9", 605.788, 82.8],
  ["M9", 9.368, 100.5],
  ["M9", 14.790, 100.5],
  ["M9", 20.212, 100.5],
  ["M9", 69.010, 100.5],
  ["M9", 74.432, 100.5],
  ["M9", 79.854, 100.5],
  ["M9", 128.652, 100.5],
  ["M9", 134.074, 100.5],
  ["M9", 139.496, 100.5],
  ["M9", 193.716, 100.5],
  ["M9", 199.138, 100.5],
  ["M9", 204.560, 100.5],
  ["M9", 253.358, 100.5],
  ["M9", 258.780, 100.5],
  ["M9", 264.202, 100.5],
  ["M9", 318.422, 100.5],
  ["M9", 323.844, 100.5],
  ["M9", 329.266, 100.5],
  ["M9", 378.064, 100.5],
  ["M9", 383.486, 100.5],
  ["M9", 388.908, 100.5],
  ["M9", 443.128, 100.5],
  ["M9", 448.550, 100.5],
  ["M9", 453.972, 100.5],
  ["M9", 502.770, 100.5],
  ["M9", 508.192, 100.5],
  ["M9", 513.614, 100.5],
  ["M9", 562.412, 100.5],
  ["M9", 567.834, 100.5],
  ["M9", 573.256, 100.5],
  ["M9", 627.476, 100.5],
  ["M9", 632.898, 100.5],
  ["M9", 638.320, 100.5],
  ["M9", 36.478, 153.6],
  ["M9", 41.900, 153.6],
  ["M9", 47.322, 153.6],
  ["M9", 101.542, 153.6],
  ["M9", 106.964, 153.6],
  ["M9", 112.386, 153.6],
  ["M9", 161.184, 153.6],
  ["M9", 166.606, 153.6],
  ["M9", 172.028, 153.6],
  ["M9", 226.248, 153.6],
  ["M9", 231.670, 153.6],
  ["M9", 237.092, 153.6],
  ["M9", 285.890, 153.6],
  ["M9", 291.312, 153.6],
  ["M9", 296.734, 153.6],
  ["M9", 345.532, 153.6],
  ["M9", 350.954, 153.6],
  ["M9", 356.376, 153.6],
  ["M9", 410.596, 153.6],
  ["M9", 416.018, 153.6],
  ["M9", 421.440, 153.6],
  ["M9", 470.238, 153.6],
  ["M9", 475.660, 153.6],
  ["M9", 481.082, 153.6],
  ["M9", 535.302, 153.6],
  ["M9", 540.724, 153.6],
  ["M9", 546.146, 153.6],
  ["M9", 594.944, 153.6],
  ["M9", 600.366, 153.6],
  ["M9", 605.788, 153.6],
  ["M9", 9.368, 171.3],
  ["M9", 14.790, 171.3],
  ["M9", 20.212, 171.3],
  ["M9", 69.010, 171.3],
  ["M9", 74.432, 171.3],
  ["M9", 79.854, 171.3],
  ["M9", 128.652, 171.3],
  ["M9", 134.074, 171.3],
  ["M9", 139.496, 171.3],
  ["M9", 193.716, 171.3],
  ["M9", 199.138, 171.3],
  ["M9", 204.560, 171.3],
  ["M9", 253.358, 171.3],
  ["M9", 258.780, 171.3],
  ["M9", 264.202, 171.3],
  ["M9", 318.422, 171.3],
  ["M9", 323.844, 171.3],
  ["M9", 329.266, 171.3],
  ["M9", 378.064, 171.3],
  ["M9", 383.486, 171.3],
  ["M9", 388.908, 171.3],
  ["M9", 443.128, 171.3],
  ["M9", 448.550, 171.3],
  ["M9", 453.972, 171.3],
  ["M9", 502.770, 171.3],
  ["M9", 508.192, 171.3],
  ["M9", 513.614, 171.3],
  ["M9", 562.412, 171.3],
  ["M9", 567.834, 171.3],
  ["M9", 573.256, 171.3],
  ["M9", 627.476, 171.3],
  ["M9", 632.898, 171.3],
  ["M9", 638.320, 171.3],
  ["M9", 36.478, 224.4],
  ["M9", 41.900, 224.4],
  ["M9", 47.322, 224.4],
  ["M9", 101.542, 224.4],
  ["M9", 106.964, 224.4],
  ["M9", 112.386, 224.4],
  ["M9", 161.184, 224.4],
  ["M9", 166.606, 224.4],
  ["M9", 172.028, 224.4],
  ["M9", 226.248, 224.4],
  ["M9", 231.670, 224.4],
  ["M9", 237.092, 224.4],
  ["M9", 285.890, 224.4],
  ["M9", 291.312, 224.4],
  ["M9", 296.734, 224.4],
  ["M9", 345.532, 224.4],
  ["M9", 350.954, 224.4],
  ["M9", 356.376, 224.4],
  ["M9", 410.596, 224.4],
  ["M9", 416.018, 224.4],
  ["M9", 421.440, 224.4],
  ["M9", 470.238, 224.4],
  ["M9", 475.660, 224.4],
  ["M9", 481.082, 224.4],
  ["M9", 535.302, 224.4],
  ["M9", 540.724, 224.4],
  ["M9", 546.146, 224.4],
  ["M9", 594.944, 224.4],
  ["M9", 600.366, 224.4],
  ["M9", 605.788, 224.4],
  ["M9", 9.368, 242.1],
  ["M9", 14.790, 242.1],
  ["M9", 20.212, 242.1],
  ["M9", 69.010, 242.1],
  ["M9", 74.432, 242.1],
  ["M9", 79.854, 242.1],
  ["M9", 128.652, 242.1],
  ["M9", 134.074, 242.1],
  ["M9", 139.496, 242.1],
  ["M9", 193.716, 242.1],
  ["M9", 199.138, 242.1],
  ["M9", 204.560, 242.1],
  ["M9", 253.358, 242.1],
  ["M9", 258.780, 242.1],
  ["M9", 264.202, 242.1],
  ["M9", 318.422, 242.1],
  ["M9", 323.844, 242.1],
  ["M9", 329.266, 242.1],
  ["M9", 378.064, 242.1],
  ["M9", 383.486, 242.1],
  ["M9", 388.908, 242.1],
  ["M9", 443.128, 242.1],
  ["M9", 448.550, 242.1],
  ["M9", 453.972, 242.1],
  ["M9", 502.770, 242.1],
  ["M9", 508.192, 242.1],
  ["M9", 513.614, 242.1],
  ["M9", 562.412, 242.1],
  ["M9", 567.834, 242.1],
  ["M9", 573.256, 242.1],
  ["M9", 627.476, 242.1],
  ["M9", 632.898, 242.1],
  ["M9", 638.320, 242.1],
  ["M9", 36.478, 295.2],
  ["M9", 41.900, 295.2],
  ["M9", 47.322, 295.2],
  ["M9", 101.542, 295.2],
  ["M9", 106.964, 295.2],
  ["M9", 112.386, 295.2],
  ["M9", 161.184, 295.2],
  ["M9", 166.606, 295.2],
  ["M9", 172.028, 295.2],
  ["M9", 226.248, 295.2],
  ["M9", 231.670, 295.2],
  ["M9", 237.092, 295.2],
  ["M9", 285.890, 295.2],
  ["M9", 291.312, 295.2],
  ["M9", 296.734, 295.2],
  ["M9", 345.532, 295.2],
  ["M9", 350.954, 295.2],
  ["M9", 356.376, 295.2],
  ["M9", 410.596, 295.2],
  ["M9", 416.018, 295.2],
  ["M9", 421.440, 295.2],
  ["M9", 470.238, 295.2],
  ["M9", 475.660, 295.2],
  ["M9", 481.082, 295.2],
  ["M9", 535.302, 295.2],
  ["M9", 540.724, 295.2],
  ["M9", 546.146, 295.2],
  ["M9", 594.944, 295.2],
  ["M9", 600.366, 295.2],
  ["M9", 605.788, 295.2],
  ["M9", 9.368, 312.9],
  ["M9", 14.790, 312.9],
  ["M9", 20.212, 312.9],
  ["M9", 69.010, 312.9],
  ["M9", 74.432, 312.9],
  ["M9", 79.854, 312.9],
  ["M9", 128.652, 312.9],
  ["M9", 134.074, 312.9],
  ["M9", 139.496, 312.9],
  ["M9", 193.716, 312.9],
  ["M9", 199.138, 312.9],
  ["M9", 204.560, 312.9],
  ["M9", 253.358, 312.9],
  ["M9", 258.780, 312.9],
  ["M9", 264.202, 312.9],
  ["M9", 318.422, 312.9],
  ["M9", 323.844, 312.9],
  ["M9", 329.266, 312.9],
  ["M9", 378.064, 312.9],
  ["M9", 383.486, 312.9],
  ["M9", 388.908, 312.9],
  ["M9", 443.128, 312.9],
  ["M9", 448.550, 312.9],
  ["M9", 453.972, 312.9],
  ["M9", 502.770, 312.9],
  ["M9", 508.192, 312.9],
  ["M9", 513.614, 312.9],
  ["M9", 562.412, 312.9],
  ["M9", 567.834, 312.9],
  ["M9", 573.256, 312.9],
  ["M9", 627.476, 312.9],
  ["M9", 632.898, 312.9],
  ["M9", 638.320, 312.9],
  ["M9", 36.478, 366.0],
  ["M9", 41.900, 366.0],
  ["M9", 47.322, 366.0],
  ["M9", 101.542, 366.0],
  ["M9", 106.964, 366.0],
  ["M9", 112.386, 366.0],
  ["M9", 161.184, 366.0],
  ["M9", 166.606, 366.0],
  ["M9", 172.028, 366.0],
  ["M9", 226.248, 366.0],
  ["M9", 231.670, 366.0],
  ["M9", 237.092, 366.0],
  ["M9", 285.890, 366.0],
  ["M9", 291.312, 366.0],
  ["M9", 296.734, 366.0],
  ["M9", 345.532, 366.0],
  ["M9", 350.954, 366.0],
  ["M9", 356.376, 366.0],
  ["M9", 410.596, 366.0],
  ["M9", 416.018, 366.0],
  ["M9", 421.440, 366.0],
  ["M9", 470.238, 366.0],
  ["M9", 475.660, 366.0],
  ["M9", 481.082, 366.0],
  ["M9", 535.302, 366.0],
  ["M9", 540.724, 366.0],
  ["M9", 546.146, 366.0],
  ["M9", 594.944, 366.0],
  ["M9", 600.366, 366.0],
  ["M9", 605.788, 366.0],
  ["M9", 9.368, 383.7],
  ["M9", 14.790, 383.7],
  ["M9", 20.212, 383.7],
  ["M9", 69.010, 383.7],
  ["M9", 74.432, 383.7],
  ["M9", 79.854, 383.7],
  ["M9", 128.652, 383.7],
  ["M9", 134.074, 383.7],
  ["M9", 139.496, 383.7],
  ["M9", 193.716, 383.7],
  ["M9", 199.138, 383.7],
  ["M9", 204.560, 383.7],
  ["M9", 253.358, 383.7],
  ["M9", 258.780, 383.7],
  ["M9", 264.202, 383.7],
  ["M9", 318.422, 383.7],
  ["M9", 323.844, 383.7],
  ["M9", 329.266, 383.7],
  ["M9", 378.064, 383.7],
  ["M9", 383.486, 383.7],
  ["M9", 388.908, 383.7],
  ["M9", 443.128, 383.7],
  ["M9", 448.550, 383.7],
  ["M9", 453.972, 383.7],
  ["M9", 502.770, 383.7],
  ["M9", 508.192, 383.7],
  ["M9", 513.614, 383.7],
  ["M9", 562.412, 383.7],
  ["M9", 567.834, 383.7],
  ["M9", 573.256, 383.7],
  ["M9", 627.476, 383.7],
  ["M9", 632.898, 383.7],
  ["M9", 638.320, 383.7],
  ["M9", 36.478, 436.8],
  ["M9", 41.900, 436.8],
  ["M9", 47.322, 436.8],
  ["M9", 101.542, 436.8],
  ["M9", 106.964, 436.8],
  ["M9", 112.386, 436.8],
  ["M9", 161.184, 436.8],
  ["M9", 166.606, 436.8],
  ["M9", 172.028, 436.8],
  ["M9", 226.248, 436.8],
  ["M9", 231.670, 436.8],
  ["M9", 237.092, 436.8],
  ["M9", 285.890, 436.8],
  ["M9", 291.312, 436.8],
  ["M9", 296.734, 436.8],
  ["M9", 345.532, 436.8],
  ["M9", 350.954, 436.8],
  ["M9", 356.376, 436.8],
  ["M9", 410.596, 436.8],
  ["M9", 416.018, 436.8],
  ["M9", 421.440, 436.8],
  ["M9", 470.238, 436.8],
  ["M9", 475.660, 436.8],
  ["M9", 481.082, 436.8],
  ["M9", 535.302, 436.8],
  ["M9", 540.724, 436.8],
  ["M9", 546.146, 436.8],
  ["M9", 594.944, 436.8],
  ["M9", 600.366, 436.8],
  ["M9", 605.788, 436.8],
  ["M9", 9.368, 454.5],
  ["M9", 14.790, 454.5],
  ["M9", 20.212, 454.5],
  ["M9", 69.010, 454.5],
  ["M9", 74.432, 454.5],
  ["M9", 79.854, 454.5],
  ["M9", 128.652, 454.5],
  ["M9", 134.074, 454.5],
  ["M9", 139.496, 454.5],
  ["M9", 193.716, 454.5],
  ["M9", 199.138, 454.5],
  ["M9", 204.560, 454.5],
  ["M9", 253.358, 454.5],
  ["M9", 258.780, 454.5],
  ["M9", 264.202, 454.5],
  ["M9", 318.422, 454.5],
  ["M9", 323.844, 454.5],
  ["M9", 329.266, 454.5],
  ["M9", 378.064, 454.5],
  ["M9", 383.486, 454.5],
  ["M9", 388.908, 454.5],
  ["M9", 443.128, 454.5],
  ["M9", 448.550, 454.5],
  ["M9", 453.972, 454.5],
  ["M9", 502.770, 454.5],
  ["M9", 508.192, 454.5],
  ["M9", 513.614, 454.5],
  ["M9", 562.412, 454.5],
  ["M9", 567.834, 454.5],
  ["M9", 573.256, 454.5],
  ["M9", 627.476, 454.5],
  ["M9", 632.898, 454.5],
  ["M9", 638.320, 454.5]
]
sources.VSS = [
  ["M9", 39.189, 47.4],
  ["M9", 44.611, 47.4],
  ["M9", 50.033, 47.4],
  ["M9", 98.831, 47.4],
  ["M9", 104.253, 47.4],
  ["M9", 109.675, 47.4],
  ["M9", 163.895, 47.4],
  ["M9", 169.317, 47.4],
  ["M9", 174.739, 47.4],
  ["M9", 223.537, 47.4],
  ["M9", 228.959, 47.4],
  ["M9", 234.381, 47.4],
  ["M9", 288.601, 47.4],
  ["M9", 294.023, 47.4],
  ["M9", 299.445, 47.4],
  ["M9", 348.243, 47.4],
  ["M9", 353.665, 47.4],
  ["M9", 359.087, 47.4],
  ["M9", 407.885, 47.4],
  ["M9", 413.307, 47.4],
  ["M9", 418.729, 47.4],
  ["M9", 472.949, 47.4],
  ["M9", 478.371, 47.4],
  ["M9", 483.793, 47.4],
  ["M9", 532.591, 47.4],
  ["M9", 538.013, 47.4],
  ["M9", 543.435, 47.4],
  ["M9", 597.655, 47.4],
  ["M9", 603.077, 47.4],
  ["M9", 608.499, 47.4],
  ["M9", 6.657, 65.1],
  ["M9", 12.079, 65.1],
  ["M9", 17.501, 65.1],
  ["M9", 71.721, 65.1],
  ["M9", 77.143, 65.1],
  ["M9", 82.565, 65.1],
  ["M9", 131.363, 65.1],
  ["M9", 136.785, 65.1],
  ["M9", 142.207, 65.1],
  ["M9", 191.005, 65.1],
  ["M9", 196.427, 65.1],
  ["M9", 201.849, 65.1],
  ["M9", 256.069, 65.1],
  ["M9", 261.491, 65.1],
  ["M9", 266.913, 65.1],
  ["M9", 315.711, 65.1],
  ["M9", 321.133, 65.1],
  ["M9", 326.555, 65.1],
  ["M9", 380.775, 65.1],
  ["M9", 386.197, 65.1],
  ["M9", 391.619, 65.1],
  ["M9", 440.417, 65.1],
  ["M9", 445.839, 65.1],
  ["M9", 451.261, 65.1],
  ["M9", 505.481, 65.1],
  ["M9", 510.903, 65.1],
  ["M9", 516.325, 65.1],
  ["M9", 565.123, 65.1],
  ["M9", 570.545, 65.1],
  ["M9", 575.967, 65.1],
  ["M9", 624.765, 65.1],
  ["M9", 630.187, 65.1],
  ["M9", 635.609, 65.1],
  ["M9", 39.189, 118.2],
  ["M9", 44.611, 118.2],
  ["M9", 50.033, 118.2],
  ["M9", 98.831, 118.2],
  ["M9", 104.253, 118.2],
  ["M9", 109.675, 118.2],
  ["M9", 163.895, 118.2],
  ["M9", 169.317, 118.2],
  ["M9", 174.739, 118.2],
  ["M9", 223.537, 118.2],
  ["M9", 228.959, 118.2],
  ["M9", 234.381, 118.2],
  ["M9", 288.601, 118.2],
  ["M9", 294.023, 118.2],
  ["M9", 299.445, 118.2],
  ["M9", 348.243, 118.2],
  ["M9", 353.665, 118.2],
  ["M9", 359.087, 118.2],
  ["M9", 407.885, 118.2],
  ["M9", 413.307, 118.2],
  ["M9", 418.729, 118.2],
  ["M9", 472.949, 118.2],
  ["M9", 478.371, 118.2],
  ["M9", 483.793, 118.2],
  ["M9", 532.591, 118.2],
  ["M9", 538.013, 118.2],
  ["M9", 543.435, 118.2],
  ["M9", 597.655, 118.2],
  ["M9", 603.077, 118.2],
  ["M9", 608.499, 118.2],
  ["M9", 6.657, 135.9],
  ["M9", 12.079, 135.9],
  ["M9", 17.501, 135.9],
  ["M9", 71.721, 135.9],
  ["M9", 77.143, 135.9],
  ["M9", 82.565, 135.9],
  ["M9", 131.363, 135.9],
  ["M9", 136.785, 135.9],
  ["M9", 142.207, 135.9],
  ["M9", 191.005, 135.9],
  ["M9", 196.427, 135.9],
  ["M9", 201.849, 135.9],
  ["M9", 256.069, 135.9],
  ["M9", 261.491, 135.9],
  ["M9", 266.913, 135.9],
  ["M9", 315.711, 135.9],
  ["M9", 321.133, 135.9],
  ["M9", 326.555, 135.9],
  ["M9", 380.775, 135.9],
  ["M9", 386.197, 135.9],
  ["M9", 391.619, 135.9],
  ["M9", 440.417, 135.9],
  ["M9", 445.839, 135.9],
  ["M9", 451.261, 135.9],
  ["M9", 505.481, 135.9],
  ["M9", 510.903, 135.9],
  ["M9", 516.325, 135.9],
  ["M9", 565.123, 135.9],
  ["M9", 570.545, 135.9],
  ["M9", 575.967, 135.9],
  ["M9", 624.765, 135.9],
  ["M9", 630.187, 135.9],
  ["M9", 635.609, 135.9],
  ["M9", 39.189, 189.0],
  ["M9", 44.611, 189.0],
  ["M9", 50.033, 189.0],
  ["M9", 98.831, 189.0],
  ["M9", 104.253, 189.0],
  ["M9", 109.675, 189.0],
  ["M9", 163.895, 189.0],
  ["M9", 169.317, 189.0],
  ["M9", 174.739, 189.0],
  ["M9", 223.537, 189.0],
  ["M9", 228.959, 189.0],
  ["M9", 234.381, 189.0],
  ["M9", 288.601, 189.0],
  ["M9", 294.023, 189.0],
  ["M9", 299.445, 189.0],
  ["M9", 348.243, 189.0],
  ["M9", 353.665, 189.0],
  ["M9", 359.087, 189.0],
  ["M9", 407.885, 189.0],
  ["M9", 413.307, 189.0],
  ["M9", 418.729, 189.0],
  ["M9", 472.949, 189.0],
  ["M9", 478.371, 189.0],
  ["M9", 483.793, 189.0],
  ["M9", 532.591, 189.0],
  ["M9", 538.013, 189.0],
  ["M9", 543.435, 189.0],
  ["M9", 597.655, 189.0],
  ["M9", 603.077, 189.0],
  ["M9", 608.499, 189.0],
  ["M9", 6.657, 206.7],
  ["M9", 12.079, 206.7],
  ["M9", 17.501, 206.7],
  ["M9", 71.721, 206.7],
  ["M9", 77.143, 206.7],
  ["M9", 82.565, 206.7],
  ["M9", 131.363, 206.7],
  ["M9", 136.785, 206.7],
  ["M9", 142.207, 206.7],
  ["M9", 191.005, 206.7],
  ["M9", 196.427, 206.7],
  ["M9", 201.849, 206.7],
  ["M9", 256.069, 206.7],
  ["M9", 261.491, 206.7],
  ["M9", 266.913, 206.7],
  ["M9", 315.711, 206.7],
  ["M9", 321.133, 206.7],
  ["M9", 326.555, 206.7],
  ["M9", 380.775, 206.7],
  ["M9", 386.197, 206.7],
  ["M9", 391.619, 206.7],
  ["M9", 440.417, 206.7],
  ["M9", 445.839, 206.7],
  ["M9", 451.261, 206.7],
  ["M9", 505.481, 206.7],
  ["M9", 510.903, 206.7],
  ["M9", 516.325, 206.7],
  ["M9", 565.123, 206.7],
  ["M9", 570.545, 206.7],
  ["M9", 575.967, 206.7],
  ["M9", 624.765, 206.7],
  ["M9", 630.187, 206.7],
  ["M9", 635.609, 206.7],
  ["M9", 39.189, 259.8],
  ["M9", 44.611, 259.8],
  ["M9", 50.033, 259.8],
  ["M9", 98.831, 259.8],
  ["M9", 104.253, 259.8],
  ["M9", 109.675, 259.8],
  ["M9", 163.895, 259.8],
  ["M9", 169.317, 259.8],
  ["M9", 174.739, 259.8],
  ["M9", 223.537, 259.8],
  ["M9", 228.959, 259.8],
  ["M9", 234.381, 259.8],
  ["M9", 288.601, 259.8],
  ["M9", 294.023, 259.8],
  ["M9", 299.445, 259.8],
  ["M9", 348.243, 259.8],
  ["M9", 353.665, 259.8],
  ["M9", 359.087, 259.8],
  ["M9", 407.885, 259.8],
  ["M9", 413.307, 259.8],
  ["M9", 418.729, 259.8],
  ["M9", 472.949, 259.8],
  ["M9", 478.371, 259.8],
  ["M9", 483.793, 259.8],
  ["M9", 532.591, 259.8],
  ["M9", 538.013, 259.8],
  ["M9", 543.435, 259.8],
  ["M9", 597.655, 259.8],
  ["M9", 603.077, 259.8],
  ["M9", 608.499, 259.8],
  ["M9", 6.657, 277.5],
  ["M9", 12.079, 277.5],
  ["M9", 17.501, 277.5],
  ["M9", 71.721, 277.5],
  ["M9", 77.143, 277.5],
  ["M9", 82.565, 277.5],
  ["M9", 131.363, 277.5],
  ["M9", 136.785, 277.5],
  ["M9", 142.207, 277.5],
  ["M9", 191.005, 277.5],
  ["M9", 196.427, 277.5],
  ["M9", 201.849, 277.5],
  ["M9", 256.069, 277.5],
  ["M9", 261.491, 277.5],
  ["M9", 266.913, 277.5],
  ["M9", 315.711, 277.5],
  ["M9", 321.133, 277.5],
  ["M9", 326.555, 277.5],
  ["M9", 380.775, 277.5],
  ["M9", 386.197, 277.5],
  ["M9", 391.619, 277.5],
  ["M9", 440.417, 277.5],
  ["M9", 445.839, 277.5],
  ["M9", 451.261, 277.5],
  ["M9", 505.481, 277.5],
  ["M9", 510.903, 277.5],
  ["M9", 516.325, 277.5],
  ["M9", 565.123, 277.5],
  ["M9", 570.545, 277.5],
  ["M9", 575.967, 277.5],
  ["M9", 624.765, 277.5],
  ["M9", 630.187, 277.5],
  ["M9", 635.609, 277.5],
  ["M9", 39.189, 330.6],
  ["M9", 44.611, 330.6],
  ["M9", 50.033, 330.6],
  ["M9", 98.831, 330.6],
  ["M9", 104.253, 330.6],
  ["M9", 109.675, 330.6],
  ["M9", 163.895, 330.6],
  ["M9", 169.317, 330.6],
  ["M9", 174.739, 330.6],
  ["M9", 223.537, 330.6],
  ["M9", 228.959, 330.6],
  ["M9", 234.381, 330.6],
  ["M9", 288.601, 330.6],
  ["M9", 294.023, 330.6],
  ["M9", 299.445, 330.6],
  ["M9", 348.243, 330.6],
  ["M9", 353.665, 330.6],
  ["M9", 359.087, 330.6],
  ["M9", 407.885, 330.6],
  ["M9", 413.307, 330.6],
  ["M9", 418.729, 330.6],
  ["M9", 472.949, 330.6],
  ["M9", 478.371, 330.6],
  ["M9", 483.793, 330.6],
  ["M9", 532.591, 330.6],
  ["M9", 538.013, 330.6],
  ["M9", 543.435, 330.6],
  ["M9", 597.655, 330.6],
  ["M9", 603.077, 330.6],
  ["M9", 608.499, 330.6],
  ["M9", 6.657, 348.3],
  ["M9", 12.079, 348.3],
  ["M9", 17.501, 348.3],
  ["M9", 71.721, 348.3],
  ["M9", 77.143, 348.3],
  ["M9", 82.565, 348.3],
  ["M9", 131.363, 348.3],
  ["M9", 136.785, 348.3],
  ["M9", 142.207, 348.3],
  ["M9", 191.005, 348.3],
  ["M9", 196.427, 348.3],
  ["M9", 201.849, 348.3],
  ["M9", 256.069, 348.3],
  ["M9", 261.491, 348.3],
  ["M9", 266.913, 348.3],
  ["M9", 315.711, 348.3],
  ["M9", 321.133, 348.3],
  ["M9", 326.555, 348.3],
  ["M9", 380.775, 348.3],
  ["M9", 386.197, 348.3],
  ["M9", 391.619, 348.3],
  ["M9", 440.417, 348.3],
  ["M9", 445.839, 348.3],
  ["M9", 451.261, 348.3],
  ["M9", 505.481, 348.3],
  ["M9", 510.903, 348.3],
  ["M9", 516.325, 348.3],
  ["M9", 565.123, 348.3],
  ["M9", 570.545, 348.3],
  ["M9", 575.967, 348.3],
  ["M9", 624.765, 348.3],
  ["M9", 630.187, 348.3],
  ["M9", 635.609, 348.3],
  ["M9", 39.189, 401.4],
  ["M9", 44.611, 401.4],
  ["M9", 50.033, 401.4],
  ["M9", 98.831, 401.4],
  ["M9", 104.253, 401.4],
  ["M9", 109.675, 401.4],
  ["M9", 163.895, 401.4],
  ["M9", 169.317, 401.4],
  ["M9", 174.739, 401.4],
  ["M9", 223.537, 401.4],
  ["M9", 228.959, 401.4],
  ["M9", 234.381, 401.4],
  ["M9", 288.601, 401.4],
  ["M9", 294.023, 401.4],
  ["M9", 299.445, 401.4],
  ["M9", 348.243, 401.4],
  ["M9", 353.665, 401.4],
  ["M9", 359.087, 401.4],
  ["M9", 407.885, 401.4],
  ["M9", 413.307, 401.4],
  ["M9", 418.729, 401.4],
  ["M9", 472.949, 401.4],
  ["M9", 478.371, 401.4],
  ["M9", 483.793, 401.4],
  ["M9", 532.591, 401.4],
  ["M9", 538.013, 401.4],
  ["M9", 543.435, 401.4],
  ["M9", 597.655, 401.4],
  ["M9", 603.077, 401.4],
  ["M9", 608.499, 401.4],
  ["M9", 6.657, 419.1],
  ["M9", 12.079, 419.1],
  ["M9", 17.501, 419.1],
  ["M9", 71.721, 419.1],
  ["M9", 77.143, 419.1],
  ["M9", 82.565, 419.1],
  ["M9", 131.363, 419.1],
  ["M9", 136.785, 419.1],
  ["M9", 142.207, 419.1],
  ["M9", 191.005, 419.1],
  ["M9", 196.427, 419.1],
  ["M9", 201.849, 419.1],
  ["M9", 256.069, 419.1],
  ["M9", 261.491, 419.1],
  ["M9", 266.913, 419.1],
  ["M9", 315.711, 419.1],
  ["M9", 321.133, 419.1],
  ["M9", 326.555, 419.1],
  ["M9", 380.775, 419.1],
  ["M9", 386.197, 419.1],
  ["M9", 391.619, 419.1],
  ["M9", 440.417, 419.1],
  ["M9", 445.839, 419.1],
  ["M9", 451.261, 419.1],
  ["M9", 505.481, 419.1],
  ["M9", 510.903, 419.1],
  ["M9", 516.325, 419.1],
  ["M9", 565.123, 419.1],
  ["M9", 570.545, 419.1],
  ["M9", 575.967, 419.1],
  ["M9", 624.765, 419.1],
  ["M9", 630.187, 419.1],
  ["M9", 635.609, 419.1],
  ["M9", 39.189, 472.2],
  ["M9", 44.611, 472.2],
  ["M9", 50.033, 472.2],
  ["M9", 98.831, 472.2],
  ["M9", 104.253, 472.2],
  ["M9", 109.675, 472.2],
  ["M9", 163.895, 472.2],
  ["M9", 169.317, 472.2],
  ["M9", 174.739, 472.2],
  ["M9", 223.537, 472.2],
  ["M9", 228.959, 472.2],
  ["M9", 234.381, 472.2],
  ["M9", 288.601, 472.2],
  ["M9", 294.023, 472.2],
  ["M9", 299.445, 472.2],
  ["M9", 348.243, 472.2],
  ["M9", 353.665, 472.2],
  ["M9", 359.087, 472.2],
  ["M9", 407.885, 472.2],
  ["M9", 413.307, 472.2],
  ["M9", 418.729, 472.2],
  ["M9", 472.949, 472.2],
  ["M9", 478.371, 472.2],
  ["M9", 483.793, 472.2],
  ["M9", 532.591, 472.2],
  ["M9", 538.013, 472.2],
  ["M9", 543.435, 472.2],
  ["M9", 597.655, 472.2],
  ["M9", 603.077, 472.2],
  ["M9", 608.499, 472.2]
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

# Each side's view of the other side's reset, sent back to that side
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.u_core_reset_h.stages", "u_cdc.u_fabric_reset_c.stages"]
reason = "each side's view of the other side's reset pin, cleared by the pin at once and sent back through a two-flop synchronizer; a side takes part in a handshake only after it has seen that view released since its own reset, and after the other side's reset it takes no request or acknowledge raised before that reset (the core side waits to see the request low, the fabric side starts only with the acknowledge low), so a reset pulse of any width leaves no handshake phase half done"

# Held words of the handshake, taken only once the synchronized level selects them
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.cmd_kind_q", "u_cdc.cmd_addr_q", "u_cdc.cmd_data_q",
          "u_cdc.rsp_data_q", "u_cdc.rsp_configured_q"]
reason = "held stable from the request until its acknowledge falls, through a core reset too since the response word has no reset, and read only after the synchronized request or acknowledge"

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

# The ECO's plan bounds what it may change (specification, section 6.12):
# the variant kit moves slews and delays by less than 10%, so only cells
# near a limit or a margin change, and none is taken out. The budget is one
# cell in 1,000 of the top's 84,069 cells for each of the added, resized
# and moved cells, and ten routed nets for each cell of that budget: those at
# the changed cells' pins and the neighbours that the router moves for them.
[[goal]]
figure = "cells_added"
max    = 84

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 84

[[goal]]
figure = "cells_moved"
max    = 84

[[goal]]
figure = "nets_rerouted"
max    = 840
