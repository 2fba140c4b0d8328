================================================
013 Top, clock tree and routing on the new slice
================================================

1 Run
=====

The top was placed again on the slice's narrowed outline of 205.2 x 198.45 um
(run 009) and carried through the clock tree, global and detailed routing,
fill and the GDS merge. Layout steps used four threads and timed the SS and
FF corners together. The slice's views were written one corner a session,
from an SDC without set_driving_cell, first from the slice's placed database
(run a), then from its clock tree database (runs b to d) and last from its
routed database with its extracted wires (runs e to i). The six copies of the
routed slice's GDS are merged into the top's. Every figure at a slice pin
rests on the slice's views, whose SRAMs have typical views only, so these
figures are estimates.

The runs are listed below. Timing is at SS at 909 ps. Hold is at FF, and the
overflow counts the gcell edges that global routing used beyond its 75% of
the tracks. None of them went beyond the full track count.

.. table:: Top runs

   ===  ======================================  ============  ========  ========  =====  ========
   Run  Change                                  Stage         WNS (ps)  TNS (ps)  Hold   Overflow
   ===  ======================================  ============  ========  ========  =====  ========
   a    placed slice abstract, new outline      placement     +15.0     0.0       --     --
   b    slice tree views, clock tree            global route  +24.9     0.0       10.0   298
   c    centre pins clear of M9 straps, strap   global route  --        --        --     185
        positions taken wrongly
   d    die centre line between two M9 straps   global route  +12.5     0.0       10.0   78
   e    routed slice views, density 0.35        global route  +31.8     0.0       10.7   182
   f    density 0.45, cells padded 2 and 1      global route  +1.6      0.0       10.0   41
        sites
   g    padded 4 sites in global placement      global route  +26.4     0.0       10.0   47
   h    RTL with the memory port's reset copy   routed        -7.7      -24.2     10.6   10
   i    fillers only, run again from the        final         +58.6     0.0       4.2    25
        floorplan
   j    scan port nets named as their ports,    final         +63.3     0.0       4.2    25
        RTL as committed with the reset copy
   k    the slice's own views and GDS of its    final         +68.4     0.0       3.9    34
        latest routing
   ===  ======================================  ============  ========  ========  =====  ========

Run a used 43,837 synthesized and 55,679 placed cells. Its worst path met by
15 ps, and the floorplan check passed. Runs b to g placed a netlist of the
same RTL synthesized with the later views, and runs h and i the RTL with the
reset copy (43,861 cells). Run h's figures are those of its global route,
whose only misses were the reset paths into the outer slices. Run i is run h
with the fill cells corrected, and each change of the settings places the
top again, so the two differ by the placement alone. Run j is the same flow
on the committed RTL (44,482 cells), with the scan ports' nets renamed as
described in section 5. Run k takes the views and the GDS that the slice's
own flow wrote from its latest routing, whose pins moved, so that the top's
sign-off and the slice's read the same slice. Its netlist has 44,375 cells.

2 Climbing pins
===============

In run b the global route overflowed on M7 along both 201 um climbs over the
centre slices. Over a slice every M9 strap reaches the slice's M6 straps
through a via stack, which closes M7 under the strap, and the pins at 0.128 um
steps stood under two of them.

::

   M7     5496820   157686   2.87%   0 / 1 / 283
   violation type: Vertical congestion
           srcs: net:scan_out[2] net:scan_out[3]
           comment: capacity:1 usage:2 congestion:1
           bbox = (322.6200, 4.5600) - (323.1900, 5.1300) on Layer -

The pins now keep 0.6 um clear of the straps. Run c took the strap stripe's
centre for its edge and still overflowed by 170 edges on M7. In run d the M9
straps are placed so that the die's centre line lies midway between two of
them, which keeps clk at the centre, and M7 has no overflow from then on. The
north pins spread to 15 um from the centre, and the floorplan check's bound
was raised from 12 to 16 um.

