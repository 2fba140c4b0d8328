============================================
026 Three survivors proved equivalent
============================================

1 Cause
=======

Run 019 left nine survivors of the mutants check open. Three of them rested
on an equivalence proof that gave no verdict. The proof of slice 91
(``u_insert.free_slot``) gave no answer, the proof of top 102
(``u_slice4.u_ingress.rq_rows``) was set up and not run, and the proof of top
105 (``u_slice0.u_miss.fill_buffer``) found a difference on bit 0 of
``mreq_addr``. A difference of 105 at the ports would have called for a check
in the testbench, so that mutant was taken first. rtl/ was not changed, and
the mutated copies and wrappers were kept in the build folder.

2 Top 105
=========

The mutant loads the buffer number of fill entry 4 at every grant of the link
arbiter, also in a cycle in which the link is busy and nothing starts (the
check's netlist puts its select on the enable of ``fill_buffer[4]`` alone). A
grant goes only to an entry in FILL_QUEUED, and the start that follows loads
the number again in both designs. The number is read in two places only, by
a read response of the entry and by its landing, and both come after the
start. The mutant therefore changes an output only when read data arrives for
an entry whose read was never sent. The memory port routes every response by
its ID to the slice that sent the read (specification, section 3.4), the block
never has two reads of one ID in flight, and the AXI fabric is reset together
with rst_n (interface document, sections 6 and 8.2). No input sequence that
the interface allows reaches that case, so no testbench check or directed
case can kill this mutant, and none was added.

The difference of run 019 does not come from the mutant. ``mreq_addr`` has no
reset and loads ``{send_line, 6'd0}`` at every send, so synthesis keeps its six
low bits as constants, while the reference leaves them free until the first
send. The same job with the unmutated module on both sides fails in the same
way, on bit 0 of ``mreq_addr``, with those six bits of the reference found to
have no partner in the netlist. The checker's lines of every job of this run
are kept in ``tools/logs/mutant_proofs.txt``.

With the link outputs masked while ``mreq_valid`` is low, as the AXI master
reads them, and a mutated copy that changes all eight entries, the
equivalence checker found a difference at ``mreq_addr[10]`` in
frame 35. Its witness sends read responses for fill entries 3 and 6 while no
read has been sent since the reset, which is the case above. With the
responses cut in the wrapper unless their read has been sent, the checker gave
no answer (exit 2, 620 s).

3 Proofs
========

The equivalence checker gave no answer on any of the three mutants once its
wrappers masked what the consumers ignore and, for 105, passed only the
responses that the interface allows. Slice 91 was tried again with a
narrower wrapper, which keeps only the bank write's slot enable, masked while
``wr_valid`` is low (166 registers), and again gave no answer. Each proof
needs a relation that holds in some states only, since the mutant's register
differs from the original's while nothing reads it. The three proofs
were therefore made with SymbiYosys in ``tb/proofs`` (testbench description,
section 6). A checker is bound into the original module, holds the mutant's
copy of the changed register and asserts that every reader of it gets the
same value from the copy. All other logic is shared, and the assertions that
the induction needs are proved with the claim. ``make mutant-proofs`` runs
the three jobs.

.. table:: Proofs of the three survivors

   =====  ================================  ==========================  =====================  =======================
   Level  Mutant                            Claim                       Assumption             Verdict
   =====  ================================  ==========================  =====================  =======================
   slice  91, u_insert.free_slot            ``wr.slot_en`` in every     none                   PASS, k-induction, 3
                                            cycle                                              steps, 1 s
   top    102, u_slice4.u_ingress.rq_rows   the row sent whenever the   none                   PASS, k-induction, 6
                                            queue sends from a row                             steps, 27 s
   top    105, u_slice0.u_miss.fill_buffer  the read and landing        a read response only   PASS, k-induction, 4
                                            buffers of every entry      for a read sent and    steps, 7 s
                                                                        not yet answered
   =====  ================================  ==========================  =====================  =======================

The checkers of 102 and 105 take the changed place as a parameter. In the
check's netlist mutant 102 lets the second of the queue's two write ports
(the units' answers) write through reset, and the job passed with either port
taken as the mutated one. For 102 the claim leaves out ``out_data`` while
``out_valid`` is low, the mask that run 019 had set up. The ingress loads the
head row into ``out_data`` in every cycle, and the response link reads it only
with ``out_valid``.

The proof of 105 runs on one clock with its clock gates open, because the
gated registers of the miss unit hold data that none of the checked signals
reads. With the testbench's model of the gates on two clock phases, the
induction failed on a helper assertion after 655 s, so that form was dropped.

Each job was also run once on a bad input, a copy of its checker with the
mutant's model changed so that an output differs, and once for 105 without
its assumption. Every one failed, at the step given:

.. table:: Runs on a bad input

   =====  ===========================================  ==============================
   Job    Change to the model                          Result
   =====  ===========================================  ==============================
   91     free_slot written in every state             FAIL on the claim at step 7
   102    the rows of the two incoming places swapped  FAIL on the claim at step 3
   105    buffer number of entry 0 loaded every cycle  FAIL on the claim at step 6
   105    the response assumption dropped              FAIL at step 2, read data for
                                                       an entry that is not reading
   =====  ===========================================  ==============================

4 Run
=====

All jobs read the RTL of commit ``081f0d2``. The equivalence jobs ran through
``tools/mutant_proof.sh`` with the settings of run 018 at two threads, and the
three proofs ran as::

   make mutant-proofs

   insert_free_slot     DONE (PASS, rc=0)
   miss_fill_buffer     DONE (PASS, rc=0)
   ingress_rq_rows      DONE (PASS, rc=0)
   proofs: 3, failed: 0

The mutants check was started at the top on a clean export of that commit, to
confirm the draw, and was ended from outside (exit 143) after 27 of its
mutants, before it wrote its table. Its mutated netlist was complete and gave
the places named above. Its bench was then run with mutants 102 and 105 on,
and every one of the twelve runs gave BENCH PASS for both, as in run 019.

The proofs do not change the figures of the mutants check, which counts a
mutant as caught only when a run of the bench fails on it.

.. table:: How the three survivors are settled

   ======================  ==================================  ==========================
   Mutant                  Run 019                             Run 026
   ======================  ==================================  ==========================
   slice 91                open, no answer from the proof      proof, equivalent
   top 102                 open, proof not run                 proof, equivalent
   top 105                 open, the proof found a difference  proof, equivalent under
                                                               the memory port's rule
   ======================  ==================================  ==========================

5 Not checked
=============

The proof of 105 assumes the rule of the memory port, not the AXI master and
fabric that keep it, and takes its clock gates as open. Each checker models
the mutant from the change that the mutants check names and from its mutated
netlist. The mutants check did not finish, so its figures are still those of
run 019. The testbench's runs were not changed, so neither the bench check nor
the coverage check was run again.
