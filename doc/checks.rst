==========================================
Ouessant-LME own checks
==========================================

1 Design
========

The sign-off command does not trace scan chains, simulate the netlist from an
unknown state, time the two levels flat or measure the outline, the Vt mix and
the clock insertion, and it does not run in CI on the routed levels. Its
drop check draws a hardened slice's current at the centres of the slice's
pin straps. Eight checks of the project cover these, and a ninth looks for
the cells that the kit update bans. They read the
layout of each level as DEF and write their netlists and parasitics from it,
so the same checks serve the placed and the routed design. Every check prints
one verdict line (``SCAN PASS``, ``FLAT FAIL func slow`` and so on) and fails
when that line is missing, so a check that cannot run does not pass.

The scripts stand in ``flow/checks/``, the testbenches in ``tests/scan/`` and
``tests/reset/``, and the targets in ``flow/checks/checks.mk``. Each session
runs on two threads. The simulator and layout tool that run them are named in
``tools/``.

2 Checks
========

The checks and their limits are listed below.

.. table:: Checks

   ===================  ===========================================  ======================
   Target               Check                                        Limit
   ===================  ===========================================  ======================
   check-scan           a known pattern through every chain of the   output after exactly
                        slice (4) and of the top with its slices     the chain's length
                        (27), scan_en and test_mode at 1
   check-reset          300 core cycles of the top and slices from   no control output
                        X after both resets                          unknown
   check-flat           setup and hold of the top linked with six    slack of 0, no
                        slices, func and shift, SS and FF, and each  unconstrained endpoint,
                        slice input group's earliest arrival after   no input before the
                        the slice's mean clock                       slice's minimum budget
   check-insertion      clock arrival at every flop and macro clock  650 ps, and a clock
                        pin, slices included, SS, TT and FF          tree at every level
   check-vt             SLVT share of instances per level and for    35%
                        six slices with the top
   check-outline        slice utilization, plain channels between    62% within 3 points,
                        macros and between slices, die aspect        12 um, 1.292 to 1.417
   check-routed-slice,  a routed level's database at SS and FF:      none of these, and
   check-routed-top     unconstrained endpoints, constraints that    slack of 0 unless
                        match nothing, illegal macros, unconnected   signoff/pending lists
                        supply pins, unrouted nets, the router's     LEVEL:slack
                        violation count and the slack of the
                        corner's check
   check-grid-drop,     static drop of the top's mesh on each rail,  2% of 0.7 V (the top's
   check-grid-drop-eco  each slice's current spread along its M6     share)
                        pin straps
   check-banned-eco     cells that the kit update bans, in the       none
                        slice's and the top's netlists and in the
                        top linked flat with its six slices
   ===================  ===========================================  ======================

``make -k checks`` runs the first six on the placed levels, and ``make
checks-routed`` on the routed ones, with the outline check on the placed DEFs,
on which the outline is sized. ``make checks-fail``, ``make
checks-routed-fails`` and ``make check-routed-fails`` run each check on its
bad input (section 4). Without ``-k`` make stops at the first check that
fails.

``make checks-routed-eco`` runs the same checks on both levels after the kit
update's ECO, with the variant Liberty, the slice's ECO views and the ECO's
own extraction, and the banned-cell check besides. The outline check reads
the placed DEFs there too, since the ECO keeps the outline.

3 Rules
=======

3.1 Scan shift
--------------

The chain lengths come from the slice's chain report and from the top's
stitching log, and the number of scan flops in each netlist must equal their
sum. Each chain is fed a pseudo-random sequence for its length plus 256
cycles at 10 ns. ASAP7's SDFH has only QN, so the output must equal the input
of L edges before, inverted when L is odd. A failing chain is searched 64
edges either way, and the report gives the length at which the pattern did
return. The flops' outputs are given 50 ps in the cell models, so that data
cannot overtake a clock that passes through gates of no delay.

3.2 Reset from X
----------------

Every flop, latch and macro output starts unknown. clk runs at 909 ps and hclk
at 2.5 ns, both resets are held for 20 core cycles and released, and the
inputs stay idle with every ready high. From the release on, the check samples
at every core edge the outputs that follow.

