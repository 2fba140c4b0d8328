====================================
030 Survivors top 91 and 95
====================================

1 Cause
=======

After run 026 six survivors of the mutants check were still open, slice 2 and
96 and top 17, 26, 91 and 95. This run took top 95 and top 91, and read slice
96. The mutants check was first run at the top on the testbench as it stood,
to name the changes. The draw gave the same survivors as run 019, and one
more, top 28 in ``u_slice3.u_insert.placed``, which this run did not take up.
rtl/ was not changed.

2 Top 95
========

The check names the change as follows::

   survivor 95 (control): rtl/lme_ingress.sv:764: u_slice2.u_ingress.alloc_mask[5]
   stuck at 1 as the condition of 'if (alloc_mask[e]) begin', in the logic of
   u_slice2.u_ingress.e_step

The step flag of request entry 5 of slice 2 thus loads the hash register's
step flag at every edge. A request entry must never be taken for a step
(specification, section 4.4), and the flag is read only when the entry is
replayed or its fill fails. It is wrong when the last request loaded into the
hash register was a step, so the replay of entry 5 must follow a step with no
other load between them.

A step that conflicts at the check gives that order (specification, sections
4.5 and 4.8). The insertion frees its steps, waits 16 cycles and replays its
WRITE, and nothing else needs the hash register meanwhile if every other
request of the slice waits for a fill. Case Retry of test=directed builds
this on slice 2. P is full of keys of P and D, D is cached and empty, and Q is
full. n LOOKUPs of absent keys are sent first, with their fills held 150
cycles. The first is on D's set and the others are on sets of their own, with
one bucket cached so that each needs one fill. WRITE K of P and Q follows 40
cycles later, and its first step, from P to D, conflicts until the LOOKUP on
D's set ends. The case runs for n from 1 to 8, so that K holds another request
entry each time. It checks that K is INSERTED after that LOOKUP, that every
LOOKUP is answered MISS, that DISPLACEMENTS rises by exactly 1 and that every
key is found.

On the mutant, K's replay from entry 5 is issued as a step and is never
answered. The bench's watchdog ends the run 20,000 cycles later, at the WRITE
of n = 5 (2,086 requests accepted, 2,085 answered)::

   TB ERROR cycle 75571: no response for 20000 cycles with 1 requests outstanding
   BENCH FAIL

3 Top 91
========

The check names the change as follows::

   survivor 91 (control): rtl/lme_miss.sv:306: '!fill_valid' stuck at 1, in the
   logic of u_slice2.u_cache.wb_accept

The walk's write-back is then taken even in a cycle with a fill request. This
mutant cannot be caught from the ports, because a fill request and a walk
write-back never meet. The reasons are as follows.

* A fill request leaves the ingress five edges after its request issued,
  one edge after the lane's decision (specification, sections 4.3 and 4.7).
* The walk starts only when the slice is quiet, with its hash register, issue
  register, lane reservations, fill request register and entries all empty
  (specification, section 4.12). A request issued at most five edges earlier
  still holds one of them.
* From its start until it returns to idle, the walk holds the bubble, and the
  ingress issues nothing while a bubble is asked for (specification, sections
  4.3 and 4.12). A walk write-back is offered from the third edge of a walk.
  Clearing DRAIN stops the walk only after the set that it is handling.

A fill request in a cycle with a walk write-back would therefore need an issue
in the five edges before it, all of which lie inside the walk or in the cycles
before its start in which the slice was quiet. The mutated term is therefore 1
in every reachable state, and the mutant is equivalent. The sentence of section
4.10 that the walk's write-back is taken only in a cycle without a fill
request describes this guard, which never acts.

A copy of the bench kept in the build folder, which watched both signals in
every slice, saw no meeting in test=mixed or test=directed. They came 186
cycles apart at the closest. A case in that copy that was meant to clear DRAIN
while the walk waited for a free write-back entry never reached that wait,
and gave nothing. No proof was made, so the mutant stays counted as a
survivor.

4 Slice 96
==========

