==========================================
006 Slice, scan enable held in func mode
==========================================

1 Run
=====

Run 003's repair ended with its worst endpoint on the scan enable of a clock
gate in the ingress (u_ingress.g_entry[4].u_entry_gate.u_icg/SE), because the
functional mode timed scan_en at 909 ps into about 21,000 scan flops and 82
clock gates. The functional constraints now hold scan_en at 0, and the
shift mode keeps timing the scan enable tree at 10 ns. The RTL had changed
as well since run 003 (63,884 synthesized cells), and the slice was rebuilt
from synthesis with the outline, budgets and flow of run 003.

.. image:: img/006_slice_place.png
   :width: 400

2 Results
=========

The placed slice meets timing with 65.4 ps to spare. The worst paths are of
the same family as in run 003, from the ingress's replay flags into its hash
register.

::

   Startpoint: u_ingress.e_replay[30]$_SDFFE_PP0P_
   Endpoint: u_ingress.h_index[24]$_DFF_P_
                                 65.4   slack (MET)

.. table:: Before and after

   ==========================  ===========  ===========
   Figure                      Run 003      Run 006
   ==========================  ===========  ===========
   Synthesized cells           64,592       63,884
   WNS (ps)                    -15.3        65.4
   TNS (ps)                    -28.6        0.0
   Placed cells, without taps  75,439       74,595
   SLVT share of cells         9.1%         7.0%
   Area with macros (um2)      26,030       25,908
   Utilization                 59.4%        59.1%
   ==========================  ===========  ===========

The floorplan check passes, with four chains of 5,290 scan flops and every
scan enable on scan_en, and it refuses the test case in which one data macro
is turned R0. The placed netlist, scan and repair included, was proved equal
to the RTL with scan_en held at 0. The early sign-off run on the placed DEF
ended in SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained
and sdc passed in both modes.

3 Not checked
=============

The RTL and the constraints changed together, so the share of the gain that
each brought was not measured. No clock tree was built and nothing was
routed, and hold was not judged.
