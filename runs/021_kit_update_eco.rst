=========================================
021 Kit update, ECO of both levels
=========================================

1 Cause
=======

After the first sign-off the kit owner banned every SLVT flop, latch and
clock gate and every buffer and inverter of drive x1 or less, and raised the
wire capacitance of M1 to M7 by 10%. ``make kit-eco`` builds the variant kit
in ``build/kit_eco``. Its Liberty leaves out the banned cells (the whole SEQ
SLVT library, 33 cells, and HB1xp67 to HB4xp67, INVx1, INVxp33 and INVxp67 of
each threshold), and its layer values and extraction rules carry the new
capacitance. Both frozen routed databases of run 017 were carried onto it by
ECO, the slice first, and the top with the slice's new views.

2 ECO
=====

The ECO is a script on each level's routed database, in four steps, each of
which saves its database (``eco/eco.mk``):

1. swap: the database is timed with the variant Liberty in both modes at SS
   and FF on wires extracted with the variant rules, and every banned
   instance is replaced by its allowed twin.
2. repair: limits, setup and hold are repaired with the banned cells barred,
   and the drivers of clock nets whose pins come within 10% of the 75 ps
   clock-path limit take the next drive up. Only new and resized cells are
   legalized, and their nets lose their wires.
3. route: the changed nets are routed again and the fillers laid again.
4. final: extraction, DEF, netlist, SPEF and SDC, then the GDS merged as the
   flow merges it.

