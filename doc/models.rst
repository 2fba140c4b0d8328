==========================================
Ouessant-LME protocol models
==========================================

1 Design
========

Two Murphi models check the slice's protocols ahead of the cache, miss and
insert RTL. The message model follows one cache set of one bank through
lane writes, fills, write-backs, evictions and AXI responses that come late
or with an error. The pipeline model runs the ingress, the lanes, the
in-flight entries, the wait buffer, the insert unit and a small two-bank
cache cycle by cycle. Both are written at the smallest size at which
requests collide on a set, and both are checked by rumur.

``make model`` generates each verifier into ``build/model/``, compiles it
with ``-O2 -mcx16``, runs it on two threads with a limit of five minutes and
prints the states and the time. It fails when either model reports an error
or runs over the limit. ``make model-tools`` installs rumur from Debian.
``make model-faults`` checks copies in which one rule has been removed, and
passes only when each copy gives its expected counterexample (section 6).
Neither target is part of CI.

Both models carry the changes proposed in section 7. The fault switches
that restore the text of the specification show the problems that those
changes remove.

2 Message model
===============

2.1 Scope
---------

``model/lme_messages.m`` holds two operation slots (in-flight entries), the
fill and write-back entries of the miss unit, one cache set with its tag,
dirty bit and data, DRAM, and the four AXI channels with one place for each
ID. An operation is a LOOKUP or a WRITE of one of two buckets, both of which
map to the set. An operation that holds an entry locks the set, so a second
operation waits until the first completes. A hit completes a LOOKUP or
leads to the bank write of a WRITE, which is a separate step so that other
events can fall between the compare and the write. A miss takes a fill
(shared when the bucket is already being filled) and reserves a write-back
entry when the set holds a dirty bucket. The drain walk can write back the
dirty bucket whenever no operation holds the set.

DRAM serves a read at any time after its address and returns OKAY or an
error. It performs a write at any time after its data, and a write that
fails may or may not have reached DRAM. Every response can be delayed
without bound. Each datum carries its bucket and a version that every WRITE
increases, so a write into the wrong bucket or an old version is seen.

The sizes of the model are listed below.

.. table:: Message model sizes

   =================  =====  ========================================
   Parameter          Value  Note
   =================  =====  ========================================
   BUCKETS            2      both in the one set
   OPERATIONS         2      in-flight entries
   BUDGET             3      operations in one run
   FILLS              2      fill entries
   WRITEBACKS         2      write-back entries
   ERRORS             0, 1   memory errors in one run, both runs made
   =================  =====  ========================================

2.2 Properties
--------------

A message that its entry does not expect is an error. The properties are
listed below.

.. table:: Message model properties

   ==========  ==============================================================
   Check       Property
   ==========  ==============================================================
   Messages    Read data and write responses arrive only for an entry that
               sent the request. No ID carries two reads or two writes.
   Ownership   A fill never replaces a bucket that an operation which does
               not wait for that fill holds. A lane write lands in the
               bucket that it compared.
   Data        A fill returns the newest data of its bucket. The newest data
               of every bucket is in the cache, in a write-back entry or in
               DRAM at every moment.
   Order       A write never replaces newer data in DRAM with older data.
   Deadlock    From every state, a state is reachable in which every
               operation has completed and every fill and write-back entry
               is free.
   ==========  ==============================================================

Three cover properties confirm that the run reaches a fill waiting for a
write-back of its bucket, a failed write response and two write-backs of one
bucket held at once.

2.3 Left out
------------

The model has one set and one bank. It does not model the tag RAM
separately from the data, partial bucket writes, the memory link's four
transfers a bucket or the AXI beat assembly. Fills that error are answered
without a retry, as the specification states. The lock of the set is
modelled directly, and the check that provides it is covered by the
pipeline model.

3 Pipeline model
================

3.1 Scope
---------

``model/lme_pipeline.m`` advances every unit by one clock edge in each rule.
It contains the hash register with its four sources in the specified
priority, the check cycle against every held entry and every waiting
request, the issue, a lane of three stages (bank 0 read, bank 1 read,
decision), the bank write queue served by bubbles, the entries with a
reserved step pool, the wait buffer with its ties and oldest-first release,
the insert unit with its path search, its search again after 16 cycles
(modelled as any delay) and its backward commit, and the miss unit's fills.
The cache has two banks of two sets, and a fill writes back its victim when
it lands. Buckets hold one slot, the smallest size at which an insertion
displaces a key.

