==========================================
005 Top, floorplan and first placements
==========================================

1 Run
=====

The top was floorplanned as in section 6.4 of the specification, with a die of
668.304 x 503.82 um derived from the slice's size, and placed at 909 ps with
setup repair after detailed placement. Scan flops, clock gates, the derates
and the setup uncertainty are all in the timing. The slice was timed by an
abstract and a slow view written from the slice's placed database, since the
slice's flow writes no views yet, so every figure here is an estimate.

.. image:: img/005_top_place.png
   :width: 450

The picture shows the placement density. The request ports, hashes and
crossbars fill the west end of the spine, the configuration block stands near
the centre and the memory port at the east end.

.. image:: img/005_top_spine.png
   :width: 600

2 Banned cells in repair
========================

The first placements held HB1xp67 and INVx1 cells, which the kit update bans.
The flow's repair after detailed placement starts a session of its own and
does not apply the dont-use list, so the list is now set by a hook before the
floorplan and before that repair. The placed DEF then holds none of them. One
HB1xp67 had cost 168 ps on rst_n.

3 Reset to the memory port
==========================

rst_n enters at the south centre and climbs 209 um on M7 over the south-centre
slice, where no rows allow a repeater, before it reaches its synchronizer. The
ready and valid outputs were bounded by one core period with their output
budget, which left 454 ps to the AXI pins at the east edge.

::

   Startpoint: rst_n (input port)
   Endpoint: axi_rready (output port clocked by clk)
        1   38.2   65.1   28.2   28.2 v rst_n (in)
        1    7.5   39.4  176.5  204.8 v input1176/Y (BUFx3_ASAP7_75t_SL)
                   24.9    5.8  579.4 v axi_rready (out)
                                -125.4   slack (VIOLATED)

The AXI handshake outputs now take the two-period bound of the other reset
paths, because the DRAM fabric is reset together with rst_n and ignores them
until then. The request and response outputs keep the one-period bound and
meet it by 4 ps.

4 Results
=========

The runs are listed below. The RTL changed between runs, so the flop count is
given too.

.. table:: Placed top at SS

   ===  ========================================  ========  ========  ======  ======
   Run  Change                                    WNS (ps)  TNS (ps)  Cells   Flops
   ===  ========================================  ========  ========  ======  ======
   a    first placement, reset bound one period   -159.8    -2,866.0  52,224  14,195
        at every reset endpoint
   b    banned cells kept out of repair           -171.3    -2,780.1  54,524  14,993
   c    slice view after the slice's repair,      -125.4    -880.2    56,152  15,769
        two-period bound away from the outputs
   d    AXI outputs under the two-period bound    -1.6      -1.6      56,406  15,769
   e    RTL of a later edit, 44,499 cells         -27.5     -133.3    56,946  15,769
        synthesized
   f    chains snake through 5 um columns         -36.3     -415.5    56,707  15,769
   ===  ========================================  ========  ========  ======  ======

Cells are placed cells without taps. Runs e and f meet the goal of -45 ps. In
run e the chains followed x alone within each half of the spine, so a link
could cross the half's whole height. Snaking through columns 5 um wide cut the
half-perimeter length of the nets on the scan inputs from 231,416 um to
107,554 um. Run f ends 9 ps worse than run e, and all of its failing paths are
reset paths.

The worst paths start at the core reset synchronizer, whose one output feeds
the six slices' rst_n, the core flops and the ready and valid gates at both
ends of the spine.

::

   Startpoint: u_core_reset.stages[2]$_DFF_PN0_
   Endpoint: axi_wvalid (output port clocked by clk)
        2    2.6   21.8   39.3  102.6 v _045383_/Y (OA222x2_ASAP7_75t_SL)
        2   12.7   21.5   39.0  362.9 v rebuffer17680/Y (BUFx6f_ASAP7_75t_SL)
                   50.1   14.0  454.5 ^ axi_wvalid (out)
                                 -27.5   slack (VIOLATED)

This is run e. Seven buffers carry the reset about 300 um to the east edge. A
copy of the synchronizer beside the memory port would remove this path, and is
left to the RTL. The request ports' outputs miss their one-period bound from
rst_n by up to 26 ps in run f, through the reset mux that synthesis builds as
an OA222 with a consensus term, which case analysis on test_mode cannot cut.
The other figures of run f are listed below.

.. table:: Run f

   ==========================  ===========
   Figure                      Value
   ==========================  ===========
   Scan flops in 3 chains      15,763
   Clock gates                 100
   SLVT share of cells         3.4%
   Spine utilization           18.2%
   Channel, spine              11.664 um, 80.46 um
   ==========================  ===========

The floorplan check passes on runs e and f, and fails as it must when a south
slice is turned R0. The early sign-off gave SIGNOFF PARTIAL on runs d, e and f.

5 Not checked
=============

No clock tree was built and nothing was routed, so hold, the insertion delay
and the port skew were not judged. The slice's view was written before its
clock tree, so the slice's internal latency is not in it. The shift mode was
timed only by the early sign-off, and the grid's static drop was not
analysed, as the bump positions are not given yet.
