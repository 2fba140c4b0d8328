====================================
032 Sign-off of the mended design
====================================

1 Purpose
=========

Run 031 laid out the mended design of commit ``3216ed1`` again at both
levels (layouts of commit ``68729c1``) and signed off its slice levels, but
not its tops. This run signs off all four levels on those layouts, records their
figures, and gives slice survivor 5 of the current draw a case.

2 How it ran
============

Each level ran alone with ``make signoff-level LEVEL=... SIGNOFF_BUILT=1
RECORD=1`` in a clean checkout beside the project's own, whose build folder
holds the layouts that run 031 built from an empty folder. The layout files
of every commit from ``68729c1`` on are the same, so the two commits below
sign off the same layouts; they differ only in the bench.

- lme_top and lme_top_eco ran at commit ``0f2ec90``, seven and nine jobs.
- lme_slice and lme_slice_eco ran at commit ``1d0aac3``, whose bench holds
  case Last set (section 4), four jobs each, in a second clean checkout
  whose build folder is a copy of the first. The flow's stages are keyed by
  content, not paths, so the copy's stages were current and nothing was
  rebuilt.

The ECO top's first run, started beside the top, was killed by the kernel's
out-of-memory killer at 15:15 UTC, after 25 checks had passed and none
failed, when the two slice sign-offs were started beside it and the
machine's free memory reached 0.4 GB. It was run again alone from 16:14 UTC
and ended at 17:59 UTC.

3 Verdicts
==========

.. table:: Verdicts of run 032

   ==============  ========  ==============================================  ==========
   Level           Commit    Verdict                                         Own checks
   ==============  ========  ==============================================  ==========
   lme_slice       1d0aac3   SIGNOFF PASS, 28 checks, lock and record        pass
   lme_slice_eco   1d0aac3   SIGNOFF PASS, 29 checks, lock, frozen, goals    pass
                             and record
   lme_top         0f2ec90   SIGNOFF PASS, 29 checks, lock, crossings,       pass
                             drc, mutants and record
   lme_top_eco     0f2ec90   SIGNOFF PASS, 30 checks, lock, frozen, goals,   pass
                             crossings, drc, mutants and record
   ==============  ========  ==============================================  ==========

The check lines of the four logs are in ``runs/032_signoff.txt``. The
kit-update ECO changed nothing at either level: every scene of both levels
was above its margin before the ECO (``make eco-changes``: no cell added,
removed, resized or moved, no net routed again).

.. table:: Figures of run 032 (sign-off's reports)

   ==============================  ================  ================  ================  ================
   Figure                          Slice             Slice ECO         Top               Top ECO
   ==============================  ================  ================  ================  ================
   Setup, SS, func (ps)            +35.7             +34.3             +62.9             +33.4
   Setup, TT / FF, func (ps)       +128.9 / +172.3   +127.3 / +168.8   +166.1 / +222.5   +161.6 / +217.5
   Setup, SS, shift (ps)           +3,500.1          +3,491.6          +4,617.4          +4,560.0
   Hold, FF, both modes (ps)       +11.6             +12.6             +17.6             +19.0
   Hold, SS / TT (ps)              +27.1 / +21.4     +29.2 / +22.4     +52.9 / +31.6     +55.5 / +33.7
   Power, TT (mW)                  69.33             69.59             429.4             431.3
   Static drop, VDD / VSS (%)      0.30 / 0.31       0.30 / 0.31       1.63 / 1.89       1.64 / 1.90
   Mutants, all / control          29 / 18           29 / 18           26 / 16           26 / 16
   (of 30 / 20)
   Lines / branches covered (%)    98.9 / 96.3       98.9 / 96.3       98.9 / 96.8       98.9 / 96.8
   ==============================  ================  ================  ================  ================

The ECO top's worst setup path at SS runs from u_slice3/stat_data[6] to
u_cdc.rsp_data_q[6] (+33.4 ps), through the slice's timing view in the
variant kit; the base top's is axi_awready to u_axi.aw_spare_q[8] (+62.9
ps). The ECO changed no cell, so the loss is the variant kit's.

Of each slice's 69.33 mW (ECO 69.59), 12.64 mW (12.76) is logic, clock
tree and registers, 41.69 mW (41.83) the 13 SRAMs at the kit's placeholder
Liberty, and 15.00 mW the SRAMs at the specification's figures, from the
power check's instance table.

