=================================================
033 Short fabric reset: crossing mend and new top
=================================================

1 Purpose
=========

An hresetn pulse shorter than the time to the next hclk edge broke
interface 8.2: the core side carried out the request that the fabric side
held before the pulse. When that request was the LANDED of a resend, the
core cleared CONFIGURED, and the fabric side, finding the core
unconfigured, sent its reset values, so the configuration that software had
written was lost without a core reset. This run records the mend, the bench
cases that show the fault and its cure, the new top layout, the kit-update
ECO of it, and the sign-off runs made on them. The slice's RTL and layout
are unchanged; its levels were signed off again on the new RTL. All four
levels gave SIGNOFF PASS, and the project's own checks passed after each.

2 Fault and mend
================

The core side sees the fabric reset pin through ``u_fabric_reset_c``,
which releases on the third clk edge after hresetn rises. The fabric side
clears ``req_q`` only at its first hclk edge in reset, and ``u_req_c``
passes that fall on two clk edges later. With clk at 909 ps and hclk at
2.5 ns, a pulse that ends more than about one clk period before the next
hclk edge is released in the core side's view while ``req_c`` still shows
the old request. ``C_IDLE`` then took it, and the command words, which
have no reset, still held the old command.

The mend (commit ``8e43c58``, ``rtl/lme_cfg_cdc.sv``) adds one flop on the
core side, ``req_low_c``: cleared while the core side's view of the fabric
reset is asserted, set at an edge with ``req_c`` low, and reset to 1 by
the core reset, after which ``core_armed`` guards the request. ``C_IDLE``
takes a request only with ``req_low_c`` set, so a request level seen across
a fabric reset is taken only after it has fallen.

The fabric side was read for the mirror case, an acknowledge level seen
across a core reset. It starts a request only while ``ack_h`` is low. An
acknowledge raised before a core reset pulse shows in ``ack_h`` by the
third hclk edge after rst_n rises, the edge at which ``u_core_reset_h``
releases; the fabric side leaves ``F_WAIT_CORE`` at the next edge and can
start a request only at the edge after that, on ``ack_h`` sampled after
the release. No flag is needed there. This is reasoning from the RTL; the
bench's cases Read pulse and Resend pulse put core reset pulses at every
0.5 ns of a read and every 8 ns of a resend.

Interface 8.2, specification 2.4, the integration notes (section 5) and
the reason of the top's reset-view crossing waiver (both top levels) state
the rule: after a reset of the other domain a side takes no request or
acknowledge raised before that reset.

3 Bench
=======

Two cases were added to test=resets (``tb/lme_tb.sv``), run after case
Resend pulse:

- Landed pulse: after each of 16 core reset pulses (one clk period), the
  case waits for every ``req_ready`` to rise at the end of the resend, then
  puts an hresetn pulse of 0.2, 0.5, 1.0 or 1.5 ns 0.1 to 0.3 ns after the
  first to fourth hclk edge from there.
- Write pulse: hresetn pulses of the same widths at 0.2 ns and every 0.7 ns
  from the address phase of a held register write, across the 22.5 ns that
  an undisturbed write takes; odd trials write TABLE with LIMIT 3, even
  trials a slice register with the value that it holds (32 pulses).