* req_ready and rsp_valid, one bit a port
* axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready
* ahb_hreadyout and ahb_hresp

scan_out is left out, because the chains end on data flops that no reset
clears.

3.3 Flat timing
---------------

One session for each mode and corner reads the liberty of that corner, both
netlists, the top's SDC of the mode and each level's parasitics, the slice's
with ``read_spef -path`` for each of u_slice0 to u_slice5. The SRAMs have
typical views only, which the SDC derates. Until the levels are routed the
parasitics are estimated from the placement, and the clocks are ideal. Once
both levels have a clock tree, ``CHECK_CLOCK_TREE=1`` propagates the clocks
and lets the SDC take its port budgets from the mean arrival. For the routed
levels, ``CHECK_SLICE_DEF``, ``CHECK_TOP_DEF``, ``CHECK_SLICE_SPEF`` and
``CHECK_TOP_SPEF`` name the final files. The parasitics are read before the
SDC, because the SDC takes the register nearest the mean clock arrival as the
reference of its port budgets when it is read, as sign-off does. An input
port that nothing reads starts no path, so it is listed as an unread input
and fails nothing; any other unconstrained endpoint fails the check.

Each session also checks the slices' minimum input budgets (specification,
section 6.2). The budgets are read from the slice's SDC of the mode by their
variable names (``ring_hold_share``, ``cfg_hold_share``,
``stat_hold_share``, ``drain_hold_share`` and ``hold_share`` for the memory
inputs), by running it in an interpreter that records only its port delays,
and a missing or mismatched variable stops the session. The mean clock
arrival of each slice is taken over its rising-edge registers, macros, clock
gates and dividers left out, midway between early and late. The arrival at
a slice input is read at the output of the top's cell that drives it, since
the timer keeps none at a hierarchical pin, which errs early by the top's
wire to the pin. Any input of any slice that arrives before its budget fails
the check.

``make report-input-hold`` times the slices' input groups flat at FF and
gives the worst hold path of each group with the delay of its hold buffers.
The layout tool numbers path ends in one series a session and cannot resolve
the points of ends 1,024 to 2,047, so the report first searches 2,100 spare
paths to use up that range. A path whose points still cannot be read is
searched again to its endpoint, up to three times, and then stops the report.

3.4 Insertion delay
-------------------

With the clocks propagated, the late arrival at every register and macro
clock pin is taken from the block's clock pin, derates included. A level
fails when any of its sinks, or the clock gate in front of it, takes its clock
from a net that no cell drives, since then no tree exists and any latency
would be an ideal one.

3.5 Vt share and outline
------------------------

Taps, fillers and decaps are not counted in the Vt share. Utilization counts
the macros, taps and placed cells over the core. Section 6.1 of the
Ouessant-LME specification gives no tolerance on the 62%. A tolerance of 3
points is allowed, because the placed area of an unchanged floorplan moved by
1.6% between runs on later RTL. A gap between two macros or slices that face
each other is a plain channel unless half of its area is left to placement
rows that no blockage covers, and a plain channel may be at most 12 um wide.
The die counts as near 4:3 while its ratio is nearer 4:3 than the
neighbouring formats 5:4 and 3:2, which gives 1.292 to 1.417.

3.6 Grid drop
-------------

``flow/checks/grid_drop.py`` builds a resistor network of each rail from the
routed top's DEF: the M2 rails, the M5 straps, the M8 and M9 straps, every via
with its cut count, and the slices' M6 pin straps from the slice's LEF. Sheet
resistance comes from the kit's extraction rules and via resistance from its
layer values. The rail is held at 0.7 V at the bump points of the sign-off
configuration. Each slice's current is drawn evenly along every M6 strap of
the rail, at nodes 1 um apart, and the top's own cells draw from the spine's
M2 rails. The network is solved by conjugate gradients. The power comes from
the top's sign-off report, or is given as the power of a slice and of the
top's own cells. The sign-off check draws a slice's current at the straps'
centres, joined as one pin, and the same solver with that load reproduces its
figures, as listed below for the routed top of run 022 with the bump array
of that run and with the array of run 023 (specification, section 6.7); the
layout is the same in both. Sign-off's figure for the array of run 023 is
that of run 024.

