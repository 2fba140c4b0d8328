======================================================
023 Bump array on the slices' supply lines (partial)
======================================================

1 What changed
==============

The bump array was re-planned from the load (specification, section 6.7):
16 um pads on a triangular lattice whose columns stand 30.981 um apart, a
seventh of the slice pitch, one column on each slice's supply line, with the
rails alternating 35.4 um apart along each column. No two pads are closer
than 35.4 um. It gives 283 pads and 427 feed points on VDD, 401 on VSS.
``flow/top/bumps.tcl`` prints them into both top configurations. The grid
and the layouts are unchanged: the four DEFs built at commit ``3f58605``
are byte for byte those of run 022 (SHA-256 ``553fdb04...``, ``4720b871...``,
``3d412869...``, ``fb8d2b30...``).

2 Candidates, own solver
========================

Each candidate was judged with ``flow/checks/grid_drop.py`` on the routed top
of run 022, slices at 69.6 mW and the top's cells at 13.9 mW, about 15 s a
candidate. Worst drop of each rail, % of 0.7 V:

.. table:: Bump arrays, own solver

   ==============================================  ===========  ===========
   Array                                           joined load  spread load
   ==============================================  ===========  ===========
   Run 022: 50 um grid per rail                    2.29 / 2.19  1.05 / 1.08
   Square, 36.144 x 36 um, column on each line     1.64 / 1.78  0.58 / 0.78
   Triangular, 30.98 x 35.4 um, first row 12 um    1.62 / 1.67  0.43 / 0.71
   Every M9 strap fed every 10 um (a bound)        0.96 / 0.96  --
   ==============================================  ===========  ===========

The last row shows what no bump array can remove: 4.5 to 6.7 mV of the
joined load's drop lies in the slice's M6 pin straps between the supply line
and the nearest stack of the rail, and in the stacks. With sign-off's sheet
values for M8 and M9 (0.401 ohm a square) the solver reads 2.47% / 2.37% for
run 022's array, against sign-off's 2.52% / 2.45%, and 1.71% / 1.77% for the
chosen one.

3 Sign-off
==========

Not yet confirmed. Two runs of ``signoff run signoff/lme_top.toml --only
ir`` (and the same for lme_top_eco) passed at 0.45% / 0.39% and 0.48% /
0.40%, but their power tables hold each slice at 0 W: without the power
check in the same run the command does not read the slice's power. Those
figures are therefore not used. Runs with ``--only power,ir`` were started
and did not end before this record was written. The pending rows
``lme_top:ir`` and ``lme_top_eco:ir`` stay.

4 Slice power
=============

From ``power/instances.tsv`` of the slices' power runs at this commit:

.. table:: Slice power, mW

   =========================================  =========  =========
   Part                                       Slice      Slice ECO
   =========================================  =========  =========
   Logic, clock tree and registers            12.98      13.11
   13 SRAMs at the kit's Liberty              41.66      41.80
   SRAMs' power.macro_mw (8 x 1.5 + 5 x 0.6)  15.00      15.00
   Sign-off's power_mw                        69.65      69.91
   At the specification's SRAM figures        27.98      28.11
   =========================================  =========  =========

With the SRAMs at the specification's figures the block draws about
6 x 28.1 + 13.9 = 182 mW, against the 433.4 mW that sign-off gives.

5 Worst paths of the slice
==========================

From ``signoff run signoff/lme_slice.toml --only slack`` on the layout of
run 022 (``python3 flow/worst_paths.py``); the reports list output pins
only, so a stage's delay holds its input wire and its cell together::

   lme_slice setup, func, SS: cfg_addr[0] -> u_cfg.t2_base[35], slack +24.8 ps
     input external delay 545.0 ps after the reference pin's 258.8 ps latency
     capture clock latency 213.0 ps
     data path: 8 stages, 232.4 ps, of which 4 hold buffers 152.8 ps
   lme_slice hold, func, FF: mrsp_data[10] -> u_miss.response_data[10], slack +10.7 ps
     input external delay 0.0 ps after the reference pin's 127.2 ps latency
     capture clock latency 141.2 ps
     data path: 3 stages, 40.8 ps, of which 1 hold buffer 12.0 ps

The ECO slice gives the same paths at +22.3 ps and +13.1 ps. The setup path
carries four hold buffers because every slice input has a minimum delay of
0 ps after the mean clock arrival (``hold_share``), and the capture flop is
clocked later than that mean at FF, so hold repair pads the short path from
the port; at SS the padding costs 153 ps of the 257 ps that the 545 ps
input budget leaves. The configuration inputs are driven at the top by
registers through the spine, whose real minimum delay is well above 0 ps, so
a minimum input budget taken from flat timing is the better fix; a held-bus
multicycle would need a proof that the top never changes cfg_addr in the
cycle of a write, which the AHB-Lite register block does not promise. The
constraint is not changed in this run.
