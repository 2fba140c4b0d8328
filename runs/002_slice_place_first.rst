=================================
002 Slice, first floorplan placed
=================================

1 Run
=====

The LANES = 1 netlist of run 001 was floorplanned in a 204.984 x 198.72 um
core, with the macro row, pins, grid and scan chains as the specification's
section 6.3 gives them, and placed with the placement's usual design repair
(slew, load, fan-out) but no setup repair. All rst_n budgets were the links'
545 ps.

2 Results
=========

The placed slice missed timing by 123.5 ps and filled 67% of the core. The
worst paths fell into two families, as these report lines show.

::

   Startpoint: u_cache.head[1]$_SDFF_PP0_
   Endpoint: u_cache.g_bank[0].g_slot[3].u_slot.u_macro
                   36.0   11.6  955.5 v u_cache.g_bank[0].g_slot[3].u_slot.u_macro/wd_in[13] (fakeram_256x128)
                              -123.5   slack (VIOLATED)

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_insert.victim_pba[37]$_SDFFE_PP0P_
                        545.0  545.0 ^ input external delay
                              -95.3   slack (VIOLATED)

The write-data path to the macros passed 22 cells, many of them buffers from
the global placement's early sizing, and had not been repaired for setup.
The reset path used 337 ps for a tree to about 23,000 registers.

3 Diagnosis and fix
===================

Setup repair is now run once after detailed placement, so that the placed
slack is judged as repaired. The reset input has its own budget of 364 ps,
since its register at the top stands by the clock root, and the slice keeps
518 ps for its tree (specification, section 6.2). The core grows to 62% of the
placed area, and its width to 212.976 um, which keeps the top's die at 4:3
(specification, section 6.1).

.. table:: Before and after

   ===================  ==========  ==========
   Figure               Run 002     Run 003
   ===================  ==========  ==========
   WNS (ps)             -123.5      -15.3
   TNS (ps)             -23,820.7   -28.6
   Failing endpoints    over 990    6
   Utilization          67%         59.4%
   ===================  ==========  ==========

4 Not checked
=============

No clock tree was built and nothing was routed, so the slack is that of
ideal clocks and estimated wires.