Each scenario fixes the table, the cache and the requests of two ports.
The arrival cycle of every request, the return cycle of every fill, the end
of each retry wait and at most one fill error are left free, so every
interleaving of these is checked. The keys and their buckets are listed
below. The set number is the index modulo 2.

.. table:: Keys of the pipeline model

   ===  =======  =======
   Key  Table 1  Table 2
   ===  =======  =======
   K0   a0       b0
   K1   a0       b1
   K2   a2       b0
   K3   a3       b1
   K4   a1       b1
   K5   a1       b2
   ===  =======  =======

The scenarios are listed below. Every request has PBA 1 or 2, and every key
already stored has PBA 0.

.. table:: Pipeline scenarios

   ====  ====================  =============================  =================================
   No.   Stored, cached        Port 0, port 1                 Covers
   ====  ====================  =============================  =================================
   0     empty, b0 not cached  WRITE K0 / WRITE K0            two first WRITEs of one key (R1)
   1     K1 a0, K2 b0, K3 b1,  WRITE K0 / DELETE K3,          a DELETE racing a two-step
         a3 not cached         LOOKUP K1                      displacement (R1, R8)
   2     K1 a0, K2 a2, a2 in   LOOKUP K1 / WRITE K2           a LOOKUP parked for its fill
         set 0 of bank 0                                      against a WRITE on its set
   3     K1 a0, K2 a2, a0 in   WRITE K1 / WRITE K2            WRITEs to different buckets of
         set 0 of bank 0                                      one set
   4     K1 a0, K2 b0, K3 b1,  WRITE K0 / WRITE K4            two insertions, one request
         K5 a1, a3 not cached                                 entry
   5     as 4                  WRITE K0 / WRITE K4            two insertions, two request
                                                              entries
   6     K1 a0, K2 a2, set 0   LOOKUP K1, WRITE K4 /          two LOOKUPs missing in one set,
         of bank 0 empty       LOOKUP K2, WRITE K2            full wait buffer
   7     as 6                  as 6, two wait places          a request passing waiting ones
                                                              (R8)
   ====  ====================  =============================  =================================

The sizes of the model are listed below.

.. table:: Pipeline model sizes

   =============  =====  ==============================================
   Parameter      Value  Note
   =============  =====  ==============================================
   REQ_ENTRIES    2      request entries (1 in scenario 4)
   LIMIT          2      steps, and entries reserved for steps
   WAIT_PLACES    1      wait buffer (2 in scenario 7)
   FILLS          2      fill entries
   QUEUE_DEPTH    3      bank write queue
   BUCKETS        4      buckets in each table, two sets a bank
   PORT_DEPTH     2      requests from each port
   =============  =====  ==============================================

3.2 Properties
--------------

The responses are checked against a serial copy of the table, to which each
request is applied when its lane decides or, for an insertion, when its last
commit write lands. The properties are listed below.

.. table:: Pipeline model properties

   ==========  ==============================================================
   Check       Property
   ==========  ==============================================================
   Placement   Every key lies in one of its own two buckets. A key that no
               held operation is writing is stored once, with the PBA of the
               serial copy, or not at all when the copy has none. A key moved
               by a commit is in one or two buckets, never in none.
   Responses   Every HIT, MISS, INSERTED, REPLACED and DELETED agrees with the
               serial copy at the point where it takes effect, and ERROR
               leaves it unchanged.
   Order       A request takes effect only after every earlier request of its
               port on the same key, except that two LOOKUPs may pass.
   Ownership   A fill never replaces a bucket that an operation which does
               not wait for that fill holds.
   Deadlock    From every state, a state is reachable in which every request
               has been answered.
   ==========  ==============================================================

Cover properties confirm that the runs reach a waiting request, a WRITE
parked for the busy insert unit, a step parked for a fill, a search started
again after a conflict, the commit of a two-step path, a failed fill and a
request that issues while an earlier one waits.

3.3 Left out
------------

The pipeline model leaves out the overflow unit and its chains. A path that
would reach the chain stops the run with an error, and no scenario reaches
one. It also leaves out the response queue and its reservations, the
input-queue credits, one-lane operation, the tag and data RAM timing
beyond the two read edges, the victim counter (a bucket has one slot) and
write-back traffic, which the message model covers. A lane decides one
cycle after its bank 1 read instead of two. Deadlock is checked as "an
answer can still be reached", so a livelock from which some schedule escapes
is not found, and the 16-cycle wait is any delay.

4 Decisions
===========

The following choices were made where the specification leaves a point
open. Each is needed for the model to pass and should be kept in the RTL.

