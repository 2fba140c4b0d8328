==========================================
Ouessant-LME integration
==========================================

1 Design
========

Ouessant-LME is integrated as one hardened block, lme_top, built in ASAP7 and
closed at 909 ps at the SS corner (0.63 V, 100 C). Its die is 644.976 x
482.76 um. It holds six copies of the hardened slice, lme_slice (205.2 x
198.45 um), in two rows around a standard-cell spine. The slices route on M1
to M6 and the top on M1 to M7. M8 and M9 carry the top's power grid, which
is fed from the chip's bump array.

The design to integrate is that of commit ``8e43c58`` and later, whose
drain, chain record, LIMIT, HREADYOUT and reset crossing rules follow the
Ouessant-LME interface as it now stands. Its top is laid out at commit
``70f2cb8`` and its slice at ``68729c1``. In run 033 all four levels gave
SIGNOFF PASS on those layouts with their lock checks, one level at a time,
and ``make handoff`` packaged their views from the same build
(``runs/033_manifest.txt``); the figures below come from that run. The
levels to integrate are the ECO levels, lme_slice_eco and lme_top_eco
(section 9), after the kit update of the specification, section 6.12. The
block's last release made by a release run under the release bars is 1.2,
commit ``518259a`` (run 029), which differs from the design above in those
five rules.

Release 1.1 differed from 1.0
in the chip's bump array (section 6.1). Release 1.2 changed the block's
inside: the slices' input budgets, the AXI master's read registers and the
top's M9 pitch (section 6.1), so every layout and view is new. The pins, the
outline, the bump array and the chip's port budgets (section 7) are
unchanged; the bump array's feed points follow the new M9 straps.

The ports and registers, and every rule of the transfers, are given in the
Ouessant-LME interface document and are not repeated here.

2 Pins
======

The pins are placed by interface, on the edge that faces the unit they serve
in the spine. The sides are listed below (Ouessant-LME specification, section 6.6, which gives
the order and step of each group).

.. table:: Pin sides

   ===================================  ======  ======  =====
   Pins                                 Edge    Layers  Count
   ===================================  ======  ======  =====
   req_*, rsp_*                         west    M6, M4  1,176
   axi_*                                east    M6, M4  694
   ahb_*, hclk, hresetn                 north   M7      88
   clk, rst_n, scan_*, test_mode        south   M7      58
   ===================================  ======  ======  =====

The west and east pins lie within the spine's span, 1 um clear of each slice
row. The north and south pins lie within 16 um of the die's centre line, with
hclk and clk at the centre.

3 Clocks
========

3.1 Clock pins
--------------

The block has two clock pins, clk and hclk, which are asynchronous to each
other. The chip's test-clock muxes put the scan clock on both pins in shift
mode. The clocks of each mode are listed below.

.. table:: Clocks at the pins

   =====  ======  ======  ===================  ==================
   Pin    Mode    Period  Setup uncertainty    Hold uncertainty
   =====  ======  ======  ===================  ==================
   clk    func    909 ps  27 ps                8 ps
   hclk   func    2.5 ns  75 ps                8 ps
   clk    shift   10 ns   27 ps                8 ps
   hclk   shift   10 ns   75 ps                8 ps
   =====  ======  ======  ===================  ==================

Both modes keep the clock names clk and hclk. In functional mode scan_en and
test_mode must be held at 0, and in shift mode at 1.

3.2 Insertion delay
-------------------

The block's own clock tree runs from each clock pin to every flop and SRAM
pin, the slices' included, and must take at most 650 ps (specification,
section 6.8). The clock climbs on M7 from the south pin to the spine's
centre, and the top balances its own registers to the mean arrival at the
slices' registers. The routed levels of run 033 gave the largest insertion
delays below, from the flat timing of both levels, before and after the
kit-update ECO.

.. table:: Insertion delay of clk, run 033

   ===============================  ========  ========  ========
   Sinks                            SS        TT        FF
   ===============================  ========  ========  ========
   Slice flops and SRAMs            549.9 ps  414.0 ps  340.8 ps
   Top registers                    539.2 ps  409.4 ps  336.7 ps
   Slice flops and SRAMs, ECO       571.4 ps  430.8 ps  356.5 ps
   Top registers, ECO               557.5 ps  423.1 ps  348.2 ps
   ===============================  ========  ========  ========

The arrivals at the slices' clock pins and the mean arrivals at both levels'
registers are listed in the specification, section 6.8. The insertion of
hclk is not measured by the project's checks.

