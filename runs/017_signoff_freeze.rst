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
   Top synthesized cells                 44,339       44,703
   Top setup, SS, sign-off (ps)          --           +52.4
   Top hold, FF, sign-off (ps)           --           +2.6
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

The top's whole run, with the slice's views, its GDS six times and the slice's
own passing report, passed 27 checks and failed two::

   PASS  slack        45 of 45 items passed, 1239 s
   PASS  electrical   13 of 13 items passed, 1232 s
   PASS  parasitics   3 of 3 items passed, 1230 s
   PASS  crossings    7 of 7 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 3040 s
         fail drop/VDD: 6.3076 % (at most 2), 44.2 mV at u_slice0
         fail drop/VSS: 7.8251 % (at most 2), 54.8 mV at u_slice4
   FAIL  drc          3 of 6 items passed, 4811 s
         fail rule/M6.W.2: 1362 of 'Max. vertical width of M6 : 640nm'
         fail rule/M7.W.2: 875 of 'Max. horizontal width of M7 : 640nm'
         fail rule/V6.S.1-2-3: 9021 of 'Min. spacing between V6 : 45nm'
   SIGNOFF FAIL lme_top (not signed off): 27 passed; failed: ir, drc

Setup is +52.4 ps at SS and hold +2.6 ps at FF, in both modes. The block
draws 431 mW. 26 of 30 mutants were caught, 16 of 20 in control logic, and
the bench covers 98.9% of lines and 96.9% of branches. The workload goal of
3,000 lookups a kcycle a lane is met with one lane.

Both misses lie in the top's power grid, and both are in the pending list.
The drop is worst at the slices' centres (44.2 mV on VDD, 54.8 mV on VSS at
0.7 V), and the top's own cells see 2.4%. The slices draw about 70 mW each
through the stacked vias from the 1.6 um M9 straps at a 10.8 um pitch down to
their M6 pins, and sign-off takes M9 at 0.4 ohm a square, so the mesh needs
wider or more straps over the slices. The three DRC rules are not broken by
stock blocks. The V6 spacing is the known fault of the grid's via arrays, for
which the deck's own hint is a wider ``-cut_pitch``, and the M6 and M7 width
markers are taken to be the landing pads of the M5 to M8 via stacks, which
take the straps' 1.6 um width. Neither was fixed in this run, because a grid
change needs the top's whole sign-off again (80 minutes, most of it the
deck).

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
