=====================================
014 Slice, scan enable tree repaired
=====================================

1 Run
=====

Run 012's sign-off found 364 pins of the scan_en tree over the 200 ps slew
limit. The clock tree step now releases scan_en, repairs the design with a
slew margin of 25%, holds scan_en at 0 again and marks the tree's 1,295
buffers and inverters as not to be touched. A first layout without that mark
still had 10 pins over the limit (234 ps), because the later timing repair,
which times nothing on a constant net, had shrunk the tree's cells again. The
final report now also lists slew and load violations with scan_en free, and
the final stage fails when any is left. On run 012's layout that list held
the same tree (306 ps at worst), and on this one it is empty.

The RTL had changed again (59,734 synthesized cells), and the slice was
rebuilt from synthesis with the flow of run 012.

.. image:: img/014_slice_route.png
   :width: 400

2 Results
=========

The slice routed with no violation of the router's rules, and the whole
sign-off was run on it.

::

   PASS  placement    4 of 4 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 952 s
   PASS  rtl          6 of 6 items passed, 1220 s
   PASS  equiv        6 of 6 items passed, 1402 s
   PASS  electrical   13 of 13 items passed, 1561 s
   PASS  slack        36 of 36 items passed, 1572 s
   PASS  routing      6 of 6 items passed, 2508 s
   PASS  ir           2 of 2 items passed, 2908 s
   PASS  clocks       10 of 10 items passed, 3151 s
   PASS  drc          3 of 3 items passed, 3174 s

The worst setup path at SS runs from cfg_addr[2] into u_cfg.t1_base[33], and
the worst hold path at FF from the lane's held request into the miss unit's
bucket buffer. The figures of both runs are listed below.

.. table:: Before and after

   ==================================  ==============  ==============
   Figure                              Run 012         Run 014
   ==================================  ==============  ==============
   Synthesized cells                   60,163          59,734
   Setup slack, SS, sign-off (ps)      34.0            28.1
   Hold slack, FF, sign-off (ps)       12.7            13.1
   Setup slack, SS, flow (ps)          30.4            37.2
   Hold slack, FF, flow (ps)           13.8            9.3
   Pins over the slew limit            364             0
   Cells, without fillers and taps     89,144          87,902
   Area with macros (um2)              26,677          26,590
   Utilization                         67%             66%
   Latency at SS, derated (ps)         208 to 277      199 to 275
   Gcell edges in the 25% reserve      27              74
   Router violations                   0               0
   ==================================  ==============  ==============

With the RTL of this run the testbench, coverage and the gate-level
simulation of the final netlist passed as well, so their rows left
``signoff/pending``. The three unread inputs of run 012 remain (structure).

3 Not checked
=============

The sign-off run was stopped after 53 minutes, while the mutant runs were
still going, so mutants and the record check were not judged and
``runs/signoff.csv`` was not written. Flat timing with the top and the top's
use of the slice's views were not run.