3 Spine congestion
==================

The overflow left in run d lay in gcells just below the north row, where the
link wires come off the slice pins and turn along the spine, and a register
block had packed against them (the hclk registers of u_regs in run d). A
lower placement density of 0.35 made it worse. Padding every cell by two sites
in global placement and one in detailed placement took run f to 41 edges. Four
sites (run g) gave 47 edges in another place under the north row, so the
overflow follows the placement from run to run and stays at one track an edge.

4 Reset to the memory port
==========================

After the tree of run b, the only setup misses were from the core reset
synchronizer at the spine's centre to the AXI handshake outputs at the east
edge.

::

   Startpoint: u_core_reset.stages[2]$_DFF_PN0_
   Endpoint: axi_rready (output port clocked by clk)
                         558.7  558.7   clock network delay (propagated)
                                988.6   data arrival time
                        -455.0  957.8   output external delay
                                -30.8   slack (VIOLATED)

The RTL now gives lme_reset_sync a copy of its last stage that samples the
second stage, so it equals stages[2] in every cycle, and lme_axi_master takes
its reset from it. The copy is placed beside the AXI gates, and these paths
have met since run h. In run h the same synchronizer missed by 7.7 ps into
the rst_n pins of the outer slices (setup of -219.3 ps at the slice's pin, 300
um of spine), which run i meets. These paths stay close and would gain from
a copy for each slice column.

5 Results
=========

The figures of run k are listed below. Slack is that of the final report on
extracted wires. The insertion delays and the flat timing are from the own
checks on both routed levels, linked flat with each level's extracted wires.

.. table:: Run k, routed top

   =======================================  ==========================
   Figure                                   Value
   =======================================  ==========================
   Setup at SS, final report                +68.4 ps, TNS 0
   Shortest period at SS                    840.6 ps
   Hold, final report                       +3.9 ps
   Flat setup, func SS and FF               +40.5 ps, +213.8 ps
   Flat hold, func SS and FF                +13.5 ps, +6.9 ps
   Flat setup, shift SS and FF              +1,298.5 ps, +1,582.5 ps
   Largest insertion, SS                    511.7 ps top, 534.1 ps slice
   Largest insertion, FF                    315.8 ps top, 330.4 ps slice
   Slice clock pins, SS                     285.7 to 288.1 ps
   Router violations                        0
   Wire length                              1,223,589 um
   Vias                                     749,577
   Cells after global route                 67,618
   Slew, capacitance and fanout misses      0
   Area, cells, taps and macros             254,595 um2
   =======================================  ==========================

Runs i and j gave +58.6 and +63.3 ps of setup and +4.2 ps of hold in the
final report, and run i had the same outcome in the own checks.

A first sign-off run stopped where its netlist reader met a cell and a wire
of one name, because the clock hook gave each new buffer's output net the
buffer's own name. The nets now end in _net, and run i was repeated from the
clock tree with the same figures. The second run found the three scan inputs
of the top's own chains undriven, because the scan hook had joined each port
to a net of another name, which the netlist writer bridges with an assign
that sign-off's netlist does not hold. In run j the ports keep nets of their
own names and the cells move to new inner nets, and the final netlist holds
no assign.

The insertion check passed at SS, TT and FF. The flat check failed in
functional mode on eight unconstrained endpoints, the unread input ports
ahb_haddr[1:0], ahb_hsize, ahb_htrans[0], axi_bresp[0] and axi_rresp[0],
which appear once the port delays take a reference pin after the tree. The
floorplan check passed on the final DEF once fill cells were left out of the
utilization, and failed, as it must, with a south slice turned R0.

.. image:: img/013_top_routed.png
   :width: 450

6 Not checked
=============

Antenna repair ran but finds nothing, since the kit has no antenna rules. The
top was not proved equal to its RTL. Runs e to j used views that this work wrote from a copy of
the slice's routed database, and run k the slice flow's own. A new slice
layout needs new views and a new top.
