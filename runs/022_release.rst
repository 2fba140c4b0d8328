=========================================
022 Release 1.0, all four levels
=========================================

1 Run
=====

The release run started at commit ``171277a`` in a checkout of its own with
an empty build folder::

   make signoff RELEASE=1 SIGNOFF_JOBS=6

It built the four layouts one at a time at eight threads, then signed off
each level whole with ``signoff``, two at a time, and ran the project's own
checks on each routed level. The base levels were compared with their
record of run 020, and the ECO levels ran under the release bars, which
compare with the record and fail any open item. The times below are those
that the run printed (UTC, 21 and 22 December).

.. table:: Steps of the run

   ==============================  ========  ========  =========
   Step                            Start     End       Minutes
   ==============================  ========  ========  =========
   Build, slice                    23:49:46  23:52:50  3
   Build, slice ECO and views      23:52:50  23:54:22  2
   Build, top                      23:54:22  23:57:47  3
   Build, top ECO                  23:57:47  23:59:55  2
   Sign-off, lme_slice             23:52:50  00:34:40  42
   Sign-off, lme_slice_eco         00:34:40  01:15:52  41
   Sign-off, lme_top               00:34:40  02:35:42  121
   Sign-off, lme_top_eco           01:15:52  03:07:17  111
   ==============================  ========  ========  =========

The slice ECO's sign-off waits for the slice's, so that the two tops, each
of which times its six scenes at once at about 5 GB a scene, start 40
minutes apart.

Every layout came out byte for byte the same as the one in the project's
own build folder (DEF checksums ``553fdb04...`` for the slice,
``4720b871...`` for the top, ``3d412869...`` for the slice after the ECO
and ``fb8d2b30...`` for the top after it, SHA-256; the slice ECO's fast view
too). The ECO top's GDS has the same size as the project's, and differs
from it in 442 places of at most 16 bytes each, at the starts of the
library and cell records, where GDS keeps its dates; each GDS is merged
from its DEF.

.. image:: img/022_top_eco_routed.png
   :width: 500

2 Verdicts
==========

.. table:: Verdicts of run 022

   ==============  ========  =====================================  ==========
   Level           Bars      Verdict                                Own checks
   ==============  ========  =====================================  ==========
   lme_slice       sign-off  SIGNOFF PASS, 29 checks                pass
   lme_slice_eco   release   SIGNOFF PASS, 30 checks                pass
   lme_top         sign-off  SIGNOFF OPEN, 29 checks, open: ir      pass
   lme_top_eco     release   SIGNOFF FAIL, 30 checks, failed: ir    pass
   ==============  ========  =====================================  ==========

Both slices pass. Each top passes every check but its static drop, which
reads 2.52% on VDD and 2.45% on VSS on the base top and 2.53% and 2.46% on
the ECO top, against 2%. The item stands in ``signoff/pending`` as a tool
item for both tops (section 8). On the base top the run is therefore OPEN.
The release bars fail an open item, so the ECO top's release run ends in
FAIL, with ir its only failed check::

   FAIL  ir           0 of 2 items passed, 2982 s
         fail drop/VDD: 2.529 % (at most 2), 17.7 mV at u_slice0 (105.624, 380.247) [open: tool: ...]
         fail drop/VSS: 2.4584 % (at most 2), 17.2 mV at u_slice1 (322.488, 379.863) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 3375 s
   PASS  mutants      2 of 2 items passed, 4378 s
   PASS  drc          3 of 3 items passed, 6496 s
         note: the deck ran on 637 of the die's 3185 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lme_top_eco (not signed off): 30 passed; failed: ir; not
          applicable: antenna, rebuilt, faults

The slice ECO's release run passed all 30 checks it ran, its record and
goals included::

   PASS  frozen       5 of 5 items passed, 325 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  mutants      2 of 2 items passed, 2456 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lme_slice_eco: 30 passed; not applicable: antenna, rebuilt,
          levels, faults

Both base levels' figures lie within 2% of run 020's record, and every
figure of the ECO levels within 2% of theirs. The main figures of each
level are listed below.

