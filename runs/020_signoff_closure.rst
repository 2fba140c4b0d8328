============================================
020 Both levels from a clean build, sign-off
============================================

1 Cause
=======

The top's grid of run 018 had passed timing and the drop check alone, and
the build had changed under both levels: one flow thread count, stage keys
from the inputs' content, and a ``make signoff`` that rebuilds and signs off
every level. This run is that command from an empty build folder, whose
records are the base levels' figures and whose routed databases are the
frozen databases of the kit-update ECO.

2 Run
=====

The run started at commit ``3ee499d`` in a checkout of its own with an empty
build folder::

   make signoff RECORD=1 SIGNOFF_JOBS=8

The slice was built in nine minutes at eight threads, signed off whole with
``--record`` and checked. The top's final stage then stopped on a full disk
(``ODB-0172 ... No space left on device``). Space was freed outside the
checkout, and the top's level was run on with ``make signoff
SIGNOFF_LEVELS=lme_top RECORD=1 SIGNOFF_JOBS=8``, whose stage keys kept the
slice's stages and redid the top's final stage. Before the top's level, the
checkout took the testbench of commit ``019169b`` (run 019's two new
checks), which no layout stage reads, so the top's bench, coverage, mutants
and gate-level runs are those of that testbench and the slice's are those of
run 017's.

Both levels came out byte for byte the same as the layouts built in the
project's own build folder at the same flow (DEF checksums
``3fde7a36...`` for the slice and ``06bb6d96...`` for the top), so the own
checks below, run there, are those of these layouts too.

.. image:: img/020_top_routed.png
   :width: 500

3 Sign-off of the slice
=======================

The slice's whole run passed every check::

   PASS  slack        36 of 36 items passed, 344 s
   PASS  electrical   13 of 13 items passed, 338 s
   PASS  ir           2 of 2 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  mutants      2 of 2 items passed, 1878 s
   SIGNOFF PASS lme_slice: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

Its figures equal run 017's: setup +24.8 ps at SS and hold +10.7 ps at FF,
0.42% of static drop, 69.6 mW, 98.9% of lines and 96.5% of branches covered,
and 29 of 30 mutants caught (17 of 20 in control logic).

4 Sign-off of the top
=====================

The top's whole run, with the slice's views, its GDS six times and the
slice's passing report, passed 27 checks::

   PASS  bench        16 of 16 items passed, 138 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  electrical   13 of 13 items passed, 1371 s
   PASS  slack        45 of 45 items passed, 1380 s
   PASS  lvs          7 of 7 items passed, 2006 s
   OPEN  ir           0 of 2 items passed, 3129 s
         fail drop/VDD: 2.5193 % (at most 2), 17.6 mV at u_slice0
         fail drop/VSS: 2.4493 % (at most 2), 17.1 mV at u_slice1
   PASS  mutants      2 of 2 items passed, 3555 s
   PASS  routing      6 of 6 items passed, 4368 s
   FAIL  drc          3 of 4 items passed, 7080 s
         fail pending/*: nothing fails under the pending row lme_top:drc:
              remove the row
         note: the deck ran on 637 of the die's 3185 windows
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL lme_top (not signed off): 27 passed; failed: drc; open: ir

The deck found no marker of a rule beyond a stock block's, and drc failed
only on the pending row of run 017's grid faults, which the checkout still
held and which covered nothing any more. The row was removed after the run.
With it gone the verdict would have been OPEN, with the drop as its only open
item. Setup is +43.0 ps at SS and hold +16.7 ps at FF, the block draws
431.5 mW, the bench covers 98.9% of lines and 96.9% of branches, and 28 of
30 mutants are caught, 16 of 20 in control logic. The goals, the outline's
311,369 um2 and the workload's 3,000 lookups a kcycle a lane, are met.

5 Own checks
============

The own checks ran on the routed levels (``make checks-routed``), all
passing::

   SCAN PASS 4 chains
   SCAN PASS 27 chains
   RESET PASS 20 control outputs known for 300 cycles after reset
   flat: func  slow  setup  37.4 ps  hold  39.7 ps  unconstrained 0
   flat: func  fast  setup 217.6 ps  hold  15.1 ps  unconstrained 0
   flat: shift slow  setup 962.6 ps  hold  34.1 ps  unconstrained 0
   flat: shift fast  setup 1423.9 ps hold  15.1 ps  unconstrained 0
   insertion: slow  largest 532.7 ps (u_slice4), top's own 516.0 ps
   vt_share: block, 6 slices  SLVT 3.2%
   outline: slice utilization 62.3 %

The top's level of ``make signoff`` ran the routed-layout check, the own
checks and the grid-drop check on its build, all passing, and the run ended
with its summary::

   GRID_DROP PASS VDD spread 1.05%, VSS spread 1.08% (at most 2.0%)
   lme_slice      own checks pass     SIGNOFF PASS lme_slice: 28 passed
   lme_top        own checks pass     SIGNOFF FAIL lme_top (not signed off):
                  27 passed; failed: drc; open: ir
   levels: 2, not signed off: 1

.. table:: Before and after

   ====================================  ===========  ===========
   Figure                                Run 017      Run 020
   ====================================  ===========  ===========
   Slice setup, SS, sign-off (ps)        +24.8        +24.8
   Slice hold, FF, sign-off (ps)         +10.7        +10.7
   Top setup, SS, sign-off (ps)          +52.4        +43.0
   Top hold, FF, sign-off (ps)           +2.6         +16.7
   Top static drop, VDD / VSS            6.31 / 7.83  2.52 / 2.45
   Top deck rules beyond stock           3            0
   Flat setup, SS, func (ps)             +37.4        +37.4
   Flat hold, FF, func (ps)              +4.9         +15.1
   Insertion, SS, largest (ps)           537.8        532.7
   SLVT share of the block               3.7%         3.2%
   Top mutants, over all                 26 of 30     28 of 30
   ====================================  ===========  ===========

The top's hold rose from +2.6 to +16.7 ps at FF. The flow's hold margin of
30 ps was unchanged; the top was placed and routed again on the new grid,
whose pins over the centre slices moved, at eight threads instead of six.

6 CI
====

``.ci/run`` on a clean clone of commit ``0237d7d``, with an empty HOME,
passed its 27 steps in 2,244 s (37 minutes), beside this run's top level,
which held eight cores. The top's mutants, at five threads, set its length;
every other step had ended after about 25 minutes. An earlier run of the
schedule, without the kit-variant, banned-cell and grid-drop steps, took
1,968 s.

7 Not checked
=============

The slice's bench, coverage and mutants of this run are those of run 017's
testbench; run 019 ran the mutants and bench checks on the new testbench at
both levels, with the slice's figures unchanged. The top's drop stays open
as a tool item (run 018).