.. table:: Decisions made in the models

   ====  ======================================================================
   No.   Decision
   ====  ======================================================================
   D1    A request that conflicts with an entry being freed at the same edge
         is released at that edge, so that its tie is not lost.
   D2    A request that conflicts only with a waiting request that has
         already been released is placed in the buffer as released. It then
         returns to the hash register after the older request.
   D3    A request tied to an entry that it conflicts with is tied to the
         lowest-numbered such entry. When released it may wait again on
         another.
   D4    A bank write goes to the set as it is at the write, without a
         second tag compare. The locks alone keep the set on the compared
         bucket.
   D5    A fill that lands copies the victim to DRAM (or to its write-back
         entry) and the whole bucket to the set in one step.
   D6    Entries of the insertion (its WRITE and its steps) are not compared
         with each other.
   D7    The drain walk may write back a dirty bucket whenever no operation
         holds the set, which includes DRAIN cleared before DRAINED is 1.
   D8    A released request is compared only with the waiting requests that
         are older than it. Otherwise a released request and a younger one
         on its sets wait for each other forever (pipeline fault 10).
   ====  ======================================================================

5 Results
=========

The results of ``make model`` are listed below. Generating and compiling
each verifier takes about 20 s more.

.. table:: Model runs

   ============  ======  =====  ======  ===========  ======
   Model         Bits a  Runs   States  Rules fired  Time
                 state                               (s)
   ============  ======  =====  ======  ===========  ======
   lme_messages  142     2      19,595  47,716       0.4
   lme_pipeline  543     16     8,177   14,844       0.8
   ============  ======  =====  ======  ===========  ======

Runs counts the start states (every scenario, with and without a memory
error). No error was found, every cover property was reached and the
deadlock property holds.

6 Fault runs
============

Each fault run sets the constant FAULT in a copy of the model under
``build/model/faults/``. A pipeline copy keeps only the scenario named below
and drops the cover properties. The runs and what rumur found are listed
below. Faults 5 to 7 of the message model and 6 to 9 of the pipeline model
restore the text of the specification (section 7). A fault run stops at its
first error, so its state count varies a little from run to run on two
threads.

.. table:: Fault runs

   ========  =====  ========  ======  ==============================================
   Model     FAULT  Scenario  States  Counterexample
   ========  =====  ========  ======  ==============================================
   messages  1      --        1,317   Whole bucket indices are compared. LOOKUPs of
                                      both buckets hold the set and miss, and the
                                      second fill replaces the first LOOKUP's bucket.
   messages  2      --        5,615   A fill is sent while the write-back of its
                                      bucket waits. The fill returns stale data.
   messages  3      --        4,445   A write-back is freed after an error response.
                                      The newest data of the bucket is lost.
   messages  4      --        4,456   Two write-backs of one bucket are on the bus.
                                      DRAM performs the older one last.
   messages  5      --        5,829   Only a write-back on the bus blocks another.
                                      A newer held write-back is sent first and the
                                      older one then overwrites it in DRAM.
   messages  6      --        11,169  A fill ignores a write-back that waits to be
                                      sent again after an error. The fill returns
                                      stale data.
   messages  7      --        19,595  Every held write-back blocks the others. Two
                                      write-backs of one bucket wait for each other.
   pipeline  1      0         108     Only steps are compared. Both WRITEs of K0 miss,
                                      share the b0 fill and both answer INSERTED.
   pipeline  2      1         337     Steps are not compared. Step 1 reads K3 in b1
                                      while DELETE K3 is in flight, and the commit
                                      moves a key that has been deleted.
   pipeline  3      2         44      A parked LOOKUP is not compared. WRITE K2 issues
                                      and the fill of a0 replaces its bucket a2.
   pipeline  4      3         64      Whole indices are compared. WRITE K1 compares,
                                      the fill of a2 for WRITE K2 lands and K1 is
                                      written into a2.
   pipeline  5      4         571     No reserved step entries. WRITE K4 takes a step
                                      entry and the second step of K0 never issues.
   pipeline  6      6         133     LOOKUP pairs do not conflict. Both LOOKUPs lock
                                      set 0 and the a2 fill replaces a0 before the
                                      LOOKUP of K1 replays.
   pipeline  7      6         3,116   A full wait buffer holds the hash register.
                                      The replay of the parked LOOKUP never issues.
   pipeline  8      5         477     Steps are compared with a WRITE parked for the
                                      insert unit. The insertion searches again
                                      forever.
   pipeline  9      4         441     A request waiting for a request entry holds the
                                      hash register. The steps of the insertion that
                                      holds the entry never issue.
   pipeline  10     7         3,203   A released request is compared with younger
                                      waiting requests. After LOOKUP K1 completes,
                                      LOOKUP K2 and WRITE K2 are released and wait
                                      for each other forever.
   ========  =====  ========  ======  ==============================================

