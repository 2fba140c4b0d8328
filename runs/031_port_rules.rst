==================================================
031 Port rules mended, both levels laid out again
==================================================

1 Cause
=======

Release 1.2 broke four rules of the interface and of AMBA AHB at its ports,
and two crossing waivers of the top gave reasons that did not hold:

- A slice raised ``drained`` from ``walk_done``, which stayed set after the
  drain's walk. A WRITE or DELETE accepted before DRAIN and held behind a
  request for a slice without credit reached its slice after the walk, so
  its bucket stayed dirty in the cache while STATUS.DRAINED read 1.
- A chain record write answered SLVERR was not sent again, and the REPLACE,
  DELETE or append that wrote it was answered ERROR although the record
  may have changed.
- The insertion search compared its depth with the live LIMIT. A lower
  LIMIT written while the search was deeper sent it past its last step
  entry, and the WRITE was never answered.
- HREADYOUT was low throughout a fabric reset and for IDLE transfers in
  the cycles after it.
- The fabric side saw a core reset only through a two-flop synchronizer of
  the synchronized core reset, so an rst_n pulse shorter than an hclk
  period let a freshly reset core carry out a write issued before the
  reset. The core reset also cleared the response word while the fabric
  side could still see the acknowledge.

2 Mends
=======

The RTL of commit ``3216ed1`` mends each at its cause:

- ``lme_bucket_cache``: a lane or insertion write during or after a walk
  clears ``walk_done``, and a walk ends done only if no write came since it
  started. An aborted walk leaves ``written`` set.
- ``lme_overflow``: a failed chain record write goes back to its request
  state (``WRITE_REQ``, ``APPEND_REQ``) with the same data, and the answer
  keeps the status found.
- ``lme_insert``: ``search_limit`` takes LIMIT when a search starts.
- ``lme_ahb_regs``: HREADYOUT is ``!busy_q``, forced high while the reset
  synchronizer's second stage is low unless an address phase was taken at
  the edge before (``reset_phase_q``). A transfer begun as hresetn rises is
  still held and served.
- ``lme_cfg_cdc``: ``u_core_reset_h`` (hclk, cleared by the rst_n pin) and
  ``u_fabric_reset_c`` (clk, cleared by the hresetn pin) give each side its
  own view of the other side's reset. Each view is sent back through
  ``lme_sync``, and a side starts or accepts a request only once it has
  seen the other side's view released since its own reset. ``rsp_data_q``
  and ``rsp_configured_q`` have no reset.

The top's crossing waiver of the reset synchronizers now names
``u_cdc.u_core_reset_h.stages`` and ``u_cdc.u_fabric_reset_c.stages``, and
the waiver of the held words says that the response word has no reset.

3 Tests
=======

Each new case was run alone on the RTL of release 1.2, with the new bench,
and failed with its own message, for example::

   Late: DRAINED reads 1 but DRAM holds the written key d131937e83eaff4c in 0 slots of its buckets
   Record replace: status ERROR, expected REPLACED (a failed chain record write is sent again until OKAY)
   Lower 0: WRITE unanswered 4000 cycles after it was sent, LIMIT lowered during its search
   case Reset idle: HREADYOUT low at 20 of 20 hclk edges with hresetn low and IDLE transfers
   case Release idle: HREADYOUT low at 4 of the 8 hclk edges after hresetn rose, in data phases of IDLE transfers
   case Read pulse: STATUS read with an rst_n pulse of 1.818 ns 13.0 ns after its start returned 00000000, expected 00000002
   case Resend pulse: slice 1 reads 0000000000, outside every region configured for it, after an rst_n pulse of 0.050 ns

All twelve runs pass on the mended RTL (commit ``bfbc032``). test=resets
takes 26 s of simulator CPU and test=directed 15 s, against 4 s and 12 s.
The bench's existing HREADYOUT checks and case LIMIT 0 were changed to the
mended rules in ``3216ed1``.

4 Layout
========