Setup is repaired below 10 ps of slack, hold below 10 ps in the slice (flat
timing reads a slice's hold 4 to 6 ps worse than the slice alone) and below
5 ps at the top. A check is repaired only where some scene misses its margin,
because the repair otherwise pads every endpoint that meets hold narrowly: a
first try added 1,813 hold buffers and resized 893 cells in a slice that
needed none.

Neither level held a banned instance, since synthesis, repair and the clock
tree had barred these cells from the first run. The variant kit left every
scene of both levels above its repair margin, so the slice's ECO only resized
three clock drivers, whose pins had come within the slew margin, and the top's
changed nothing. The pin that prompted it::

   max slew
   Pin                                    Limit    Slew   Slack
   clkbuf_2_2__f__020529_/A               75.00   75.18   -0.18 (VIOLATED)

.. table:: Cells that the slice's ECO changed

   ==========================================  ========================  ========================
   Instance                                    Before                    After
   ==========================================  ========================  ========================
   ``u_ingress.g_wait[5].u_wait_gate.u_icg``   ICGx6p67DC_ASAP7_75t_L    ICGx8DC_ASAP7_75t_L
   ``clkbuf_3_2__f__020518_``                  BUFx12f_ASAP7_75t_L       BUFx16f_ASAP7_75t_L
   ``clkbuf_2_1__f__020499_``                  BUFx6f_ASAP7_75t_L        BUFx8_ASAP7_75t_L
   ==========================================  ========================  ========================

The BUFx16f is wider than the cell that it replaced and moved 0.216 um to a
legal site. Ten nets were routed again, the slice's wire length stayed at
806,339 um and the router left no violation. ``make eco-changes`` writes the
counts and the slack of each scene before and after into
``build/eco/changes.txt``.

3 Run
=====

Each level's ECO ran at four threads: the slice in about a minute and a half
to its GDS, the views in three and a half minutes (one thread), and the top in
three and a half minutes on the frozen top of run 017. The slice was then
signed off whole, the own checks ran on both ECO layouts, and the top was
signed off for slack, limits and the frozen comparison only.

The figures before the ECO are those of the frozen layouts timed with the
variant kit (the top with the slice's ECO views), and those of run 017 are on
the original kit. Figures marked ECO are the ECO's own extraction and timing.

.. table:: Before and after

   ====================================  ===========  ===========  ===========
   Figure                                Run 017      Before ECO   After ECO
   ====================================  ===========  ===========  ===========
   Slice setup, SS, ECO (ps)             --           +20.3        +20.3
   Slice hold, FF, ECO (ps)              --           +14.1        +14.1
   Slice setup, SS, sign-off (ps)        +24.8        --           +22.3
   Slice hold, FF, sign-off (ps)         +10.7        --           +13.1
   Slice power, sign-off (mW)            69.6         --           69.9
   Top setup, SS, ECO (ps)               --           +41.3        +41.3
   Top hold, FF, ECO (ps)                --           +7.1         +7.1
   Top setup, SS, sign-off (ps)          +52.4        --           +34.2
   Top hold, FF, sign-off (ps)           +2.6         --           +6.0
   Flat setup, SS, func (ps)             +37.4        --           +29.6
   Flat hold, FF, func (ps)              +4.9         --           +11.3
   Insertion, SS, largest (ps)           537.8        --           555.6
   Banned instances, slice and top       0, 0         0, 0         0, 0
   ====================================  ===========  ===========  ===========

In flat timing the shift mode kept +620.0 ps of setup and the same +11.3 ps
of hold, since the worst hold paths are functional ones, as in run 017.

4 Sign-off of the slice
=======================

The slice's whole run passed every check but the record, which has no row
for the new configuration yet::

   PASS  frozen       5 of 5 items passed, 271 s
   PASS  slack        36 of 36 items passed, 549 s
   PASS  electrical   13 of 13 items passed, 545 s
   PASS  corners      17 of 17 items passed, 552 s
   PASS  drc          3 of 3 items passed, 2554 s
   PASS  mutants      2 of 2 items passed, 2817 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for lme_slice_eco: run once
         with --record, and commit it
   SIGNOFF FAIL lme_slice_eco (not signed off): 29 passed; failed: record

Its figures are cells_resized=3, cells_moved=1 and nets_rerouted=10, as the
ECO's own count found, setup +22.3 ps at SS in func mode (+3,487.5 ps in
shift), hold +13.1 ps at FF in both modes, 69.9 mW and the same 806,339 um of wire. The corners check took the
variant Liberty and rules at SS, TT and FF, and the frozen check found the
ports, pins, pin order, outline and logic unchanged.

5 Top
=====

The top's ECO found no banned instance, no limit broken and every scene
above its margins (setup +41.3 ps at SS, hold +7.1 ps at FF), so it changed no
cell and no wire. Its sign-off for slack, limits and the frozen comparison,
with the slice's ECO views, passed::

   PASS  frozen       5 of 5 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 695 s
   PASS  slack        45 of 45 items passed, 697 s
   figures: period_ns=0.909 setup_slack_ns=0.034235 hold_slack_ns=0.00602
   SIGNOFF PARTIAL lme_top_eco (not signed off): 3 passed

Setup is +34.2 ps at SS in func mode (+687.8 ps in shift), hold +6.0 ps at FF
in both modes, and the frozen figures are all 0. The sign-off's setup lies 7 ps under the ECO's own figure
at the top, against 2 ps in the slice, so the 10 ps setup margin is not much
more than the top needs.

6 Own checks on the ECO layouts
===============================

``make checks-routed-eco`` ran the project's checks on both ECO layouts with
the variant Liberty, and the banned-cell check besides.

.. table:: Own checks on the ECO layouts

   =====================  ======  ==========================================
   Check                  Result  Figures
   =====================  ======  ==========================================
   Scan shift             pass    4 slice chains alone, 27 chains of the top
   Reset from X           pass    20 control outputs known for 300 cycles
   Flat timing, func      pass    setup +29.6 ps at SS, hold +11.3 ps at FF
   Flat timing, shift     pass    setup +620.0 ps at SS, hold +11.3 ps at FF
   Insertion delay        pass    555.6 ps at SS at most (limit 650)
   SLVT share             pass    3.7% of the block, 3.1% slice, 7.4% top
   Outline, placed        pass    slice 62.3%, channels 12.0 um, die 1.336
   Banned cells           pass    0 in 90,391 slice, 81,751 top and 624,091
                                  flat cells
   Routed slice           pass    setup +21.1 ps at SS, hold +14.3 ps at FF
   Routed top             pass    setup +41.3 ps at SS, hold +5.7 ps at FF
   =====================  ======  ==========================================

The banned-cell check failed on its bad input, a slice netlist with one
DFFHQNx1_ASAP7_75t_SL.

7 Goals
=======

The sign-off configurations ``signoff/lme_slice_eco.toml`` and
``signoff/lme_top_eco.toml`` include the locked limits of each level
unchanged, time the variant kit's Liberty and extraction rules at every
corner, and compare the final layout with the frozen DEF of run 017. The
ports, pins, pin order, outline and logic must be unchanged. The placement is
not kept whole, because a resized cell may move to a legal site, and is bounded
by the goals instead.

The slice's goals are no added or removed cell, at most 6 resized and 2 moved
cells and 24 nets routed again. These are twice the counts of this run,
rounded up, with four nets a resized cell, so a rerun on a refreshed kit
passes, while an ECO that starts to repair data paths fails. The top's goals
are 0 for each count, because its ECO changed nothing on the frozen top of
run 017.

8 On the top of run 020
=======================

The ECO was run again at the pinned eight threads, after the top's grid of
run 018, in the project's own build folder (``make eco-top``). The slice's
ECO came out byte for byte the same as at four threads (DEF and netlist
checksums equal), with the same three clock drivers resized, one cell moved
and ten nets routed again, so the slice's sign-off above stands for it. On
the top of run 020 every scene was again above its margins and the ECO
changed nothing::

   func_slow   setup  34.6 ps   hold 37.0 ps
   func_fast   setup 214.3 ps   hold 22.6 ps
   shift_fast  setup 1399.2 ps  hold 20.3 ps

Its sign-off for slack, limits and the frozen comparison, with the slice's
ECO views, passed::

   PASS  frozen       5 of 5 items passed, 256 s
   PASS  electrical   13 of 13 items passed, 646 s
   PASS  slack        45 of 45 items passed, 649 s
   figures: period_ns=0.909 setup_slack_ns=0.036214 hold_slack_ns=0.019525

Setup is +36.2 ps at SS and hold +19.5 ps at FF, against +43.0 and +16.7 ps
for the same layout on the original kit (run 020).

9 Record of the slice
=====================

The slice's ECO was then signed off whole with ``--record`` into
``build/signoff/lme_slice_eco``, where the top's configuration reads it::

   PASS  frozen, slack, electrical, corners, lvs, routing, ir, drc, mutants
   PASS  goals        6 of 6 items passed, 0 s
   figures: setup_slack_ns=0.022299 power_mw=69.906 wire_length_um=8.0634e+05
   SIGNOFF PASS lme_slice_eco: 29 passed; not applicable: antenna, rebuilt,
          levels, faults, record

Its rows stand in ``runs/signoff.csv``.

10 Open items
=============

The top's ECO level has had no whole sign-off (equivalence, DRC, LVS, drop, crossings and
levels of its layout). The top's configuration reads the slice's ECO run
from ``build/signoff/lme_slice_eco``, where ``make signoff`` writes it, so
that the two ECO levels run in that order. The pending list gives
``lme_top_eco:ir`` the same tool item as ``lme_top:ir``.

The ECO stages are make rules on files, redone when an input is newer, not
by the content keys of the flow's stages.

The slice's first whole run failed only the record, because
``runs/signoff.csv`` had no row for ``lme_slice_eco``. A second whole run
with ``--record`` was stopped six minutes in, after lvs, when the machine ran
out of memory and its process was killed, and a third, on the eight-thread
ECO, was stopped to give the base levels' run 020 the machine; the fourth,
in section 9, passed. Twelve minutes into the slice's first
whole run, after its slack, limits, equivalence and LVS checks but before its
DRC step, a make target rebuilt the slice's ECO files from the same inputs.
A third build gave a bit-identical DEF, netlist and SPEF, and the GDS is
merged from that DEF, so the run's figures are taken to stand, but the
record run is the one to trust.

The hold repair was not exercised, because no scene missed its margin. On a
layout that needs it, the repair also pads endpoints that meet hold narrowly
(1,813 buffers in the slice on the first try), and the goals would fail.