After each pulse STATUS must read CONFIGURED alone, TABLE its value (or a
cut write's LIMIT), CONTROL 0, every slice register its value, and no
``req_ready`` may fall while the core is not in reset.

On the RTL of ``8f5e642`` (bench of ``8e43c58``, Verilator, seed 1) the
first Landed trial fails and the run stops at its error limit::

   TB ERROR cycle 159804: Landed pulse: TABLE reads 00000408 after an hresetn pulse of 0.20 ns at 2.29 ns, expected 00000410 (interface 8.2)
   TB ERROR cycle 159820: slice 0 register 0 in case Landed pulse, after an hresetn pulse of 0.20 ns at 2.29 ns (100) reads 00000000, expected 40001000
   BENCH FAIL

With the mend all twelve runs pass (``make bench-verilator``, 88.6 s of
simulation); test=resets takes 240,813 cycles and 42 s, and its cycle limit
is 320,000. Case Write pulse passes on both RTLs: a write that the core
carried out again after the pulse leaves the same values as one carried
out before it, so the case cannot tell them apart (``tb/README.rst``,
section 7).

4 Layout
========

The new RTL changes the top only. The top was laid out again from
synthesis in a clean checkout whose build folder held copies of run 032's
slice stages, which the content keys found current, so the slice and its
ECO were not rebuilt.

The first layout, at ``8e43c58``, met setup (+66.0 ps at SS in the
routed-layout check) but missed hold by 9.1 ps at FF on one endpoint,
axi_arready to ``u_axi.ar_skid_q``. The global-route report already read
-12.1 ps there. The flow's hold repair after global routing had reached its
cap of 20% new buffers (15,027 hold buffers for 12,673 endpoints inside the
30 ps margin) before it reached that endpoint. Run 032's layout needed
12,611 and stayed under the cap. ``flow/top/grt_post.tcl`` now runs hold
repair once more after the flow's own, under the same margins and port
input delays, with room up to 30%, and routes the changed nets
incrementally (commit ``70f2cb8``). On the new layout that pass found 137
endpoints inside the margin, added 228 buffers and resized 341 cells; the
global-route report reads +8.9 ps of hold at FF and +46.9 ps of setup at
SS, and the router ended with no violation.

.. table:: Top layouts of run 033 (routed-layout check)

   =======================  ===========  ===========
   Layout                   Setup, SS    Hold, FF
   =======================  ===========  ===========
   8e43c58                  +66.0        -9.1
   70f2cb8, second pass     +65.7        +11.0
   =======================  ===========  ===========

The final top netlist is equivalent to the RTL with the six slices as black
boxes (``make equiv-top``: EQUIVALENT).

The kit-update ECO then ran on the new top. On the first layout it added or
resized 10 cells and routed 18 nets again, since the variant kit read
-8.0 ps of hold at FF there; on the second every scene was above its margins before the ECO
(func setup +42.1 ps at SS, hold +12.5 ps at FF), and it changed no cell
(``make eco-changes``). No ECO script or patch is left unused by the new
layout: the closure and kit-update stages are the same scripts as before.

5 Sign-off
==========

All runs were ``make signoff-level LEVEL=... SIGNOFF_BUILT=1 RECORD=1`` in
a clean checkout beside the project's own, on the layouts above: of
``70f2cb8`` up to 01:28, and of ``13ea3fd`` for the last two, whose changes
since ``70f2cb8`` are documents only (the README, the integration notes, the
bench notes and this record), so every stage and both slice reports stayed
current. Times are UTC on 24 and 25 December.

.. table:: Sign-off runs of run 033

   ======  ==============  ====  ==============================================
   Start   Level           Jobs  Outcome
   ======  ==============  ====  ==============================================
   21:40   lme_top         7     its main process was killed by the kernel's
                                 out-of-memory killer at 22:32, with both tops
                                 running; 19 checks had passed
   22:04   lme_top_eco     7     ERROR power and ir: no report of the slice
                                 ECO's run under build/signoff; stopped
   22:35   lme_top         14    SIGNOFF FAIL, 28 passed, levels failed: no
                                 run of lme_slice's own under build/signoff
   23:16   lme_top_eco     6     killed by the out-of-memory killer beside the
                                 top's mutants check
   23:42   lme_top_eco     5     ERROR power and ir as at 22:04; stopped
   00:14   lme_top         15    SIGNOFF FAIL, 28 passed, levels failed:
                                 lme_slice's report of run 032 "says PASS, but
                                 changed since: rtl/lme_ahb_regs.sv,
                                 rtl/lme_cfg_cdc.sv"
   00:57   lme_top_eco     8     killed by the out-of-memory killer beside the
                                 top's DRC windows
   01:28   lme_slice       7     SIGNOFF PASS, 28 checks; own checks pass
   01:28   lme_slice_eco   7     SIGNOFF PASS, 29 checks; own checks pass
   03:21   lme_top         15    SIGNOFF PASS, 29 checks, levels, crossings,
                                 drc and mutants among them; own checks pass
   04:37   lme_top_eco     15    SIGNOFF PASS, 30 checks, frozen, goals,
                                 levels, drc and mutants among them; own
                                 checks pass
   ======  ==============  ====  ==============================================

The build folder held copies of run 032's slice stages but not its slice
sign-off reports, which both tops read: the levels check needs the slice's
own PASS, and the ECO top's power and ir checks read the slice ECO's power.
Copied in from run 032's build at 00:07, the slice's report did not serve
either: its inputs are every RTL file of the design, since the slice is
tested by the top's bench, and lme_cfg_cdc and lme_ahb_regs changed. The
slice levels were therefore signed off again on the RTL of this run,
although the slice's own RTL and layout are those of run 032: both gave
SIGNOFF PASS with run 032's figures (setup +35.7 / +34.3 ps at SS, hold
+11.6 / +12.6 ps at FF, 69.33 / 69.59 mW, drop 0.30 / 0.31%, mutants 29 of
30 and 18 of 20, survivors 2, 95 and 99). The two top runs that followed,
each alone on the machine, found those reports and gave SIGNOFF PASS. Two
tops side by side need more than the machine's 47 GB; a top alone peaked at
about 28 GB, in its mutants and ir checks, and took 73 minutes (lme_top)
and 78 minutes (lme_top_eco) at 15 jobs, with its own checks.