.. table:: Figures of run 022

   ===============================  ==========  ==========  ==========  ==========
   Figure                           Slice       Slice ECO   Top         Top ECO
   ===============================  ==========  ==========  ==========  ==========
   Setup, SS, both modes (ps)       +24.8       +22.3       +43.0       +36.2
   Hold, FF, both modes (ps)        +10.7       +13.1       +16.7       +19.5
   Power (mW; the top with six      69.6        69.9        431.5       433.4
   slices)
   Static drop, VDD (%)             0.42        0.42        2.52        2.53
   Wire length (um)                 806,339     806,335     1,270,452   1,270,452
   DRC rules beyond a stock block   0           0           0           0
   Mutants, all / control (%)       96.7 / 85   96.7 / 85   93.3 / 80   93.3 / 80
   Lines / branches covered (%)     98.9/96.5   98.9/96.5   98.9/96.9   98.9/96.9
   Cells resized / moved / nets     --          3 / 1 / 10  --          0 / 0 / 0
   rerouted
   ===============================  ==========  ==========  ==========  ==========

The frozen check of both ECO levels found the ports, pins, pin order,
outline and logic unchanged, and no cell added or removed. The ECO slice's
goals (at most 6 resized, 2 moved and 24 nets rerouted) and the ECO top's
(0 of each) hold.

3 What the ECO changed
======================

``make eco-changes`` compares each level's final DEF after the ECO with the
frozen one. The slice's ECO resized three clock drivers, whose pins had come
within the 10% slew margin of the 75 ps clock-path limit on the variant kit
(one of them at 75.18 ps), moved one of them 0.216 um to a legal site and
routed ten nets again. It added and removed no cell. The top's ECO found
every scene above its margins and changed nothing. Neither level held a
banned instance before the ECO.

.. table:: ECO changes

   ==========  =====  =======  =======  =====  ==============
   Level       Added  Removed  Resized  Moved  Nets rerouted
   ==========  =====  =======  =======  =====  ==============
   lme_slice   0      0        3        1      10
   lme_top     0      0        0        0      0
   ==========  =====  =======  =======  =====  ==============

Sign-off's worst setup and hold of each mode and corner, before the ECO on
the original kit and after it on the variant, in ps (``flow/slack_table.py``
on the run's reports). Hold is the same in both modes, since its worst
paths are functional ones; the shift rows are given at SS only.

.. table:: Slack before and after the ECO, sign-off, ps

   ======  ======  =====  ===========  ===========  ===========  ===========
   Mode    Corner  Check  Slice        Slice ECO    Top          Top ECO
   ======  ======  =====  ===========  ===========  ===========  ===========
   func    SS      setup  +24.8        +22.3        +43.0        +36.2
   func    SS      hold   +23.0        +25.8        +35.9        +37.3
   func    TT      setup  +123.0       +118.9       +158.2       +154.0
   func    TT      hold   +15.8        +18.0        +25.4        +30.6
   func    FF      setup  +167.2       +164.5       +220.0       +215.2
   func    FF      hold   +10.7        +13.1        +16.7        +19.5
   shift   SS      setup  +3,498.2     +3,487.5     +1,049.0     +1,004.3
   ======  ======  =====  ===========  ===========  ===========  ===========

The higher wire capacitance costs setup (2.5 ps at SS in the slice) and
gives hold (2.4 ps at FF), as a slower wire does on both edges of a path.

4 Own checks on the ECO layouts
===============================

The project's checks ran on both ECO layouts with the variant Liberty, the
slice's ECO views and the ECO's own extraction (``make checks-routed-eco``
and ``make check-grid-drop-eco``), and on the base layouts as before. All
passed. The figures are those that the checks printed.

.. table:: Own checks, run 022

   =====================  ==============================  ==============================
   Check                  Base levels                     ECO levels
   =====================  ==============================  ==============================
   Scan shift             4 slice chains, 27 top chains   4 slice chains, 27 top chains
   Reset from X           20 control outputs known for    the same
                          300 cycles
   Flat timing, func      setup +37.4 ps SS, hold +15.1   setup +29.6 ps SS, hold +15.0
                          ps FF                           ps FF
   Flat timing, shift     setup +962.6 ps SS, hold +15.1  setup +911.4 ps SS, hold +15.0
                          ps FF                           ps FF
   Insertion, SS          532.7 ps slices, 516.0 ps top   553.2 ps slices, 532.9 ps top
   Insertion, TT          394.0 ps slices, 391.6 ps top   408.6 ps slices, 404.4 ps top
   Insertion, FF          322.7 ps slices, 321.6 ps top   336.9 ps slices, 332.4 ps top
   SLVT share             3.2% of the block               3.2% (slice 3.1%, top 3.9%)
   Banned cells           --                              0 in 90,391 slice, 84,125 top
                                                          and 626,465 flat cells
   Routed slice           setup +22.8, hold +11.5 ps      setup +21.1, hold +14.3 ps
   Routed top             setup +42.4, hold +18.8 ps      setup +34.6, hold +21.9 ps
   Outline                slice 62.3%, die 1.336          unchanged
   Grid drop, own         1.05% VDD, 1.08% VSS            1.06% VDD, 1.08% VSS
   =====================  ==============================  ==============================

The routed-layout check times each level alone with the flow's extraction,
so its figures differ from sign-off's by a few ps. The insertion delay rose
by about 20 ps at SS with the wire capacitance and stays under the 650 ps
limit. Flat hold at FF is +15.0 ps after the ECO, against +13.1 ps for the
slice alone and +19.5 ps for the top with the slice's views in sign-off.

5 Record of the ECO top
=======================

A release compares its figures with ``runs/signoff.csv`` and records
nothing; the command refuses ``--record`` beside ``--release``. The row of
lme_top_eco was therefore written before this run, at commit ``05ae479``,
on the same layouts (same DEF checksums):

- Eighteen figures by a run of its own with ``--only design, bench, size,
  placement, routing, power, slack, sdc, constrained, exceptions, goals``
  and ``--record``, in a checkout built from an empty folder. Its power
  check could not run there, because the slice ECO's report was missing.
  A second power run in that checkout, with a copy of the slice ECO's report
  from the project's build folder, counted the slices at what their Liberty
  states and gave 13.9 mW; that figure was not kept, since sign-off had not
  taken the copied report as the slice's own run.
- The power, 433.4 mW with each slice at the 69.91 mW of its own run, by a
  power run with ``--record`` in the project's build folder, whose slice ECO
  report is that of its own whole run.

The slice ECO's row is that of run 021, on the same layout.

6 Earlier attempts
==================

A first release run started at commit ``05ae479`` with ``RECORD=1
RELEASE=1``. The command refused the slice ECO's run at once (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of
your own``), and the run was stopped. ``RELEASE=1`` has since left out
``--record`` on the released levels. A release run of the slice ECO alone
in the project's build folder, before this run and on the same layout,
passed (SIGNOFF PASS, 30 checks), as it did here.

