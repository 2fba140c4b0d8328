=======================================
003 Slice, final outline and budgets
=======================================

1 Run
=====

The LANES = 1 netlist (64,592 cells after the RTL's later edits) was placed in
the outline of the specification's section 6.1, a 210.816 x 207.90 um core in
a 212.976 x 208.98 um die, with 18 um pin channels, the reset budget of
section 6.2, and setup repair after detailed placement. Scan flops, the 82
clock gates, the derates and the setup uncertainty are all in the timing.

.. image:: img/003_slice_place.png
   :width: 400

2 Results
=========

The placed slice meets the goal of -45 ps with 30 ps to spare, and the floorplan
check passes. Six endpoints still fail, all in one path of the ingress.

::

   Startpoint: u_ingress.e_replay[18]$_SDFFE_PP0P_
   Endpoint: u_ingress.h_index[14]$_DFF_P_
        19   21.0   61.3   41.7  348.5 ^ rebuffer11716/Y (BUFx4f_ASAP7_75t_SL)
        25   21.2   54.9   45.2  393.7 ^ rebuffer11708/Y (BUFx5_ASAP7_75t_SL)
                    50.3    0.0  850.4 ^ u_ingress.h_index[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                               -15.3   slack (VIOLATED)

The path picks the replaying entry (7 cells), steers the 24-entry record mux
with the pick (buffers of fan-out 19 and 25), and hashes the chosen key (8
cells) into the hash register, 21 cells in all. Keeping each entry's bucket
indices from its first hash would let a replay skip the hash, and this is
left to the RTL.

.. table:: Placed slice

   ==========================  ===========
   Figure                      Value
   ==========================  ===========
   WNS, TNS (ps)               -15.3, -28.6
   Cells, without taps         75,439
   Scan flops in 4 chains      21,159
   SLVT share of cells         9.1%
   Area with macros (um2)      26,030
   Utilization                 59.4%
   ==========================  ===========

3 Not checked
=============

No clock tree was built and nothing was routed. Hold was not judged, and the
scan_en tree was timed at 909 ps in the functional mode.
