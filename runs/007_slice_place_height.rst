=====================================
007 Slice, outline for the later RTL
=====================================

1 Run
=====

The RTL of the slice shrank again (63,032 synthesized cells, 19,844
registers), and in run 006's outline the placement filled 58.0% of the core,
which the floorplan check refused (62% within 3 points). The core was derived
again from that placement at 62% (specification, section 6.1). Its width was
taken down from 210.816 to 199.80 um with 16 um pin channels, so that the
top's die stays near 4:3, and its height from 207.90 to 205.47 um. The pins
moved from M3 to M5, the layer that the top's floorplan aligns the slice
copies to.

.. image:: img/007_slice_place.png
   :width: 400

2 Results
=========

The placed slice meets timing with 75.8 ps to spare at 61.5% utilization. The
worst paths still run from the ingress's entry flags into its hash register
(23 cells), and the next ones from in_valid into the input queue.

::

   Startpoint: u_ingress.e_valid[5]$_SDFFE_PP0P_
   Endpoint: u_ingress.h_index[28]$_DFF_P_
                                 75.8   slack (MET)

.. table:: Before and after

   ==========================  ===================  ===================
   Figure                      Run 006 outline      Run 007 outline
   ==========================  ===================  ===================
   Core (um)                   210.816 x 207.90     199.80 x 205.47
   Utilization                 58.0%                61.5%
   WNS (ps)                    46.0                 75.8
   TNS (ps)                    0.0                  0.0
   Placed cells, without taps  73,529               71,202
   SLVT share of cells         6.5%                 7.5%
   ==========================  ===================  ===================

Both columns are from the same netlist. The floorplan check passes, with four
chains of 4,961 scan flops, and it refuses the turned-macro test case.

3 Not checked
=============

No clock tree was built and nothing was routed, and hold was not judged. The
outline holds for LANES = 1 only; LANES = 2 would need a core about 218 um
high.