The timing views carry the tree from the pin in their arcs, since they are
written with the tree propagated and no source latency. The chip's tree ends
at the clk and hclk pins and must balance them against the chip's other
sinks with the block's insertion delay as the pins' latency.

4 Scan
======

The block has 27 scan chains. Chains 0 to 23 pass through the top to the
slices, four to a slice, and chains 24 to 26 hold the top's own flops
(specification, sections 6.3 and 6.10). The chain lengths below are those
that the flow's scan stitching reported for the routed levels.

.. table:: Scan chains

   ==========  =====  ===========================================  ============
   Chains      Clock  Flops                                        Length
   ==========  =====  ===========================================  ============
   4s to 4s+3  clk    slice s, four strips from west to east       4,800, 4,800,
                                                                   4,800, 4,801
   24          clk    top, west half of the core-clock flops       7,133
   25          clk    top, east half of the core-clock flops       7,134
   26          hclk   top, fabric-clock flops                      1,520
   ==========  =====  ===========================================  ============

The scan flops are SDFH, which has only an inverted output, so each stage
inverts the shifted data. Chain ``c`` enters at ``scan_in[c]`` and leaves at
``scan_out[c]``, and every scan port has a buffer of its own in the spine.
The reset synchronizers stay out of the chains. In test mode they are
bypassed, so the tester drives rst_n and hresetn directly.

5 Resets
========

Both resets are asynchronous and active low (specification, section 2.2).
Each is asserted asynchronously inside the block and released on the third
rising edge of its clock after the pin rises, so its clock must run for the
release. Neither reset has a least low time in clock periods. A pulse is
caught as long as it meets the minimum pulse width of the synchronizer flops'
asynchronous clear, and no configuration access issued before a pulse of
either reset is carried out after it (Ouessant-LME interface, section 8.2). The core's ready and
valid outputs fall as soon as rst_n falls. The resets are listed below.

.. table:: Resets

   =======  ======  ===================================================
   Pin      Clock   Clears
   =======  ======  ===================================================
   rst_n    clk     every core flop, the caches and the statistics
   hresetn  hclk    the configuration registers on the fabric side
   =======  ======  ===================================================

Either domain can be reset alone (Ouessant-LME interface, section 8.2). After
a core reset the block resends its configuration without software action,
and every ``req_ready`` stays low until STATUS.CONFIGURED reads 1. With both
resets the fabric side sends its reset values once the core is out of reset.
Software initialises the table in DRAM and sets the configuration before it
clears CONTROL.DRAIN and sends requests (interface, section 7.4).

A core reset abandons every AXI transaction in flight. The chip must
therefore reset the AXI fabric port together with rst_n, and the table in
DRAM must be initialised again, unless a drain has completed first. For an
orderly core reset, software sets CONTROL.DRAIN, waits for STATUS.DRAINED,
and only then asserts rst_n (Ouessant-LME interface, section 8.3).

6 Power
=======

6.1 Grid
--------

The top's grid is a mesh of M8 and M9 over the whole die, fed from the
chip's bump array (specification, section 6.7). It is listed below.

.. table:: Top grid

   =====  =========  ===============  ==================================
   Layer  Width      Pitch, one net   Role
   =====  =========  ===============  ==================================
   M8     2.0 um     10.8 um          horizontal, ties the M9 straps
   M9     1.7 um     5.422 um         vertical, bump layer
   =====  =========  ===============  ==================================

VDD and VSS straps alternate on M9, 2.711 um from centre to centre, with
the die's centre line and every slice's supply line midway between two
straps. Each M9 strap reaches the
slices' M6 supply pins through via stacks, and the spine's M5 straps and
cell rails through stacks from M5 to M8. The block's LEF gives the grid's
wires of each net as the pin VDD or VSS.

The chip's bumps must feed the M9 straps as sign-off assumed
(specification, section 6.7). The pads are 16 um wide, on a triangular
lattice: columns 30.981 um apart, a seventh of the slice pitch, with one
column on each slice's supply line (x = 105.624, 322.488 and 539.352 um);
along a column the pads stand 35.4 um apart and alternate VDD and VSS from
VDD at y = 12 um, every other column shifted up by 17.7 um. No two pads are
closer than 35.4 um. That gives 283 pads, 147 on VDD and 136 on VSS. Every
M9 strap of the rail that passes under a pad is a feed point, 441 on VDD and
408 on VSS with the M9 pitch of release 1.2; ``flow/top/bumps.tcl`` prints
them from the routed DEF.

