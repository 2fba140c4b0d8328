==============================
012 Slice, first routed layout
==============================

1 Run
=====

The slice of run 010 was routed globally and in detail on M2 to M6, with
setup and hold repaired again on the global routes at the slow and fast
corners. Filler cells were placed after routing, and the final DEF was
extracted and merged with the cells' layouts into a GDS by KLayout. The kit
has no antenna rules, and the router's antenna check found nothing. The
whole flow from the synthesized netlist to the GDS took about 5 minutes on 8
threads. The first routed layout, with a hold margin of 10 ps, ended with
2.6 ps of hold slack on scan shift paths (QN to SI) in the miss unit, so the
margin was raised to 20 ps.

.. image:: img/012_slice_route.png
   :width: 400

A try with the tag pair 10 um apart instead of 6 moved the global route's
hot spot from the tags to the logic below them and used the reserve on 66
gcell edges instead of 59, so the tags stay 6 um apart.

2 Results
=========

Both layouts routed with no violation of the router's rules. The figures are
from the extracted final layout.

.. table:: Hold margin

   ===================================  ===============  ===============
   Figure                               Margin 10 ps     Margin 20 ps
   ===================================  ===============  ===============
   Setup slack, SS (ps)                 36.0             30.4
   Hold slack, FF (ps)                  2.6              13.8
   Hold buffers, tree and global route  10,992           17,926
   Cells, without fillers and taps      82,183           89,144
   Area with macros (um2)               26,042           26,677
   Utilization                          65%              67%
   Gcell edges in the 25% reserve       59               27
   Router violations                    0                0
   ===================================  ===============  ===============

The tree's latency at the slow corner, derates included, is 208 to 277 ps at
the flops and 222 to 226 ps at the macro clock pins, within the 300 ps that
the slice may take. The static drop of the flow's own analysis is 3.3 mV
(0.5%), against the slice's 1%.

3 Sign-off
==========

The layout with the 20 ps margin was run through the whole sign-off. Timing,
routing, layout and the equivalence of the final netlist passed.

::

   PASS  placement    4 of 4 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 528 s
   PASS  lvs          7 of 7 items passed, 582 s
   FAIL  electrical   11 of 13 items passed, 625 s
           fail slew/func/SS: 364 pins over; worst rebuffer1838/A 0.2965 ns (at most 0.2)
   PASS  slack        36 of 36 items passed, 639 s
   PASS  routing      6 of 6 items passed, 1581 s

The setup slack at SS was 34.0 ps and the hold slack at FF 12.7 ps, within
4 ps of the flow's own figures. Every pin over the slew limit lies on the
scan_en tree. Both modes hold scan_en constant, so the flow's repair never
sees the slew of that tree, while sign-off checks it all the same. The tree
is now repaired once after the clock tree with scan_en free and a slew margin
of 25%, and the case analysis is then set again (run 014).

The other failures do not depend on the layout. Three inputs are read by no
logic (structure), the testbench fails five tests on the RTL (bench, with
coverage and mutants, which need a passing bench), and the gate-level
simulation fails on the synthesized netlist as well as on the final one.
They are listed in ``signoff/pending``.

4 Not checked
=============

The slice's views were written from this layout, but the top has not yet
been timed with them.
