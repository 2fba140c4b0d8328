==================================
018 Top power grid, drop and rules
==================================

1 Cause
=======

The top's whole sign-off of run 017 failed two checks, both in its power
grid::

   FAIL  ir           0 of 2 items passed, 3040 s
         fail drop/VDD: 6.3076 % (at most 2), 44.2 mV at u_slice0
         fail drop/VSS: 7.8251 % (at most 2), 54.8 mV at u_slice4
   FAIL  drc          3 of 6 items passed, 4811 s
         fail rule/M6.W.2: 1362 of 'Max. vertical width of M6 : 640nm'
         fail rule/M7.W.2: 875 of 'Max. horizontal width of M7 : 640nm'
         fail rule/V6.S.1-2-3: 9021 of 'Min. spacing between V6 : 45nm'

M8 ran only in the spine, so over the six slices the mesh was M9 alone, and
only one M9 strap in five passed under a bump. The other straps were tied to
the fed ones nowhere over the slices but through the slices' own M6 straps.
The DEF's via definitions showed the rule faults. The M6-to-M9 stacks took
the kit's wide power cut on V6 (288 x 32 nm, 34 nm apart), and their M7
pads took the M9 strap's 1.6 um width. The M5-to-M8 stacks of the spine gave
M6 pads 1.6 um tall.

2 Fixes
=======

The grid was rebuilt in three steps, each judged with ``signoff run
signoff/lme_top.toml --only ir`` on a routed top. The specification's
section 6.7 gives the grid, the hand estimate and the figures.

1. M8 straps of 2.0 um over the slices, in the gaps between the slices' M6
   pairs with 1.36 um to spare, since long M8 edges need 1.0 um, and a grid
   of their own for each slice row, whose pairs lie at another phase. M9
   widened to 2.0 um. Stacks from single 32 nm cuts at a 114 nm pitch, with
   M7 at its minimum width.
2. M9 1.7 um wide every 2.7 um, so that every 16 um bump pad meets two or
   three straps of its rail and each M6 strap has a stack every 5.4 um, and
   stacks of 3 x 6 cuts on V6 and V7 with 0.6 um M7 pads. The pins that
   climb on M7 keep 0.3 um clear of those pads.
3. The spine's M5-to-M8 stacks at five rows of cuts (M6 pads 0.51 um tall),
   because the first deck windows on step 2 found V7 end cuts without their
   11 nm of M7 where M7 had been kept at its minimum width.

.. table:: Static drop in sign-off

   ===================================  ======  ======
   Grid                                 VDD     VSS
   ===================================  ======  ======
   Run 017                              6.31%   7.83%
   Step 1                               3.70%   3.80%
   Step 2                               2.52%   2.45%
   ===================================  ======  ======

The hand estimate of 1% did not hold for sign-off's load. The check reports
one voltage for each slice, and its current files show why: it draws a
slice's whole current at the centre of each of its 38 M6 pin straps, those
points joined as one pin, which is a line down the middle of the slice::

   M6,105.6240,374.8470,M6,107.5530,374.8470,2.026e-03
   M6,105.6240,385.6470,M6,107.5530,385.6470,1.700e-03

About 99 mA a rail then runs 2 um along each M6 strap to the nearest stack
and 20 um sideways over the mesh to the straps under the bumps. M8 over a
slice is at the most that the rules allow, one 2.0 um strap in each gap.
The project's own solver (``make check-grid-drop``, own checks document,
section 3.6) builds each rail's network from the routed DEF. With
sign-off's load it reads 2.29% and 2.19% (2.47% and 2.37% with sign-off's
layer values), close to the 2.52% and 2.45% of sign-off, and with each
slice's current spread along its M6 straps, as the cells draw it, it reads
1.05% on VDD and 1.08% on VSS. Without the M8 straps over the slices it
reads 1.97% and 2.75%, and fails. The drop therefore stays in
``signoff/pending`` as a 'tool:' item with the own figure beside it.

3 Run
=====

The top was rebuilt from its floorplan after each step, at eight threads, in
four to eight minutes. The slice, rebuilt once when the thread count joined
the stage keys, came out byte for byte the same as the slice of run 017.
After step 2, timing in sign-off (``--only slack,electrical,clocks,routing``)
passed every item, and the flow's own report gave +45.5 ps of setup at SS.
The deck's run on step 3 is in section 4.

4 Not checked here
==================

The whole sign-off of the changed top is that of run 020, which records the
figures. The own solver leaves out the slices' internal drop (0.42% in the
slice's own sign-off) and the slices' M5 straps, which tie their M6 straps
together, so the true drop lies between its spread and joined figures.
