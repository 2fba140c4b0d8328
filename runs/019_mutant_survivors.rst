======================================
019 Mutants that survive the testbench
======================================

1 Cause
=======

The mutants check of run 017 passed its bars at both levels, but four mutants
of the slice's draw and eight of the top's survived every run of the
testbench. Run 017 called the slice's four equivalent without a proof. Each
survivor was read against the specification and the interface document, and
was then either given a check in the testbench that fails on it, proved equal
to the original module with the equivalence checker, or left open with the
reason. A mutated copy of each module was kept in the build folder, and rtl/
was not changed.

2 Changes
=========

Two checks were added to the testbench, and no run was added, so both
sign-off configurations still list the same twelve runs.

* Read data rate. A read beat taken after eight cycles without a read or write
  response handshake finds all four link credits of its slice free, so
  ``axi_rready`` must be high again two edges later unless a write response is
  taken in the same or the next cycle. This is the rate of one beat every two
  cycles of the specification, section 3.4. The check runs in every run.
* Core reset in test mode, at the end of test=resets. In test mode rst_n drives
  the logic directly (specification, section 2.2), so every part of the core
  leaves reset at the first edge after the pin rises. ``axi_rready`` and
  ``axi_bready``, whose hold registers are then empty, must be high after that
  edge. test_mode falls six edges later, once the synchronizers have released
  as well.

The proofs compare the original module, read as the reference, with the
netlist synthesized from the mutated copy, from a reset of one cycle, with an
unknown of the reference free to take any value. A module output whose
consumer ignores it in the cycles where the mutant changes it is masked in a
wrapper that both designs share. The script is ``tools/mutant_proof.sh`` and
the job settings and verdicts are kept in ``tools/logs/mutant_proofs.txt``.

Two more directed cases were tried and dropped, because each passed on its
mutant as well. One sent two LOOKUPs on uncached buckets of one set whose cache
tags differed in bit 14 only, at BITS 24, and the other cleared DRAIN while the
walk was writing back and sent LOOKUPs that missed on sets still dirty.

3 Survivors
===========

The survivors of run 017 and how each was settled are listed below. Numbers
are those of the mutants check, slice first.

.. table:: Survivors of run 017

   =====  ===========================================  ==============================================  =========================
   Level  Mutant                                       Change                                          Settled by
   =====  ===========================================  ==============================================  =========================
   slice  2, u_insert.held_valid                       the report register's valid flag loses its      open, see below
                                                       reset
   slice  91, u_insert.free_slot                       the free slot is taken from every report        open, no answer from the
                                                       register state while a step waits, not only     proof (exit 2)
                                                       from the accepted report
   slice  96, u_overflow.record_count                  bit 0 of the chain record count is cleared      open, see below
                                                       when a marked head load is taken up with
                                                       OVF_RECORDS at 32 or less
   slice  100, u_insert.held_entry                     the held entry is loaded in every cycle, not    proof, equivalent (exit 0)
                                                       only with a report
   top    8, u_axi.credit_left[4]                      slice 4's credit is never seen as left for the  read data rate check,
                                                       upper half, so rready rises a cycle late        every run fails
   top    12, u_core_reset.func_copy_n                 the AXI master's reset copy ignores test_mode   test=resets, core reset
                                                       and waits for the synchronizer                  in test mode
   top    17, u_slice1 entry 8 clock gate              the gate's clock is inverted, so entry 8's      open, see below
                                                       records load half a cycle early
   top    26, u_slice5.u_miss.tag_match                bit 14 of each fill entry's cache tag is        open, see below
                                                       inverted in the sharing test
   top    91, u_slice2.u_cache.wb_accept               the walk's write-back no longer yields to a     open, see below
                                                       fill request
   top    95, u_slice2.u_ingress.e_step[5]             entry 5's step flag follows the head register   open, see below
                                                       in every cycle
   top    102, u_slice4.u_ingress.rq_rows              the response queue rows are written through     open, proof not run
                                                       reset
   top    105, u_slice0.u_miss.fill_buffer             a fill entry takes the free buffer's number     open, the proof found a
                                                       whenever it is granted, started or not          difference (exit 1)
   =====  ===========================================  ==============================================  =========================

Mutant 100 was proved with the insert unit's ``work.entry`` masked. The
overflow unit reads the entry of a job only to raise ``done_free`` or
``done_replay``, which an append never does, and the held entry is otherwise
read only by the start that follows its report by one cycle.

The open survivors are the following.