The record count loses bit 0 only when a marked head load is taken up with
OVF_RECORDS at 32 or less. An append then answers ERROR in both designs, and
the next write of OVF_RECORDS above 32 marks a load that sets the count again
from the head area. The count differs at an output only for an append taken in
the single cycle in which that new value and its reload pulse reach the
overflow unit together, before the load is marked, after an odd count. The
mutant can therefore be caught from the ports, but only by a case that sweeps
the WRITE's start over that cycle, across the configuration crossing, with an
odd count set up and two head loads of 32 records for every try. No such case
was written.

5 Run
=====

The mutants check was run at the top on commit ``8635c65``, before the new
case, at three threads::

   signoff run signoff/lme_top.toml --only mutants --out build/so_mut_top -j 3

   PASS  mutants      2 of 2 items passed, 3377 s
         all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
         control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The new case was then run on that check's mutated netlist, built with the
testbench of this run in the check's own way, with mutant 95 on and with no
mutant on::

   +test=directed +signoff_mutant=95    BENCH FAIL at cycle 75,571 (watchdog)
   +test=directed +signoff_mutant=150   BENCH PASS, 61,610 cycles
   +test=directed +signoff_mutant=91    BENCH PASS, 61,610 cycles

The bench and coverage checks were run on the design with the new testbench,
at four threads, into their own output folders::

   signoff run signoff/lme_top.toml --only bench,coverage --out build/so_bench_top -j 4
   signoff run signoff/lme_slice.toml --only bench,coverage --out build/so_bench_slice -j 4

   PASS  bench        16 of 16 items passed, 110 s        (top)
   PASS  coverage     3 of 3 items passed, 116 s          (top)
   PASS  coverage     3 of 3 items passed, 96 s           (slice)
   PASS  bench        15 of 15 items passed, 96 s         (slice)

Every run gave BENCH PASS. test=directed now takes 61,610 cycles, and the
twelve runs took 34.9 s of simulation together at the top and 31.3 s at the
slice. Coverage is
unchanged, as listed below.

.. table:: Coverage

   ====================================  ===========  ===========
   Figure                                Run 019      Run 030
   ====================================  ===========  ===========
   Top lines covered                     98.9%        98.9%
   Top branches covered                  96.9%        96.9%
   Slice lines covered                   98.9%        98.9%
   Slice branches covered                96.5%        96.5%
   ====================================  ===========  ===========

The survivors of this run are settled as listed below.

.. table:: Survivors

   =====  ==================================  ===========================  ==============================
   Level  Mutant                              Run 026                      Run 030
   =====  ==================================  ===========================  ==============================
   top    95, u_slice2.u_ingress.e_step[5]    open                         case Retry, test=directed fails
   top    91, u_slice2.u_cache.wb_accept      open                         equivalent by the reasons of
                                                                           section 3, no proof
   slice  96, u_overflow.record_count         open                         open, see section 4
   top    28, u_slice3.u_insert.placed        not a survivor               open, not read
   =====  ==================================  ===========================  ==============================

6 Not checked
=============

The mutants check was run again on the new testbench afterwards (section 8). Top 91 rests on the reasons given, without a proof. Slice 2,
96, top 17, 26 and 28 are still open. The slice's mutants check, the
gate-level runs and every other check were not run.

7 Top 28
========