The slice came out of the flow at +33.2 ps setup and +11.3 ps hold, with no
router violation. The top, laid out at the settings of release 1.2, missed
hold at FF in the own routed check, on ``req_data`` inputs into the port
skid registers. Their gated clock arrives about 47 ps after the mean
arrival that the input budgets count from, and about 20 ps later again once
the clock wires are routed, while the repair after global routing had left
them at +27.7 ps. Raising the top's hold margin to 45 ps did not help: hold
repair then stopped at its buffer limit (15,241 buffers) at +19.1 ps. The
top's repair after global routing now takes the port inputs' minimum input
delay 20 ps lower, and its post hook reads the SDC again. That left one
path in shift mode, the removal check of rst_n at the core reset
synchronizer (-0.5 ps at FF in flat timing), which the functional SDC does
not time. Each of its four clear pins now gets a kept BUFx2 (commit
``68729c1``).

.. table:: The top's builds, own checks on the routed top (ps)

   =========================  ==========  ==========  ==========  ==========  ==========
   Build                      Routed      Routed      Flat func   Flat shift  Flat func
                              setup, SS   hold, FF    hold, FF    hold, FF    setup, SS
   =========================  ==========  ==========  ==========  ==========  ==========
   Settings of release 1.2    +71.3       -2.9        -3.3        -3.3        +34.6
   Hold margin 45 ps          --          -2.2        -2.6        -2.6        --
   Port input delay -20 ps    +68.5       +14.3       +11.3       -0.5        +34.6
   Reset clear pins padded    +62.6       +15.3       +11.3       +11.3       +34.6
   =========================  ==========  ==========  ==========  ==========  ==========

5 Sign-off
==========

Both levels were built from an empty build folder and signed off in a
clean checkout beside the project's own, one level at a time with
``make signoff-level LEVEL=... SIGNOFF_BUILT=1 RECORD=1``, so that the two
slices ran side by side while the top was mended. The slices ran at commit
``38860ae`` (their files are the same at ``68729c1``), the layouts of both
tops are those of ``68729c1``, and the tops' runs read the bench of the
commit named below.

.. table:: Verdicts of run 031

   ==============  ==========  ==========================================  ==========
   Level           Commit      Verdict                                     Own checks
   ==============  ==========  ==========================================  ==========
   lme_slice       38860ae     SIGNOFF PASS, 28 checks, lock included      pass
   lme_slice_eco   38860ae     SIGNOFF PASS, 29 checks, lock included      pass
   lme_top         bbb34e9     stopped at the landing with 19 checks       not run
                               passed and none failed; drc, ir, mutants
                               and nine more unfinished
   lme_top_eco     bbb34e9     stopped after 10 checks, all passed, to     not run
                               free memory for the top
   ==============  ==========  ==========================================  ==========

The first runs of both tops, at ``68729c1``, were stopped with every
finished check passed (among them slack, corners, power, constrained and sdc
at the top, and frozen, corners and lvs at the ECO top), once the mutants check at the top was seen to read 25
of 30 with the bench of that commit (a separate run in the project's
checkout at ``bfbc032``, 74 minutes at three cores):

::

   FAIL  mutants      1 of 2 items passed, 4423 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 3 (all): rtl/lme_insert.sv:167: u_slice1.u_insert.held_req[20] inverted
         note: survivor 17 (all): rtl/lme_clock_gate.sv:12: ... clk inverted at pin CLK of u_slice1.u_ingress.g_entry[8].u_entry_gate.u_icg
         note: survivor 20 (all): rtl/lme_sync.sv:18: u_cdc.u_configured_h.stage2 stuck at 1
         note: survivor 26 (all): rtl/lme_miss.sv:243: bit 14 of 'fill_ctag[f]' inverted, in the logic of u_slice5.u_miss.tag_match
         note: survivor 28 (all): rtl/lme_insert.sv:342: bit 2 of the value after 'if (limit == 0) begin' stuck at 0 ...