The check lines of the four deciding runs (slices at 01:28, tops at 03:21
and 04:37) are in ``runs/033_signoff.txt``, and their recorded figures in
``runs/signoff.csv``. The 03:21 run of lme_top gave the same figures as the
00:14 run, which failed on levels alone; from sign-off's report:

.. table:: lme_top and lme_top_eco, run 033 (03:21 and 04:37 runs, SIGNOFF PASS)

   ===============================  ======================  ======================
   Figure                           lme_top                 lme_top_eco
   ===============================  ======================  ======================
   Setup, func, SS / TT / FF        +68.8 / +175.4 /        +43.1 / +170.6 /
                                    +228.9 ps               +224.3 ps
   Worst setup path at SS           axi_bvalid to           u_slice3/stat_data[0]
                                    u_axi.b_id_q[2]         to u_cdc.rsp_data_q[0]
   Setup, shift, SS                 +4,155.9 ps             +4,087.3 ps
   Hold, both modes, SS / TT / FF   +38.2 / +22.4 /         +41.3 / +25.8 /
                                    +11.8 ps                +13.5 ps
   Worst hold path at FF            axi_arready to          the same
                                    u_axi.ar_space_q
   Power, TT                        429.4 mW (the top's     431.3 mW (13.7 mW)
                                    own 13.4 mW)
   Static drop, VDD / VSS           1.63% / 1.89%           1.64% / 1.89%
   Mutants, all / control           26 of 30, 16 of 20      the same survivors
                                    (survivors 3, 17, 26,
                                    28 and 91, 97, 102,
                                    105 as in run 032)
   Lines / branches covered         98.9% / 96.8%           the same
   DRC                              none beyond a stock     the same
                                    block's, on 637 of the
                                    3,185 windows
   ECO goals and frozen             --                      no cell added,
                                                            removed, resized or
                                                            moved, no net
                                                            rerouted; ports,
                                                            pins, order, outline
                                                            and logic unchanged
   Size                             44,540 cells, buffers   the same
                                    and ties aside
   ===============================  ======================  ======================

The top's own checks after its 03:21 run passed: routed setup +65.7 ps at
SS and hold +11.0 ps at FF; flat timing of both levels, func setup
+34.6 ps at SS and hold +6.2 ps at FF, shift +871.5 / +6.2 ps; the slices'
least input arrivals at FF 48.2 ps on the ring (budget 20), 33.8 ps on cfg
(5), 38.3 ps on stat (20) and 76.7 ps on drain (30); insertion delay at
most 549.9 ps at the slices' flops and 539.2 ps at the top's registers at
SS; SLVT 3.0% of the block (top 5.4%); grid drop 0.36% VDD and 0.68% VSS;
scan chains, reset and outline pass. The ECO top's own checks after its
04:37 run passed: routed setup +42.1 ps at SS (slice ECO +22.4 ps) and
hold +11.9 ps at FF (slice ECO +12.3 ps); flat func setup +27.0 ps at SS
and hold +11.5 ps at FF, shift +821.3 / +11.5 ps; least input arrivals at
FF 46.5 ps on the ring, 33.5 ps on cfg, 38.2 ps on stat and 79.9 ps on
drain; insertion delay at most 571.4 ps at the slices' flops and 557.5 ps
at the top's registers at SS; grid drop 0.36% / 0.68%; no banned cell; scan,
reset, SLVT (3.0%) and outline pass.

The flat hold at FF of the base levels fell from +11.3 ps (run 032) to
+6.2 ps, on axi_arready to ``u_axi.ar_space_q`` (+7.6 ps to
``ar_main_q[46]``), the AXI read skid inputs that the second hold pass
reached last; flat timing takes the port's input delay from the mean
arrival over both levels' registers, and reads them 5.6 ps below sign-off
of the top alone (+11.8 ps). The slices' worst flat hold path stays at
+11.3 ps. After the ECO the same analysis reads +11.5 ps.

6 Hand-off
==========

``make handoff`` ran in the checkout of ``13ea3fd`` on the same build after
the two top runs. Every flow stage was current and kept; the views of both
tops were written again, one session a corner, from the new layouts. The
four levels' 44 files are listed with their sizes and SHA-256 in
``runs/033_manifest.txt``: the slices' files are byte for byte those of
run 032, and the tops' GDS, netlists, views and parasitics are new (their
LEF and constraints are unchanged).

7 Not done
==========

- No release run (``make signoff RELEASE=1``) was made of the mended
  design; the levels ran one at a time with ``RECORD=1``, and the ECO
  levels were not judged under the release bars.
- The base levels' flat hold at FF, +6.2 ps on the AXI read skid inputs,
  is the least of any release so far; no layout change was made for it.
- Survivors top 17 and 26 and slice 2 stay without a case or proof.