The check names the change as follows::

   survivor 28 (all): rtl/lme_insert.sv:340: bit 2 of the value after 'if
   (limit == 0) begin' stuck at 0 in 'if (accept_start) begin', in the logic
   of u_slice3.u_insert.placed (Yosys's $mux, pin B, bit 2 of 4)

The numbering is that of the draw in section 5, whose inputs hold
rtl/lme_insert.sv and rtl/lme_slice.sv as they are now, and its netlist
changes the same pin::

   assign _049065_ = _028693_[2] & ~(_049202_[28]);
   assign _028693_ = _007254_ ? 4'h0 : _024329_;
   assign _028709_ = _007135_ ? { _028693_[3], _049065_, _028693_[1:0] } : _024329_;

``placed`` is the step at which the path of the running insertion ended. The
mutated pin is the value that it takes when the insert unit of slice 3 starts
a new insertion. At LIMIT 0 that value is 0 in both designs, because the
written key itself goes to the chain (specification, section 4.8). At any
other LIMIT the design keeps the value of the previous insertion, and the
mutant clears its bit 2. The change therefore acts only when LIMIT is not 0,
and only on a value left over from an insertion that ended at step 4 or later.

This mutant cannot be caught from the ports, because the left-over value is
never read. The reasons are as follows.

* The path is found first and then committed from its end (specification,
  section 4.8). ``placed`` is read only by the commit, to pick the free slot
  for the last victim and to start from the right step after an append.
* Every search that reaches the commit sets ``placed`` as it ends. A
  destination with a free slot ends it at the step just taken. The limit, or a
  destination set already on the path, ends it one step earlier, and that
  victim is appended first.
* A search that ends in any other way reaches no commit. A conflict at the
  check makes the insertion wait 16 cycles and search again from step 1,
  which is a new start. A memory error on a fill for a step answers ERROR and
  leaves the table unchanged.

The mutant is therefore equivalent, and no case was added to the testbench.
A new proof job, insert_placed (testbench description, section 6), shows this
on the insert unit with every input free, LIMIT included, so a write of TABLE
during an insertion is covered. It claims that the bank write's slot enables
are equal in every cycle and that ``placed`` is equal while an append waits,
which are the two readers. The job took 1 s::

   SBY [insert_placed] summary: successful proof by k-induction.
   SBY [insert_placed] DONE (PASS, rc=0)

``make mutant-proofs`` then ran the four jobs of the testbench in 47 s::

   insert_free_slot     DONE (PASS, rc=0)
   miss_fill_buffer     DONE (PASS, rc=0)
   ingress_rq_rows      DONE (PASS, rc=0)
   insert_placed        DONE (PASS, rc=0)
   proofs: 4, failed: 0

A copy of the job in a scratch folder, which asserted the two registers equal
in every state, failed at step 23 of a 40-step bounded run. There an insertion
ended with ``placed`` at 4 after an append, and the next start at LIMIT 8 kept
4 in the design and gave 0 in the copy. The checker thus sees the change, and
the claim is not empty.

The runs of the testbench on the check's netlist with mutant 28 on, built as
in section 5, gave the following results::

   +test=directed +signoff_mutant=28      BENCH PASS, 61,610 cycles
   +test=bulk_writes +signoff_mutant=28   BENCH PASS, 9,176 cycles

The bench and coverage checks were run at the top on commit ``a9b03c4``,
before the proof job was added, at three threads::

   signoff run signoff/lme_top.toml --only bench,coverage --out build/so_bench_top28 -j 3

   PASS  bench        16 of 16 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 161 s
         lines 98.91 % (at least 90), 2269 of 2294 covered
         branches 96.885 % (at least 90), 871 of 899 covered

Top 28 is settled as listed below.

.. table:: Top 28

   =====  ==============================  ======================  ===========================
   Level  Mutant                          Section 5               Section 7
   =====  ==============================  ======================  ===========================
   top    28, u_slice3.u_insert.placed    open, not read          equivalent, proof
                                                                  insert_placed
   =====  ==============================  ======================  ===========================

The mutants check was not run again, so it still counts top 28 as a survivor.
The equivalence checker was not tried on this mutant, since it gave no answer
on the insert unit's register mutant of run 026. The slice's bench and
coverage checks and every other check were not run.

8 Mutants check with case Retry
===============================

The mutants check was run again at the top on commit ``a9b03c4``, with case
Retry in the testbench, at four threads::

   signoff run signoff/lme_top.toml --only mutants --out build/so_mut_top_030 -j 4

   PASS  mutants      2 of 2 items passed, 2827 s
         all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
         control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Mutant 95 is caught, and the survivors are 17, 26, 28, 91, 102 and 105. The
figures before and after the case are listed below.

.. table:: Mutants check at the top

   ========================  ==================  ==================
   Figure                    Commit 8635c65      Commit a9b03c4
   ========================  ==================  ==================
   All, caught               27 of 30 (90%)      27 of 30 (90%)
   Control, caught           16 of 20 (80%)      17 of 20 (85%)
   Survivors, control        91, 95, 102, 105    91, 102, 105
   ========================  ==================  ==================

The count over all mutants is unchanged, since that draw's survivors are 17,
26 and 28 in both runs and 95 belongs to the control draw only.