The own checks on the routed top (``make signoff-level`` runs them after the
sign-off) read: routed setup +62.6 ps at SS and hold +15.3 ps at FF; flat
timing of both levels, func setup +34.6 ps at SS and hold +11.3 ps at FF,
shift setup +1,218.3 ps and hold +11.3 ps; the slices' least input arrivals
at FF 40.1 ps on the ring (budget 20), 33.1 ps on cfg (5), 28.5 ps on stat
(20) and 52.4 ps on drain (30); insertion delay at most 545.0 ps at the
slices' flops and 524.1 ps at the top's registers at SS; SLVT 3.0% of the
block; grid drop 0.36% VDD and 0.68% VSS; all scan chains and the reset
check pass. The ECO levels' own checks were run on a copy of the same build
in the second checkout (make checks-routed-eco check-grid-drop-eco at
1d0aac3): flat func setup +27.0 ps at SS and hold +12.3 ps at FF, shift
+1,179.6 / +12.3 ps; least input arrivals at FF ring 39.0, cfg 30.8, stat
29.1 and drain 54.6 ps; insertion delay at most 566.1 ps at the slices'
flops and 543.1 ps at the top's registers at SS; SLVT 3.0% of the block; no
banned instance in either netlist nor in the flat block (632,041 cells);
routed timing, scan, reset and outline pass. Their grid-drop check failed
for a missing input: it reads the ECO top's sign-off report, which that
checkout did not have, so it did not run. After the ECO top's sign-off,
``make signoff-level`` ran the ECO levels' own checks again in the first
checkout: pass, grid drop 0.36% VDD and 0.68% VSS.

4 Slice survivor 5
==================

Survivor 5 of the slice draw holds the match of the walk's idle state at 0
in lme_bucket_cache. In the mutated netlist the idle state then takes the
next state of the walk's last step: with DRAIN high the walk starts at
once, from wherever it last stopped, and only a stop at table-2 set 255
keeps it idle. The walk's done flag keeps its own logic. When DRAIN falls
while a walk waits to write back table-2 set 254, the walk stops with set
255 next, and at the next DRAIN the done flag is set one cycle after the
start condition has cleared ``written``, while the walk has only begun.
Run 031's reading (a dirty bucket of set 0 of table 1) was wrong.

Case Last set (``1d0aac3``, test=directed) builds that stop in every slice:
one key each in six table-2 buckets of sets 250 to 255, the write-backs of
sets 250 to 253 held 3,000 cycles, so that each walk waits to send set 254
with the four write-back entries full; DRAIN is cleared there, and set
again once the held write-backs have ended. DRAINED must then read 1 only
with every set-255 key in DRAM. It has to be built in all six slices, since
the slices' mutants run the mutated netlist in every slice, and a slice
that was stopped anywhere else walks in full and holds DRAINED low until
the stopped slices' walks reach set 255.

On the mutated netlist of the slice's sign-off, with ``+signoff_mutant=5``
and seed 1, the case fails::

   TB Last set: DRAIN cleared at cycle 31608, with set 254 waiting in every slice
   TB Last set: DRAINED again at cycle 35196
   TB ERROR cycle 35196: Last set: DRAINED read 1 with slice 0's set-255 key not in DRAM

and without a mutant the run passes. A first form of the case, on slice 0
alone, passed its own check on the mutant for the reason above, though the
mutant then hung a later case (no response for 20,000 cycles with 12
requests outstanding). It was replaced before the commit by the form
above, which fails at the check that it makes.

The slices' mutants check now reads 29 of 30 and 18 of 20 at both slice
levels. Its survivors are 2 (all) and 95 and 99 (control), as in run 031.

5 Top survivors
===============

The top's draw at ``0f2ec90`` keeps survivors 3, 17, 26 and 28 (all) and
91, 97, 102 and 105 (control), as in the check run alone at ``2b3a4b7``.

- 17 inverts the clock at the clock gate of request entry 8 of slice 1's
  ingress, so the entry's record loads at the falling edge of the cycle
  that allocates it instead of the rising edge after. Every reader of a
  record (the set conflict and lock compares, the replay source, the error
  answer) is qualified by the entry's valid flag or a replay selection,
  which are set at the rising edge after the allocation, so in a
  simulation without delays no reader sees the early load. This is
  reasoning from ``lme_ingress.sv``, not a proof.
- 26 inverts bit 14 of a fill entry's cache tag in slice 5's miss unit, so
  a request for bucket B of a set whose other bucket A is under fill shares
  A's fill instead of being refused. A case in which A's read is answered
  SLVERR, so that a request sharing it would be answered ERROR, was tried
  on the mutated top netlist and passed. By the ingress's code, not by a
  trace, a missing LOOKUP locks its sets and a later request of those sets
  waits in the ingress, so the two lookups do not reach the miss unit
  together. The case was not kept, and no case that brings such a request
  to the miss unit was found.
- 3 and 28 change no output (run 031, and the proof of run 030).

Slice survivor 2 leaves ``held_valid`` of lme_insert out of the core reset.
The register follows ``report_take`` at every edge, and in reset the lanes
offer no report, so it differs only after a reset of a single clk edge,
which only test mode allows. A case of twelve one-edge core resets in test
mode under WRITE traffic (test=drain_reset) was tried on the mutated slice
netlist and passed; no pulse is known to have met an insertion report, and
the case was not kept.

6 Hand-off
==========

``make handoff`` ran in the checkout of ``1d0aac3`` on the same build once
the slices were signed off. Every flow stage was current and kept, the
views of both tops were written, one session a corner, and the four levels'
44 files are listed with their sizes and SHA-256 in
``runs/032_manifest.txt``.

7 Not done
==========

- No release run (``make signoff RELEASE=1``) was made of the mended
  design; the levels ran one at a time with ``RECORD=1``.
- Survivors top 17 and 26 and slice 2 stay without a case or proof.
