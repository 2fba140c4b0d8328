=====================================
001 Slice, first synthesis by LANES
=====================================

1 Run
=====

The first RTL of lme_slice that elaborated was synthesized at the SS corner
against the functional constraints (909 ps), with LVT, RVT and SLVT cells, the
kit update's banned cells barred, and the registers kept by their RTL names.
It was run once for each accepted value of LANES, from the same RTL.

2 Results
=========

The following table gives the synthesized counts. Area is that of Liberty,
macros included (14,447 um2 of it). The slack is the synthesis estimate
with wires and clock tree allowed for.

.. table:: First synthesis of lme_slice

   =====  ======  =========  ==========  =============  ==========
   LANES  Cells   Registers  Area (um2)  Estimate (ps)  SLVT cells
   =====  ======  =========  ==========  =============  ==========
   2      77,772  25,323     25,181.5    -3             5.6%
   1      67,002  23,044     23,801.5    -4             4.6%
   =====  ======  =========  ==========  =============  ==========

Both counts lie well above the planned 46,000, and one lane takes 14% off the
slice, not a third. Registers are about a third of the cells. In the run with
LANES = 1 the ingress holds 9,481 register bits (4,640 in the 32 in-flight
entries), the miss unit 8,197 (the bucket data of its fill and write-back
entries) and the lane 2,279, so the plan's estimate missed the entry and miss
unit storage rather than the lanes.

3 Decision
==========

LANES is to be set to the value whose count comes nearest 46,000, which is
LANES = 1 (21,002 over, against 31,772 over for LANES = 2). The RTL's package
now sets LANES = 1 (SLICE_LANES), and the flow builds the slice with the
RTL's own parameter value, as the top instantiates it. Both counts are far below the 110,000 cells that
sign-off can take on one level and below 1.5 times the locked 92,000.

4 Not checked
=============

The RTL was still being written, and later syntheses of LANES = 1 gave 67,994,
69,169 and 64,592 cells. No equivalence check was run on these netlists.