.. table:: Drop of the routed top, % of 0.7 V, VDD / VSS

   ===============================================  ===========  ===========
   Load                                             Run 022      Run 023
                                                    array        array
   ===============================================  ===========  ===========
   Sign-off check (centres joined)                  2.52 / 2.45  1.76 / 1.94
   Own solver, centres joined, sign-off's M8 and    2.47 / 2.37  1.71 / 1.77
   M9 values (--sheet M8=0.401,M9=0.401)
   Own solver, centres joined, the rules' values    2.29 / 2.19  1.62 / 1.67
   Own solver, current along the straps (judged)    1.05 / 1.08  0.43 / 0.71
   Bad input, no M8 over the slices                 1.97 / 2.75  0.56 / 0.89
   Bad input, feed points above 50 um dropped       --           36.28 / 34.10
   ===============================================  ===========  ===========

With the rules' values the solver's figures with the centres joined lie 8%
under sign-off's; sign-off's own layer values, M8 and M9 at M7's 0.401 ohm
a square against the rules' 0.338 and 0.356, explain most of it, and with
them the solver comes within 2% on run 022's array, and 3% (VDD) and 9%
(VSS) under sign-off on run 023's. With the bump array of
run 023 the top without its M8 straps over the slices no longer fails, so
the bad input is now the array cut down to the feed points within 50 um of
the die's lower edge (``tests/cases/grid_drop_edge_bumps.awk``).

On the kit update's ECO top, whose grid is the frozen one, the same check
runs as ``check-grid-drop-eco``, with the ECO slice's abstract and the power
of the ECO top's sign-off report. M8 and M9 keep their values in the update,
and M5 to M7 change only in capacitance, so the network is the same and only
the load changes.

4 Bad inputs
============

Each check was seen to fail on the input below, kept in ``tests/cases/``.

.. table:: Bad inputs

   =====================  =========================================  ===========================
   Target                 Input                                      Expected failure
   =====================  =========================================  ===========================
   check-scan-fails       chain 0 of the slice bypasses its tenth    chain 0 returns one edge
                          flop                                       early
   check-reset-fails      req_ready[0] without a driver              req_ready[0] unknown
   check-flat-fails       a missing slice SPEF, axi_rready without   cannot read, one
                          its output delay, the slice SDC with       unconstrained endpoint,
                          cfg_hold_share renamed, and the cfg        no cfg_hold_share, and a
                          budget raised to 90 ps                     cfg input under its 90 ps
                                                                     budget
   report-input-hold-     the report without its spare search        a path whose points
   fails                                                             cannot be read
   check-insertion-fails  the slice clock behind eight buffers       tree found, insertion over
                                                                     650 ps
   check-vt-fails         a slice of ten cells, four of them SLVT    40.0% in lme_slice
   check-outline-fails    slot 0's pin channel at 14 um, and a       plain channel of 14 um,
                          square die                                 aspect 1.000
   check-routed-fails     on the routed slice: a false path from a   constraints that match
                          port that does not exist, one net's wires  nothing, one unrouted net,
                          removed, slot 1 moved onto slot 0, and     an illegal macro, setup
                          200 ps more setup uncertainty              slack not in the list
   check-grid-drop-fails  the routed top fed only from the bump       VSS drop of 10% or more
                          points within 50 um of the die's lower
                          edge
   check-banned-fails     a slice of two flops, one of them SLVT     one DFFHQNx1_ASAP7_75t_SL
                                                                     in lme_slice
   =====================  =========================================  ===========================

5 Not checked
=============

The scan check shifts only. It does not capture, so it says nothing of the
test coverage or of the capture clocking. The reset check holds the ports
idle and does not check multi-bit outputs. The flat check reads parasitics
estimated from placement until routed SPEF exists, and the names of a few
ports' nets differ between the written netlist and the SPEF, which leaves those
nets unannotated. The insertion check does not judge skew, nor the split of
the budget between the top and the slice. The grid-drop check leaves out
the slices' internal drop, which the slice's own sign-off judges, and the
slices' M5 straps, which tie their M6 straps together, and it spreads a
slice's current evenly along its straps, so hot spots inside a slice are not
seen.