* Slice 2. In functional mode the slice's reset comes from the top's
  synchronizer and lasts three edges at least, and the lanes' reports are low
  from the second one, so the flag is cleared anyway. It differs only when a
  tester holds rst_n low for a single edge in test mode and that edge takes a
  start report. No run can aim at that edge from the ports.
* Slice 91. The free slot is read only in the commit states, which follow the
  accepting report, and the value written then is the same. The proof, with
  the bank write masked while ``wr_valid`` is low as the bucket cache reads it,
  gave no answer.
* Slice 96. The count is read only with OVF_RECORDS above 32, and every write
  of such a value marks a head load that sets the count again. It differs only
  for an append taken in the very cycle in which that write lands, before the
  mark is set, after an earlier write of 32 or less with an odd count.
* Top 17. Entry 8's records load at the falling edge instead of the next rising
  one. A record is never read in the cycle that loads it, so the bench sees no
  change. The fault is one of timing, which the slack and clock gating checks
  judge on the layout.
* Top 26. A request for another bucket of the set joins the fill as a waiter
  and is replayed when it lands, then misses and fills its own bucket, so the
  answer is the same. The specification gives no latency for a miss.
* Top 91. The walk runs after the slice has finished its requests, so a fill
  request and a walk write-back meet only when DRAIN is cleared during a walk
  and a miss follows at once. The case above did not reach that cycle.
* Top 95. The flag is read only when entry 5 is replayed or fails, and it is
  wrong only if a step reached the head register in the cycle before. No
  short run sets that up on slice 2.
* Top 102. The queue rows are read only below the queue's count, which the
  reset clears, so the mutant is taken to be equivalent. Its proof, with
  ``out_data`` masked while ``out_valid`` is low, was set up and not run for
  lack of time.
* Top 105. A fill entry's buffer number is read only after its read has
  started, which sets it again. The proof of the miss unit failed on bit 0 of
  ``mreq_addr``, which the RTL loads with a constant 0 at every send. The
  difference lies in that register's value before the first send, which
  synthesis of the mutated copy turned into a constant, and was not pursued
  for lack of time.

4 Run
=====

The mutants check was run alone at each level, at three threads::

   signoff run signoff/lme_slice.toml --only mutants --out build/so_mut_slice -j 3
   signoff run signoff/lme_top.toml --only mutants --out build/so_mut_top -j 3

The slice's draw is unchanged, because none of its survivors was killed, and
every mutant was caught by the same run as before. At the top, mutants 8 and
12 are now caught, by test=latency (the first run to fail it) and by
test=resets::

   PASS  mutants      2 of 2 items passed, 1086 s         (slice)
   PASS  mutants      2 of 2 items passed, 3109 s         (top)
         note: survivor 17 (all): rtl/lme_clock_gate.sv:12: ... clk inverted at
               pin CLK of u_slice1.u_ingress.g_entry[8].u_entry_gate.u_icg
         note: survivor 26 (all): rtl/lme_miss.sv:243: bit 14 of 'fill_ctag[f]'
               inverted, in the logic of u_slice5.u_miss.tag_match

The counts before and after are listed below.

.. table:: Mutants caught

   ====================================  ===========  ===========
   Figure                                Run 017      Run 019
   ====================================  ===========  ===========
   Slice mutants, over all               29 of 30     29 of 30
   Slice mutants, control                17 of 20     17 of 20
   Top mutants, over all                 26 of 30     28 of 30
   Top mutants, control                  16 of 20     16 of 20
   ====================================  ===========  ===========

Each new check was also run on its own mutated copy and on the design. The
read rate check failed all twelve runs on mutant 8 (first at cycle 1,868 of
each) and passed them all on the design. The test-mode reset failed
test=resets on mutant 12 at cycle 19,494 (``rready 0 bready 0 after the first
edge out of reset``) and passed on the design.

The bench and coverage checks passed at both levels on the new testbench, with
``--only bench,coverage`` and their own output folders. Coverage is unchanged
at run 017's figures. The runs took from 6,367 to 55,375 cycles, and 29.4 s of
simulation together at the top.

.. table:: Coverage

   ====================================  ===========  ===========
   Figure                                Run 017      Run 019
   ====================================  ===========  ===========
   Slice lines covered                   98.9%        98.9%
   Slice branches covered                96.5%        96.5%
   Top lines covered                     98.9%        98.9%
   Top branches covered                  96.9%        96.9%
   ====================================  ===========  ===========

5 Not checked
=============

Nine survivors stay open, three of the slice and six of the top. Only one
proof (slice 100) passed, and it rests on its wrapper's mask, whose reason is
given above, and on a reference whose unknowns may take any value. The
gate-level runs, and every check but mutants, bench and coverage, were not run
on the new testbench.
