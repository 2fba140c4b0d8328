=============================
004 Top, first synthesis
=============================

1 Run
=====

The first lme_top RTL that elaborated was synthesized at the SS corner for
909 ps with the project's synthesis script, the slice kept as a black box and
timed by a view of its ports. The cell ceiling of the top's limits (60,000)
was set at twice the planned 30,000, and the sign-off machine holds about
110,000 cells in one level, so this count decides whether the top needs
another partition.

2 Results
=========

The first count is about a third above the plan and well inside both bounds.
The register count is high because the crossbars, the memory port and the
port skid buffers hold their words in flops.

The synthesis log's summary gave 40,920 cells, 14,195 of them registers, an
area of 198,105.5 um2 and the clock of 909 ps missed by 176 ps at clk, by an
estimate of the layout (``tools/logs/top_synth.txt``).

The figures of this run and of the RTL's later edits are listed below.

.. table:: First synthesis of the top

   ===================================  ==========
   Figure                               Value
   ===================================  ==========
   Cells                                40,920
   Registers                            14,195
   Largest share (lme_axi_master)       33% of the gates
   Cells after the RTL's later edits    44,823
   Registers after those edits          15,769
   Planned cells                        30,000
   Ceiling of the limits                60,000
   ===================================  ==========

The miss of 176 ps ran from axi_bvalid to the write counter of
lme_axi_master, a counter updated straight from AXI inputs that have only 455
ps. That path is gone from the later RTL, whose estimate misses by 45 ps on the
memory port's order counter.

3 Not checked
=============

The area includes six copies of the slice view. The view was a stand-in
written for the top's development, so timing at this stage says nothing of
the slice boundary.
