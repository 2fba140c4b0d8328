====================================================
027 Input budgets, AXI paths, M9 pitch and ECO plan
====================================================

1 Cause
=======

Release 1.1 (run 024) left the slice's hold padding on its configuration
inputs open, and the release attempt of run 025 showed three more items:
the top's worst setup path carried three hold buffers, the slice's drop rose
to 0.69%, and the ECO top failed goals that held it to no change. The top's
VSS drop had 0.06% of margin. This run took them up in six builds of both
levels in the project's build folder (eight layout threads), each judged by
the layout's own timing, the ECO's counts and, for the last ones, the own
checks and sign-off.

2 Reading the paths
===================

On run 025's top the worst setup path, ``axi_rvalid`` to
``u_axi.r_id_q[3]``, ran through the enable mux of the read ID register.
The short path from ``axi_rid[3]`` enters the same mux, and at FF it needed
padding, because the capture register is clocked 26 ps after the ports'
reference pin there (early and late derates taken). Hold repair put its
three buffers after the mux, where both paths pass::

   axi_rid[3] (in)             0.0   278.6
   input388/Y (BUFx2)         17.5   299.6
   _048372_/Y (NAND2xp33)      ...
   hold20396/Y (BUFx4)        40.5   (SS)
   hold20397/Y (BUFx4)        33.1   (SS)
   _054422_/Y (OAI21xp33)     20.2   (SS)
   hold39154/Y (BUFx2)        39.3   (SS)
   u_axi.r_id_q[3]/D

Without derates the register's clock stands within 10 ps of the reference
at both corners, so the clock was not the cause. The read data registers
load through a clock gate (``u_rdata_gate``) on the same accept, and their
input paths have no mux. The ID, slice and flag registers were moved behind
that gate (RTL, ``rtl/lme_axi_master.sv``). They take the same values, all
twelve bench runs passed, and the path rose to +126 ps in the layout's own
timing.

The next worst path was of the same kind, ``axi_awready`` to
``u_axi.aw_main_q[12]`` at +19.1 ps, with two hold buffers (90 ps at SS) on
the stem of ``axi_awready``, which the AW channel's skid and valid registers
needed. With a setup margin of 40 ps in the top's repair
(``SETUP_SLACK_MARGIN``) the top's worst path came to +63.7 ps in the same
timing. The margin bounded what the padding costs rather than moving it: on
build F the worst path, ``axi_awready`` to ``u_axi.aw_main_q[22]``, still
carries three hold buffers (128.1 ps) on the shared enable logic, at
+62.2 ps in sign-off.

3 Builds
========

The builds are listed below. Timing is the layout's own (the layout tool's timer on
the final database with the routed parasitics, slice views at their
corner), which read 5 to 10 ps under sign-off on the top.

.. table:: Builds of run 027

   =====  ==========================================  ==================================================
   Build  Change                                      Result
   =====  ==========================================  ==================================================
   A      AXI read registers behind their clock       top setup +19.1 ps (axi_awready path), r_id_q path
          gate, M9 at 5.422 um, slice budgets of      +126.1 ps; slice sign-off slack PASS, +26.6 /
          run 025 and the scan_en repair              +13.1 ps; slice drop 0.30% / 0.31%
   B      top repair with 40 ps of setup margin       top setup +63.7, hold +20.0 ps; ECO top: 9 added,
                                                      7 resized, 23 nets
   C      top limits repaired with 20% in hand        top setup +62.3, hold +8.1 ps; ECO top: 1 resized,
          (SLEW_MARGIN, CAP_MARGIN)                   2 nets. Not kept, for the hold it cost
   D      slice budgets 20 ps (ring, cfg, stat)       slice +33.6 ps; top +47.4 / +16.5 ps; flat check
          and 45 ps (drain)                           FAIL: cfg 17.4 ps, drain 43.3 ps after the mean
   E      budgets of section 4                        the slice's router left 3 M2 end-of-line
                                                      violations at one flop pin
   F      cells at the router's last violations       slice +30.3 / +12.0 ps (flow); top +59.6 / +10.6
          moved and rerouted                          ps; ECO slice none, ECO top 8 added, 9 resized
   =====  ==========================================  ==================================================

Build C met the aim of an ECO with no repair, but the margin sped up the
top's port paths and took its hold from +20.0 to +8.1 ps, so the ECO's
goals were restated from its plan instead (section 5). Build D is the
flat check failing on a real layout: the rebuilt top delivered the
configuration inputs 14 ps earlier than run 025's top, so the budgets were
taken again from the lower of the two builds. Build F is the layout of the
release. At build E the knot lay at ``u_miss.g_wb_data[0].bucket_word[421]``
(193.41, 174.02 um), hemmed in by a supply strap; rerouting its nets alone
left it, and moving that one cell two sites cleared it.

4 Input budgets
===============