7 Hand-off
==========

``make handoff`` ran in the project's build folder before this run, at
commit ``9a3560f`` (the ECO steps then still make rules on file dates), on
the same layouts, and wrote 44 files: for each of lme_slice, lme_top,
lme_slice_eco and lme_top_eco the GDS, the LEF, the netlist, Liberty and
SPEF at SS, TT and FF, and the SDC of both modes, with a manifest of sizes
and SHA-256 (``build/handoff/manifest.txt``). Six of its lines, with the
checksums and descriptions cut short::

   lme_slice/lme_slice.gds               142625590  2a86ced5fee2...  layout, GDS
   lme_slice/lme_slice.lef                   94494  cdd5c8536674...  abstract, LEF
   lme_slice_eco/lme_slice.v              11351392  9c74a561bb6f...  routed netlist
   lme_slice_eco/lme_slice_fast.lib        1591803  1069e4770527...  timing view, FF
   lme_top_eco/lme_top.gds               343006984  0b4ec9f5746c...  layout, GDS
   lme_top_eco/lme_top_fast.lib            5362258  294e14bc1311...  timing view, FF

The slice ECO's netlist and fast view have the same checksums in this run's
build. ASAP7 has one set of extraction rules, so each level's SPEF is one
extraction, written under each corner's name.

8 Open items
============

- The top's static drop in sign-off, on both top levels: 2.52% on VDD and 2.45% on VSS on the base top, 2.53% and 2.46% on the ECO top, against
  2%. It stands in ``signoff/pending`` as a tool item: the check draws each
  slice's whole current at the centres of its 38 M6 pin straps, joined as
  one pin, a line down the slice's middle that the slice's cells do not
  draw. Run 018 took it from 6.31/7.83% to 2.52/2.45% in three grid
  changes, to the density limit of M8 over the slices. The project's own
  solver of the same grid, with each slice's current along its straps,
  reads 1.05/1.08% on the base top and 1.06/1.08% on the ECO top, and stands
  in. Under the release bars this open item fails the ECO top's release,
  so the design is not signed off.
- Nine mutants that neither a test kills nor a proof settles, with their
  reasons (runs/019); both levels meet the mutant bars.
- ``make signoff`` does not run ``make handoff``; the hand-off views of
  section 7 come from the project's build folder on the same layouts.