Every counterexample is written up as a directed test in "Ouessant-LME model
counterexamples".

7 Findings against the specification
====================================

The models found six points where the specification, as written, allows a
deadlock, a livelock or lost data. Each is described with the change that
the models carry. The specification has not been changed.

7.1 Two LOOKUPs lock one set
----------------------------

Section 4.5 lets two read entries on one set pass each other, and section
4.4 locks a read entry only when its LOOKUP misses. Two LOOKUPs of different
buckets of one set, issued within the four edges before the first one
decides, therefore both become locked read entries on that set. Both park
for fills of the same set. The fill that lands second replaces the bucket
of the other LOOKUP before it replays, so it misses and fills again, and
this can repeat without bound. The statement of section 4.10 that a locked
set is never held by two operations, and that fills never wait on each
other, is then false. Pipeline fault 6 shows it.

The models make a LOOKUP conflict with a read entry that shares a set
number but not the bucket index in that bank. Entries must then keep the
index bits above the set number for LOOKUPs. Two LOOKUPs of one bucket still
pass each other and share a fill.

7.2 A full wait buffer blocks replays
-------------------------------------

Section 4.6 lets a conflicting request hold the hash register while the
buffer is full. Replays and displacement steps enter through the hash
register, so when the request waits on a parked operation, nothing can
free its entry. For example, a LOOKUP that misses on a hot key locks its
read entry, and nine further LOOKUPs of that key fill the buffer and the
hash register before the fill returns, so the replay never issues and the
slice stops. Pipeline fault 7 shows it with a buffer of one place.

The models take a request from the input queue into the hash register only
while a place in the wait buffer is free. A released request keeps its place
until it issues, so it can always wait again.

7.3 A request without an entry blocks the steps
-----------------------------------------------

Section 4.5 issues a request only if an entry of its kind is free, and
leaves it in the hash register otherwise. When the request entries are
held by the WRITE of an insertion and by WRITEs parked for the busy insert
unit, the waiting request holds the hash register, and the insertion's
next step can never reach its reserved entry. The reserved step entries of
section 4.4 do not prevent this deadlock. Pipeline fault 9 shows it with one
request entry.

The models take a request from the input queue or the wait buffer into the
hash register only while a request entry is free. A request that gives the
hash register up to replays, steps and released requests whenever one is
waiting, and returns to a holding register ahead of the input queue, would
remove the deadlocks of 7.2 and 7.3 as well. The models do not check that
form.

7.4 An insertion against a parked WRITE
---------------------------------------

Section 4.7 parks a WRITE that finds the insert unit busy, keeping its
entry. When a step of the running insertion shares a set with that entry,
the insertion frees its steps and searches again (section 4.8), but the
parked WRITE waits for the insertion to end, so the search conflicts again
forever. Pipeline fault 8 shows it with WRITE K0 parked while K4 is being
inserted. The first step of K4 moves K5 into b2, which shares set 0 of bank 1
with b0 of K0.

The models do not compare a step with the entry of a WRITE parked for the
insert unit, and let a fill replace a bucket that such an entry holds. The
WRITE reads both of its buckets again when it replays, so it holds no data
that can go stale.

7.5 Order of write-backs of one bucket
--------------------------------------

Section 4.10 sends a write-back of a bucket only while no other write-back
of it is outstanding, but does not say which of two held write-backs of one
bucket goes first. Two can be held at once when the drain walk writes back
a bucket that is written and written back again before the first completes
(DRAIN cleared before DRAINED is 1, or a write response with an error). If
"outstanding" means "on the bus", the newer one can be sent first and the
older one then overwrites it in DRAM (message fault 5). If it means "held",
the two wait for each other (message fault 7).

The models send write-backs of one bucket one at a time, oldest first, and
a write-back that waits to be sent again after an error keeps its place.

7.6 A fill after a write error
------------------------------

Section 4.10 holds a fill of a bucket while a write-back of it "waits for
its write response". After an error response, the write-back has its
response but waits to be sent again, and a fill sent then reads the old data
(message fault 6). The models hold the fill while any write-back entry holds
data of the bucket, from the capture of the victim until an OKAY response.
