==================================================
016 Top, reset choice rebuilt, both levels routed
==================================================

1 Cause
=======

The crossings check of run 015 found the raw reset pins reaching every
register behind the two reset synchronizers in func mode, where test_mode is
held at 0 by case analysis::

   fail reset/rst_n: hresetn to u_cdc.fabric_state[0]: stage 1 of 2
        (u_cdc.fabric_state[0]) must feed one flip-flop of its own clock and
        nothing else, and feeds u_cdc.cmd_addr_q[0], u_cdc.cmd_addr_q[1],
        u_cdc.cmd_addr_q[2] and 1500 more ... and 3246 more

The crossing table listed 1,404 hclk registers reached from hresetn and 1,857
clk registers reached from rst_n. The routed netlist showed why. Synthesis
had built the test-mode choice of lme_reset_sync, ``test_mode ? rst_in_n :
stages[2]``, as one OA222 in the consensus form ``(t' + x)(t + s')(x + s')``.
With test_mode at 0 the first term is 1, but the consensus term still takes
the raw reset x, so a structural search with the case analysis finds a path
from the pin through the cell, although the function does not depend on it.

2 Fix
=====

Each output of lme_reset_sync is now the AND of two kept nets: one that
passes the pin in test mode, ``!(test_mode & !rst_in_n)``, and one that passes
the synchronizer stage in func mode, ``test_mode | stage``. With test_mode at
0 the first net is 1 at its own gate, so the case analysis cuts the pin there.
The function is unchanged, and the bench, the equivalence proof of the final
netlist and the reset-from-X simulation pass. This was the last RTL change
before the freeze (commit ``4ecf519``).

3 Run
=====

Both levels were rebuilt from the committed files into an empty build
folder, the slice from synthesis to GDS at five threads in about four minutes
and the top at six threads in under four, the slice's views written one
corner a session from its routed database. The slice's RTL did not change, so
its layout equals run 014's.

.. image:: img/016_top_routed.png
   :width: 400

The figures of the top before and after are listed below. The flow figures
are from the final report, and the routed-layout check reads the final
database one corner a session with the extracted parasitics.

.. table:: Top before and after

   ====================================  ===========  ===========
   Figure                                Run 013 k    Run 016
   ====================================  ===========  ===========
   Synthesized cells                     44,375       44,339
   Setup slack, SS, flow (ps)            68.4         87.1
   Setup slack, SS, routed check (ps)    --           84.4
   Hold slack, FF, routed check (ps)     3.9 (flow)   7.1
   Router violations                     0            0
   Reserve tracks used, gcell edges      34           55
   Area with the slices (um2)            254,595      254,681
   Crossings check                       fail         pass
   ====================================  ===========  ===========

The crossings check then passed all its items, and failed only on the pending
row that listed this miss, which was removed.

4 Own checks on the routed levels
=================================

The project's own checks ran on both final DEFs with their extracted
parasitics and propagated clocks (``make checks-routed``), and each failing
case failed as it should (``make checks-routed-fails``).

.. table:: Own checks on the routed levels

   =====================  ======  ==========================================
   Check                  Result  Figures
   =====================  ======  ==========================================
   Scan shift             pass    4 slice chains alone, 27 chains of the top
   Reset from X           pass    20 control outputs known for 300 cycles
   Flat timing, func      pass    setup +50.4 ps at SS, hold +3.8 ps at FF
   Flat timing, shift     pass    setup +661.3 ps at SS, hold +3.8 ps at FF
   Insertion delay        pass    533.1 ps at SS at most (limit 650)
   SLVT share             pass    5.9% of the block's routed instances
   Outline, placed        pass    slice 62.2%, channels 12.0 um, die 1.34
   =====================  ======  ==========================================

The eight unread AHB and AXI input bits are now listed apart by the flat
timing check, since they start no path, and no other endpoint is
unconstrained. On the final slice DEF the utilization is 66.4%, because the
clock tree and the repairs after placement add 4.2 points. The outline is
sized on the placed utilization (specification, section 6.1), so the check
reads the placed DEFs.

Both final netlists were proved equal to their RTL, the top's with the six
slices as black boxes.
