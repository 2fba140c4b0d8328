=========================================
017 Both levels at RTL freeze, sign-off
=========================================

1 Cause
=======

Three findings came after run 016. The testbench's new directed case Set lost
three keys of one slice: a displacement step whose destination bucket shared
a cache set with a bucket on its own insertion's path filled that set and
evicted the path's bucket, and the commit then wrote the path bucket's slot
under the wrong tag::

   TB ERROR model: key 800425309726da72: no order of its requests explains
            the answers (stored yes d2a99364050)
   TB ERROR dram: cycle 42814: bucket 0040004600 (slice 0 table 1 index ...d8)
            holds key f934d2f37ceb4df0 of slice 0 index 0001d8

A whole sign-off of the routed top of run 016 failed electrical before it
was stopped, when the layout under it was rebuilt::

   fail slew/func/SS: 32 pins over; worst rebuffer2746/A 0.396 ns (at most
        0.32), load_slew24028/A 0.365 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between:
        axi_arready, axi_rvalid

The first pin is the buffer of an AHB input, 204 um of wire from its north
pin over the slices, and the others are scan_en tree pins, whose slew the
flow's repair never saw because both modes hold scan_en constant. The early
sign-off of the placed top also failed, on two reset bounds that matched no
path once the reset choice was rebuilt (run 016).

2 Fixes
=======

The RTL fix is the last before the freeze (specification, sections 4.8 and
6.11): the ingress marks a step whose destination set another entry of its
insertion holds, the lane reports it without a fill, and the insert unit ends
the search there with the victim going to its chain. The top's flow now puts
back and keeps every read input's port buffer, repairs the scan_en tree with
the enable free and keeps it, gives the 558 port nets longer than 100 um
double width and spacing, and repairs hold with a 30 ps margin, because the
input port registers' extracted hold came up to 27 ps under the global
route's figure. The two reset bounds left the constraints (specification,
section 6.9). The own timing checks now read the extracted wires before the
constraints, as sign-off does, since the port budgets take their reference
register when the constraints are read.

3 Run
=====

Both levels were rebuilt from synthesis on the frozen RTL, the slice at eight
threads in six minutes with the top, and the top again at six threads after
each flow change, in under four minutes each. Each level was then signed off
whole, the slice first, each with ``--record``.

.. image:: img/017_top_routed.png
   :width: 400

.. table:: Before and after

   ====================================  ===========  ===========
   Figure                                Run 016      Run 017
   ====================================  ===========  ===========
   Slice synthesized cells               59,734       60,676
   Slice setup, SS, sign-off (ps)        +28.1        +24.8
   Slice hold, FF, sign-off (ps)         +13.1        +10.7
   Slice placed utilization              62.2%        62.3%
   Slice mutants, control                13 of 20     17 of 20
   Slice mutants, over all               28 of 30     29 of 30
   Slice verdict                         OPEN         PASS
   Top synthesized cells                 44,339       TOP_CELLS
   Top setup, SS, sign-off (ps)          --           TOP_SETUP
   Top hold, FF, sign-off (ps)           --           TOP_HOLD
   Top slew misses at SS                 32           0
   Flat setup, SS, func (ps)             +50.4        +37.4
   Flat hold, FF, func (ps)              +3.8         +4.9
   ====================================  ===========  ===========

4 Sign-off of the slice
=======================

The slice's whole run passed every check::

   PASS  slack        36 of 36 items passed, 299 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1416 s
   SIGNOFF PASS lme_slice: 27 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults, record

Its figures include setup +24.8 ps at SS and hold +10.7 ps at FF in both
modes, 0.42% of static drop, 69.6 mW, 98.9% of lines and 96.5% of branches
covered, and 29 of 30 mutants caught (17 of 20 in control logic). The four
that survive are believed equivalent, for the following reasons, which no
proof has checked: a reset held three cycles clears the insert unit's report
register anyway, the held slots are full in every cycle where the step
acceptance is read, the record count is read only above 32 records, and the
held entry is read only in the cycle after the report. The deck ran on 84 of the die's 420 windows, and the lvs check
traced metal and vias to the cells' pins, since asap7 has no LVS deck.

5 Sign-off of the top
=====================

TOP_SIGNOFF_BLOCK

6 Own checks on the routed levels
=================================

.. table:: Own checks on the frozen RTL's layouts

   =====================  ======  ==========================================
   Check                  Result  Figures
   =====================  ======  ==========================================
   Scan shift             pass    4 slice chains alone, 27 chains of the top
   Reset from X           pass    20 control outputs known for 300 cycles
   Flat timing, func      pass    setup +37.4 ps at SS, hold +4.9 ps at FF
   Flat timing, shift     pass    setup +669.4 ps at SS, hold +4.9 ps at FF
   Insertion delay        pass    537.8 ps at SS at most (limit 650)
   SLVT share             pass    3.7% of the block, 3.1% slice, 7.4% top
   Outline, placed        pass    slice 62.3%, channels 12.0 um, die 1.34
   =====================  ======  ==========================================

Each failing case of these checks, and of the routed-layout check, failed as
it should.