.. table:: Power of one slice, mW (runs 032 and 033, sign-off's power check at TT)

   =========================================  =========  =========
   Part                                       Slice      Slice ECO
   =========================================  =========  =========
   Logic, clock tree and registers            12.64      12.76
   13 SRAMs at the kit's Liberty              41.69      41.83
   SRAMs at the specification's figures       15.00      15.00
   (8 x 1.5 mW + 5 x 0.6 mW)
   Sign-off's figure (all three rows)         69.33      69.59
   Budget figure (without the kit's SRAM      27.64      27.76
   Liberty power)
   =========================================  =========  =========

Sign-off takes each SRAM at the power that the kit's placeholder Liberty
gives it, about 3.2 mW whatever its size, and adds the specification's
figure on top, since the command has no setting that replaces a macro's
Liberty power. The block's sign-off figure, 429.4 mW for the base levels
with the top's own 13.4 mW (ECO 431.3 mW and 13.7 mW; run 033), therefore takes a slice's SRAMs at 56.7 mW
against their 15.0 mW. For the chip's power budget take the SRAMs at the
specification's figures: about 28 mW a slice and 6 x 27.64 + 13.44 =
179.3 mW for the base block at the workload's activity, and
6 x 27.76 + 13.74 = 180.3 mW for the ECO block. The static drop below is judged at sign-off's
higher load, which errs on the safe side.

6.2 Static drop
---------------

The block holds 3% of static drop on each rail, 1% for each slice and 2% for
the top, since the drops of the two levels add.

.. table:: Static drop of each level (run 033)

   =========  =====  ============================================  ===============  ===============
   Level      Share  Analysis                                      VDD              VSS
   =========  =====  ============================================  ===============  ===============
   slice      1%     slice sign-off, base                          0.30%            0.31%
   slice ECO  1%     the same, ECO                                 0.30%            0.31%
   top        2%     sign-off, each slice's current at its strap   1.63%            1.89%
                     centres, base
   top ECO    2%     the same, ECO                                 1.64%            1.89%
   top        2%     own grid-drop check, each slice's current     0.36%            0.68%
                     along its straps, base
   top ECO    2%     the same, ECO                                 0.36%            0.68%
   block      3%     bound: slice plus top sign-off, base          1.94%            2.19%
   block ECO  3%     bound: slice plus top sign-off, ECO           1.94%            2.20%
   =========  =====  ============================================  ===============  ===============

The block's figure is a bound made by adding the two levels' worst drops,
which lie at different places: the top's worst point is where a slice's
current enters its M6 pins, and the slice's is inside the slice. Both
analyses take every feed point at the ideal supply, so the chip's own bump
and package drop comes on top. The top's sign-off draws each slice's whole
current at the centres of its M6 pin straps, which errs on the safe side;
the own check spreads it along the straps (Ouessant-LME own checks,
section 3.6) and leaves out the slices' internal drop, which the slice's
sign-off judges. Both sign-off figures take the SRAMs at the kit's Liberty
power plus the specification's figures (section 6.1), about 2.5 times the
slice's load at the specification's figures.

7 Port budgets
==============

The block's port delays count from the mean clock arrival at its own
registers. The chip's launch and capture registers are therefore taken to be
clocked at that mean arrival, and the chip owns the rest of the cycle. Every
input is driven by a BUFx4_ASAP7_75t_L and every output drives 4 fF. The
budgets given to the chip are listed below, with the minimum delay at 0 in
every case.

.. table:: Port budgets at the top

   ======================================  =====  =====  ==================
   Ports                                   Clock  Mode   Delay outside
   ======================================  =====  =====  ==================
   req_*, rsp_*                            clk    func   365 ps
   axi_*                                   clk    func   455 ps
   ahb_*                                   hclk   func   1,100 ps
   scan_en, test_mode, chains 0 to 25      clk    func   90 ps
   chain 26                                hclk   func   250 ps
   every port                              both   shift  4,000 ps
   ======================================  =====  =====  ==================

rst_n and hresetn are bounded to two periods of their clock from the pin to
the synchronizers, and have no hold check (specification, section 6.9). The
slices' own port budgets, which split each link between
the top and a slice, are internal to the block (specification, section 6.2)
and matter only where the chip times the block flat. Since release 1.2 some
slice inputs have a minimum budget above 0 (5 to 30 ps), which the block's
own flat timing check holds; a chip that times the block flat and changes
the top must keep them.

8 Views
=======

8.1 Files
---------

``make handoff`` brings every level up to date and writes its views into a
folder of its own under ``build/handoff``, with a manifest that gives each
file's size, SHA-256 and content. The files of each level are listed below
for lme_top. The slice's folder holds the same set for lme_slice, and the
folders lme_slice_eco and lme_top_eco hold the same sets after the
kit-update ECO.

.. table:: Views of each level

   ========================  ==================================  ==============================
   File                      Content                             Made by
   ========================  ==================================  ==============================
   lme_top.gds               layout, the six slices merged in    the flow's final stage, copied
   lme_top.lef               abstract                            written from the routed layout
   lme_top.v                 routed netlist, without fill and    the flow's final stage, copied
                             tap cells
   lme_top_slow.lib          timing view, SS, 0.63 V, 100 C      one session a corner
   lme_top_typical.lib       timing view, TT, 0.70 V             one session a corner
   lme_top_fast.lib          timing view, FF, 0.77 V             one session a corner
   lme_top_slow.spef,        parasitics                          the final extraction, once
   _typical, _fast
   lme_top_func.sdc          constraints, functional mode        the block's constraints
   lme_top_shift.sdc         constraints, scan shift mode        the block's constraints
   ========================  ==================================  ==============================

The top's GDS holds the six slices, so the slice's files are needed only for
flat timing. The top's netlist instantiates lme_slice, which the slice's
netlist defines, and each copy's SPEF is read at its instance path.

8.2 How the views were made
---------------------------

The slice's LEF and timing views are those that its flow writes for the top.
The top's are written the same way. Each corner is written in a session of
its own, because with several corners loaded every view takes the slow
clock-to-output, which hides hold at the level above. The views read the
functional constraints without set_driving_cell, since the timing model
would otherwise count the input driver into every arc. The model leaves out
exceptions given with ``-to``, which at the top are the bounds between clk
and hclk, so the top's views can be tighter than its constraints on those
paths. The timing views are of functional mode only, and shift mode is timed
from the netlist, SPEF and shift constraints.

ASAP7 has one set of extraction rules, so one extraction of each level is
written under each corner's name.

The SRAM macros have typical Liberty only. Sign-off derates their cell delays
by 10% either way at every corner, and the slice's views carry that derate,
so SRAM timing at SS and FF is an estimate. The constraints take the mean
clock arrival from a helper procedure of the sign-off installation, which a
chip-level timing run must source the same way.

9 Kit update
============

The kit update bans the SLVT flops, latches and clock gates and every
inverter and buffer of drive x1 or less, and raises the wire capacitance of
M1 to M7 by 10% (specification, section 6.12). It is applied as an ECO on the
routed levels, which keeps every pin, the pin order and the outline, so the
floorplan and the pins of sections 2 and 6 hold unchanged. The ECO levels are
lme_slice_eco and lme_top_eco. Their views are written as in section 8, from
the variant kit's Liberty and extraction rules, and ``make handoff``
packages them beside the base levels, in ``build/handoff/lme_slice_eco`` and
``build/handoff/lme_top_eco``, under the same file names.

The ECO levels are the ones to integrate. On the layouts of run 033 the
ECO changed no cell at either level, since every scene of both levels was
above its margins with the variant kit (``make eco-changes``; sign-off's
goals check). Their figures differ from the base levels' only by the kit's
views, and are listed below beside them.

.. table:: Base and ECO levels (run 033)

   ================================  ================  ================
   Figure                            Base              ECO
   ================================  ================  ================
   Slice setup, SS / hold, FF        +35.7 / +11.6 ps  +34.3 / +12.6 ps
   Top setup, SS / hold, FF          +68.8 / +11.8 ps  +43.1 / +13.5 ps
   Flat setup, SS / hold, FF, func   +34.6 / +6.2 ps   +27.0 / +11.5 ps
   Insertion of clk, SS, largest     549.9 ps          571.4 ps
   Power, block, sign-off            429.4 mW          431.3 mW
   Power, block, SRAMs at the        179.3 mW          180.3 mW
   specification's figures
   Static drop, slice, VDD / VSS     0.30% / 0.31%     0.30% / 0.31%
   Static drop, top, VDD / VSS       1.63% / 1.89%     1.64% / 1.89%
   ================================  ================  ================

A chip-level timing run of the ECO levels must read the variant kit's
Liberty (``make kit-eco``), in which the banned cells do not exist, and its
extraction rules.