The mended RTL moved the draw. Survivor 3 inverts bit 1 of the op field of
the request that lme_insert holds, which reaches only the overflow unit's
append job, and an append reads no op, so it changes no output. Survivor 20
holds the fabric side's synchronized CONFIGURED at 1. With the mended
crossing the fabric side sees every core reset through ``u_core_reset_h``,
so CONFIGURED low matters only when the core is reset without that
synchronizer, in test mode. Case Unseen reset (``2b3a4b7``) does that with
a 0.5 ns pulse across one clk edge and no hclk edge, and with mutant 20 the
run hangs until its watchdog (rebuilt mutant bench, ``+signoff_mutant=20``,
test=resets: ``run exceeded 200000 cycles``; without a mutant it passes).
Survivor 28 is equivalent by the proof of run 030. Survivor 26 only delays a
second request for a bucket under fill, which then hits: case Far tag
(``bbb34e9``) puts two buckets of one set whose tags differ only in bit 14
under fill at BITS 24, and the mutant bench still passes it. Survivors 17
and 26 are open as in runs 019 and 030.

The mutants check at the top was then run alone at ``2b3a4b7``, in the
project's checkout, at six cores (2,569 s)::

   PASS  mutants      2 of 2 items passed, 2569 s
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Its survivors are 3, 17, 26 and 28 (all) and 91, 97, 102 and 105
(control). Survivor 97 holds the match of the head record read's wait state
at 0 in lme_overflow. It was not read further in this run.

The second top run, at ``bbb34e9``, reads the same draw with the bench that
lacks case Unseen reset, so its mutants check would read 25 of 30 again.
It was left running for its other checks and stopped at the landing, the
top's DRC having finished 81 of its 637 windows. Its timing, from the
reports of its slack check, is in the table below. The ECO top's second run
was stopped after 10 checks, all passed, when the two tops together left
the machine under 1 GB of free memory.

.. table:: Figures of run 031 beside release 1.2 (run 029)

   ==============================  ================  ================  ================  ==============
   Figure                          Slice             Slice ECO         Top               Release 1.2
                                                                                         slice / top
   ==============================  ================  ================  ================  ==============
   Setup, SS, both modes (ps)      +35.7             +34.3             +62.9             +35.8 / +62.2
   Setup, TT / FF, func (ps)       +128.9 / +172.3   +127.3 / +168.8   +166.1 / +222.5   --
   Hold, FF, both modes (ps)       +11.6             +12.6             +17.6             +11.4 / +13.5
   Hold, SS / TT (ps)              +27.1 / +21.4     +29.2 / +22.4     +52.9 / +31.6     --
   Power (mW)                      69.3              69.6              not read          69.7 / 431.8
   Static drop, VDD / VSS (%)      0.30 / 0.31       0.30 / 0.31       unfinished        0.33, 0.31 /
                                                                                         1.64, 1.90
   Mutants, all / control          28 / 18           28 / 18           26 / 16 at        29, 17 /
   (of 30 / 20)                                                        2b3a4b7           27, 16
   Lines / branches covered (%)    98.9 / 96.3       98.9 / 96.3       98.8 / 96.7       98.9, 96.5 /
                                                                                         98.9, 96.9
   Placed cells                    91,273            91,273            --                --
   ==============================  ================  ================  ================  ==============

The top's coverage is that of the bench at ``bfbc032`` (function checks run
alone in the project's checkout). The slices' mutants are those of the bench
at ``68729c1``. Their survivors are 2, 5, 95 and 99. Survivor 5 holds the
match of the walk's idle state at 0. Read from the code, not from a run, a
walk then starts without waiting for the slice to be quiet and begins at
set 1 of bank 0, so a dirty bucket of set 0 of table 1 could stay unwritten.
No case drains with such a bucket, and none was added in this run.

6 Not done
==========

- The tops' sign-off at ``2b3a4b7``, the ECO top's in full, and the record
  of their figures in ``runs/signoff.csv`` (the slices' are recorded).
- The slices' mutants check at the bench of ``2b3a4b7`` was started and
  stopped for memory; CI runs it at every landing.
- The own checks of the ECO levels (flat timing after the ECO, grid drop)
  were not run on the new layouts; those of the base top ran in the
  project's checkout on the build of ``68729c1`` (section 4).
- Survivor 5 of the slice draw has no case yet.