Section 6.2 of the specification derives the budgets, and the flat timing
check holds them. On build F it gave the figures below at FF (func mode),
the earliest arrival after each slice's mean clock at the driver of the
slice pin, and at the slice's own first cells.

.. table:: Flat budget check on build F, func, FF

   ======  ======  ===================  ========  ==========
   Group   Budget  Pin                  Driver    Cells
   ======  ======  ===================  ========  ==========
   ring    20      u_slice0/in_data     34.7      35.1
   cfg     5       u_slice4/cfg_data    31.9      41.0
   stat    20      u_slice1/stat_addr   46.1      50.8
   drain   30      u_slice4/drain       54.1      58.3
   memory  0       u_slice1/mrsp_data   24.7      24.8
   ======  ======  ===================  ========  ==========

The check passed in every session (func and shift, SS and FF), and its bad
inputs failed as they should (``check-flat-fails``: no
``cfg_hold_share`` in the renamed SDC, and ``cfg input u_slice4/cfg_data[7]
arrives 31.9 ps after its mean clock, under its 90 ps budget``). The
input-hold report read every path (792 cfg, 192 stat, 84 drain, 3,144 ring
and 828 memory, none on a second search), and without its spare search it
stopped on the first path it could not read (``report-input-hold-fails``).
Its worst configuration path carries 17.5 ps of hold buffers and keeps
+45.3 ps of flat hold without them, so the 5 ps budget leaves some padding
that flat timing does not need; the statistics and drain paths carry none. Flat timing
read setup +30.2 ps at SS and hold +10.6 ps at FF in func mode, against
+37.4 / +15.1 ps in run 024. The hold path is the top's own scan path
``u_req_xbar.g_slice[5].data_q[103]`` to ``last_q[5]/SI``, whose capture
flop is clocked 38 ps late, and the top's timing reads it the same.

5 ECO
=====

The ECO's counts moved from build to build (one to 17 changed cells at the
top), so goals taken from one run's counts could not hold. The ECO levels
now bound what the plan allows (specification, section 6.12): one cell in
1,000 added, resized or moved, none removed, and ten routed nets for each
cell of that budget. On build F sign-off's goals check read the figures
below (the pre-release record runs of section 7).

.. table:: ECO goals on build F

   =======  =====  =======  =======  =====  =============
   Level    Added  Removed  Resized  Moved  Nets rerouted
   =======  =====  =======  =======  =====  =============
   Slice    0      0        0        0      0
   Bound    89     0        89       89     890
   Top      8      0        9        0      153
   Bound    84     0        84       84     840
   =======  =====  =======  =======  =====  =============

The top's nine resized and eight added cells sit on long nets into the
slices, whose slew the variant kit's wires raised; the router moved the
neighbours of their nets as well.

6 Drop
======

On the slice of build A, sign-off's drop map put the worst points back on
the SRAMs (2.12 mV at ``u_insert.g_context[1]``, 2.15 mV at
``u_cache.g_bank[1].u_tag``). The place of run 025's worst point (105.948,
90.45 um) held fill at 0.29 mV, and the leaf buffer ``clkbuf_leaf_2_clk``
stood at (95.742, 36.45 um) with 1.55 mV. Run 025's rise came from that one
leaf buffer's place in that build. No drop map of run 025 was kept, so its
current and the rail between it and the nearest strap were not read.

The own solver on build F's top, at sign-off's load (each slice's current at
its strap centres, 69.9 mW a slice, 13.2 mW of the top's cells, M8 and M9 at
0.401 ohm a square), gave 1.61% on VDD and 1.76% on VSS, against 1.71% and
1.77% for the 5.4 um pitch (run 023). The worst VSS point moved from the
supply line of u_slice5 to the lower edge of u_slice4 on the centre line
(322.488, 5.697 um). Every bump column starts with a VDD pad, and on the
centre column, which is shifted, the first VSS pad stands at y = 65.1 um.
Three other orders of the rails along the columns (checkerboard, in pairs of
columns, and swapped on the supply lines) moved the worst point to VDD at
1.75% to 1.76%, so the bump array's density bounds the drop from here on.

7 Record runs
=============

Build F's figures were recorded in ``runs/signoff.csv`` before the release,
so that run 028 compares every level with them: ``signoff run --record`` of
lme_slice and lme_slice_eco whole (SIGNOFF PASS, 28 and 29 checks), and of
lme_top and lme_top_eco on the checks that give recorded figures, their
power and levels checks once the slices' reports stood in
``build/signoff``. The slice read setup +35.8 ps and hold +11.4 ps against
+24.8 / +10.7 ps in release 1.1, and the top +62.2 / +13.5 ps against
+43.0 / +16.7 ps.

8 Not checked
=============

Builds A to E were judged by the layout's own timing and the ECO's logs
only. Run 025's drop map was not kept, so the load at its worst point was
not read.
