==========================================
011 Own checks on the placed levels
==========================================

1 Run
=====

The six checks of the Ouessant-LME own checks document were run on the
placed levels, with parasitics estimated from placement and ideal clocks. The
slice was the latest placement with 12 um pin channels (run 009's
floorplan, WNS +56.3 ps in its own report). The top was run 005's placement, which
was made with an older slice abstract of 212.976 x 208.98 um, so the top's
netlist and the slice's netlist come from different slice outlines. Their
ports are the same, and the checks read each level's own DEF.

``make -k checks`` took 2 min 18 s on two threads and ``make checks-fail``
59 s. Every bad input failed as expected.

2 Results
=========

The verdicts are listed below.

.. table:: Verdicts on the placed levels

   ===============  =======  ==============================================
   Check            Verdict  Figures
   ===============  =======  ==============================================
   scan, slice      pass     4 chains of 4,799 and 4,800 flops
   scan, top        pass     27 chains, 24 to 26 of 7,121, 7,122 and 1,520
   reset            fail     axi_wlast unknown for 300 of 300 cycles
   flat, func SS    fail     setup -36.5 ps, TNS -386.5 ps, hold +23.8 ps
   flat, func FF    pass     setup +125.4 ps, hold +6.7 ps
   flat, shift SS   pass     setup +1,192.8 ps, hold +25.0 ps
   flat, shift FF   pass     setup +1,435.5 ps, hold +6.7 ps
   insertion        fail     no clock tree at any level, at every corner
   Vt share         pass     SLVT 8.7% slice, 3.4% top, 8.1% block
   outline, slice   pass     62.2%, widest plain channel 12.000 um
   outline, top     pass     channels of 11.664 um, aspect 1.326
   ===============  =======  ==============================================

No endpoint was unconstrained in any mode. The flat setup misses are the
top's own paths from the core reset synchronizer to the AXI handshake outputs
and from rst_n to req_ready and rsp_valid, as in run 005. The worst hold at
FF is 6.7 ps, from u_insert.held_victim into a context macro inside each
slice.

::

   Startpoint: u_core_reset.stages[2]$_DFF_PN0_
   Endpoint: axi_wvalid (output port clocked by clk)
                         -455.0  427.0   output external delay
                        -463.5   data arrival time
                         -36.5   slack (VIOLATED)

axi_wlast comes from wlast_q in lme_axi_master, which has no reset. It is
unknown whenever axi_wvalid is low, which AXI4 allows, but the check counts
every one-bit output as a control output. Either the register gets a reset or
the output is listed as payload with its reason.

The insertion check found every sink of every level fed from a clock port,
so it did not judge the latencies. A slice database taken after the clock
tree step of a run in progress was also checked flat. Its six slices then
showed a tree, and the top still had none. The latencies, about 11 to 17 ns,
came from the top's clock net, which is not buffered yet.

3 Outline before and after
==========================

The same outline check was run on the slice placed with 16 um channels (run
008) and on the slice of this run.

.. table:: Slice outline

   ==========================  =========  =========
   Figure                      Run 008    This run
   ==========================  =========  =========
   Utilization                 60.5%      62.2%
   Widest pin channel (um)     16.000     12.000
   Verdict                     fail       pass
   ==========================  =========  =========

4 Not checked
=============

Nothing was routed, so the flat timing rests on estimated parasitics and
ideal clocks, and the insertion delay was not measured. The net of the
scan_in[26] port is named otherwise in the written netlist than in the SPEF,
so it stayed unannotated. An earlier scan shift of run 008's slice with this
top also passed with the kit's flop models as they are, because no clock
buffers exist yet. The 50 ps on the flop outputs is kept for the tree.
