==========================================
Ouessant-LME specification
==========================================

1 Design
========

Ouessant-LME is the logical map engine of the storage node controller. It maps
a 64-bit key to a 44-bit PBA held in a two-choice cuckoo table in DRAM. The
table is made of 64-byte buckets of four 128-bit slots. The top level, lme_top,
hashes each request's key to one of six identical slices and steers it there
through a 6x6 request crossbar. A slice, lme_slice, hashes the key to one
bucket in each of its two sub-tables, compares the key with the slots of both
buckets in a bucket cache, and answers. Responses return through a 6x6
response crossbar. Bucket fills and write-backs of all slices share one 256-bit
AXI4 master port. An AHB-Lite slave port holds the configuration and the
statistics. What is visible at the ports and registers is given in the
Ouessant-LME interface document, which this specification does not repeat.

The block is built in ASAP7 and closed at 909 ps (1.1 GHz) at the SS corner,
0.63 V and 100 C. It holds about 306,000 placed instances and 78 SRAM macros.
The slice is a hardened partition, signed off once and placed six times.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The following clocks are defined.

.. table:: Clocks

   =====  ============  ======  ==============================================
   Pin    Mode          Period  Clocks
   =====  ============  ======  ==============================================
   clk    func          909 ps  every flop and macro but the AHB registers
   hclk   func          2.5 ns  lme_ahb_regs and the fabric side of
                                lme_cfg_cdc
   clk    shift         10 ns   scan shift, through the chip's test-clock mux
   hclk   shift         10 ns   scan shift, through the chip's test-clock mux
   =====  ============  ======  ==============================================

clk and hclk are asynchronous. Each mode is its own timing scenario and has only
its own clocks on the two pins. In both modes the SDC clock names are ``clk``
and ``hclk``, as the limits of both levels name them. In shift mode
``scan_en`` and ``test_mode`` are held at 1 by case analysis.

2.2 Resets
----------

rst_n and hresetn are asynchronous, active low. Each enters lme_reset_sync,
which asserts its output asynchronously and releases it on the third rising
edge of its clock after the input rises. Every other flop has a synchronous
reset from that output, since ASAP7's scan flops have no asynchronous reset.
The ready and valid outputs of the core domain listed in the interface
document are the AND of their register with the synchronized reset, so they
fall as soon as the reset input falls. HREADYOUT is not among them (3.6). In
test mode the synchronizers are bypassed and the reset pin drives the logic
directly.

The core synchronizer has a copy of its last stage, which is placed beside
the AXI pins and resets lme_axi_master. The copy samples the same second
stage, so it equals the last stage in every cycle and releases on the same
edge. From the synchronizer at the spine's centre the reset gates of the AXI
handshake outputs missed setup by up to 31 ps after the clock tree.

Every register that drives a one-bit control output has a reset, axi_wlast
included, so these outputs are known after reset in a four-state simulation.
The RTL's simulation checks start only after their clock has seen the reset
asserted, because flops start at random values and the synchronized reset can
read high until the first edge.

lme_cfg_cdc contains two more reset synchronizers. u_core_reset_h, clocked by
hclk and cleared by the rst_n pin, is the fabric side's view of the core
reset. u_fabric_reset_c, clocked by clk and cleared by the hresetn pin, is the
core side's view of the fabric reset. Both are bypassed in test mode like the
others.

2.3 Reset of each domain alone
------------------------------

A core reset alone clears every core flop, the caches' valid bits and the
statistics. The request ports stop (``req_ready`` low) with the reset and stay
stopped after it until STATUS.CONFIGURED is 1. Any AXI transaction in flight is
abandoned. The fabric side sees the core reset through u_core_reset_h, keeps
its registers, and sends the whole configuration again once the core is out of
reset. AHB transfers that need the core wait meanwhile with HREADYOUT low.

A fabric reset alone clears the fabric registers, and HREADYOUT is high while
it lasts (3.6). The core keeps running on its copy. After the reset the fabric side
reads every configuration register back from the core and only then ends the
wait of the first AHB transfer.

With both resets the core waits for the configuration, and the fabric side,
which finds the core unconfigured, sends its reset values.

2.4 Configuration crossing
--------------------------

lme_cfg_cdc moves one register at a time by a four-phase request and
acknowledge. The fabric side holds ``{write, address, data}`` stable and raises
a level request. The core side synchronizes it, performs the access, holds the
read data and raises a level acknowledge. The fabric side synchronizes the
acknowledge, takes the data and drops the request, and the core drops the
acknowledge. Both levels are 0 in both reset states.

While its view of the other side's reset (2.2) is asserted, a side drops its
request or acknowledge and returns to idle. Each side's view is sent back to
the other side through a two-flop lme_sync. A side takes part in a handshake
(the fabric side starts a request, the core side accepts one) only after it
has seen, since its own reset, the other side's view of that reset released.
The core side's view of a short fabric reset can be released before its
synchronized request shows the request that the fabric reset dropped, so
after its view of a fabric reset the core side accepts a request only once it
has seen the synchronized request low (``req_low_c``). The fabric side starts
a request only while its synchronized acknowledge is low; an acknowledge
raised before a core reset shows there by the hclk edge at which the fabric
side's view of that reset is released, two edges before it can start a
request. No request issued before a reset is therefore carried out after it,
whatever the width of the reset pulse. The core side's response word and flag
(``rsp_data_q``, ``rsp_configured_q``) have no reset, so they stay stable
through a core reset while the fabric side may still see the acknowledge.

The core side keeps a configured flag, cleared by the core reset. The fabric
side sends every register followed by a final "configuration landed" access
whenever it sees the flag low, and reloads every register from the core after
its own reset when the flag is high. The core copy of the configuration
reaches the slices as register writes on each slice's configuration port.

2.5 Drain
---------

CONTROL.DRAIN stops the request ports at the top. Each slice completes what it
has accepted, then walks both cache banks set by set and writes back every
dirty bucket. It raises ``drained`` only when no entry is held, no fill or
write-back is outstanding, and its last walk of both banks ended with no lane
or insertion write to the cache since that walk started (4.12). A request
accepted before DRAIN was set can reach its slice after the walk (3.5), and
its write makes the slice walk again once it is quiet. STATUS.DRAINED is the
AND of the six slices' ``drained`` and an idle AXI port, so it reads 1 only
when every modified bucket has been written back.

3 Top level
===========

3.1 Units
---------

The top level contains the units below, laid along the spine from west to
east.

.. table:: Top-level units

   ==============  ==============  ============================================
   Unit            Module          Function
   ==============  ==============  ============================================
   Request port    lme_req_port    port register and skid buffer, x6
   Steering hash   lme_slice_hash  slice number of the key, x6
   Request xbar    lme_req_xbar    per-slice round-robin arbiter, credits
   Response xbar   lme_rsp_xbar    per-port round-robin arbiter, queues
   Registers       lme_ahb_regs    AHB-Lite slave, fabric registers
   Crossing        lme_cfg_cdc     configuration and statistics crossing
   Memory port     lme_axi_master  AXI4 master, ID routing, beat assembly
   Reset           lme_reset_sync  reset synchronizer, x4
   Synchronizer    lme_sync        two-flop synchronizer
   Clock gate      lme_clock_gate  ICG wrapper with test enable
   Slice           lme_slice       x6
   ==============  ==============  ============================================

3.2 Links
---------

Each link between the west end and a slice, and between a slice and the memory
port, is a registered bus with credit flow control. The sender registers the
transfer, the wires cross the spine in one cycle, and the receiver writes it
into a queue of four entries. The receiver returns one credit pulse, from a
register, for each entry it frees. The sender starts with four credits. No
combinational path crosses a link.

3.3 Latency budget
------------------

The edges of a cached LOOKUP are counted from the edge that accepts the
request. The stages are listed below, and none may be added.

.. table:: Lookup pipeline

   ====  ==========  ==================================================
   Edge  Place       Register written
   ====  ==========  ==================================================
   0     west end    port register (lme_req_port)
   1     west end    steering hash, slice number (lme_slice_hash)
   2     west end    request crossbar output (lme_req_xbar)
   3     slice edge  slice input queue
   4     slice       hash register: both bucket indices
   5     slice       issue register, after the pending-insert check
   6     macros      table-1 bucket, its tag and its chain head read
   7     slice       table-1 read data, one register a slot
   8     slice       table-1 key and tag compare
   9     slice       table-1 hit select, response build
   10    slice edge  slice output register
   11    west end    response crossbar queue
   12    west end    port output register, rsp_valid high
   ====  ==========  ==================================================

The table-2 bucket is read one edge later (7), so its response is in the port
output register at edge 13. A response transfers at edge 13 (table 1) or 14
(table 2) at the earliest.

3.4 Memory port
---------------

A slice's memory link carries 128 bits each way. A write-back is four link
transfers, the first carrying the address. lme_axi_master assembles two 256-bit
beats from them, slot 0 and 1 in the first beat. Reads return two beats, which
it splits into four link transfers. The AXI ID is ``{slice, link ID}``, and the
link ID is the slice's fill, write-back or overflow entry. Read and write
address channels are arbitrated round-robin over the slices. Write data
follows the write addresses in order.

The write data of a burst can reach the AXI port before its address has been
accepted, which AXI4 allows. Every AXI valid and the address and data it
qualifies come straight from a register, and a skid register behind the AR, AW
and W registers keeps the AXI readies away from the arbiters. Read data and
write responses are taken into one hold register each and sent to the slice
named by the upper three ID bits. A read beat leaves as two link transfers in
consecutive cycles while the slice has credit, so read data reaches the slices
at one beat every two cycles at most. A write response waiting for the same
slice goes first only between two read beats. STATUS counts the AXI port idle
when every link queue and channel register is empty, every credit is back and
no read or write is outstanding.

3.5 Request and response paths
------------------------------

The request port register and the steering hash register each have a skid
register behind them. A skid fills only while the stage after it is stalled,
so an uncontended request keeps the edges of 3.3, and every ready is a
register output. ``req_ready`` rises only once STATUS.CONFIGURED is 1 and
falls one cycle after DRAIN is set. Requests accepted before that are
completed. A request waits in the hash register until its slice has a credit,
and the request behind it on that port waits too.

Each slice's request arbiter and each port's response arbiter is round-robin
and starts after the last input that it served. A response waits at the head
of its slice's queue until its port register is free, so one stalled response
port can hold responses of that slice to other ports. The port register also
has a skid, which keeps ``rsp_ready`` away from the arbiters.

3.6 Registers
-------------

lme_ahb_regs holds the configuration registers and answers reads of them and
of CAPABILITY without wait states. Reads of STATUS and the statistics, and
writes to CONTROL, TABLE and the slice registers, wait until the core side has
taken them. A write to a read-only or unmapped address completes after one
wait state and does not cross. Unimplemented bits are stored as 0 and read as
0. TABLE keeps BITS and LIMIT as written, and the slices clamp them.
CAPABILITY.LANES is a constant of lme_top, because lme_slice is a hardened
block, and it must follow the default of the slice's LANES parameter.

Every NONSEQ or SEQ transfer to the block waits while the crossing is
resending or reloading the configuration, and while the core is in reset.
HREADYOUT is low only in the data phase of a NONSEQ or SEQ transfer that
waits, so IDLE and BUSY transfers get a zero-wait OKAY response, also in the
first cycles after reset. While hresetn is low, HREADYOUT is high from the
first rising edge of hclk after power-up, unless a master starts a transfer
then (interface, section 7.1); busy_q and reset_phase_q have no asynchronous
reset, so before that edge it can be low.

An address phase at any edge after hresetn rises is accepted. While the
fabric logic is still in reset, which ends on the third edge, the transfer is
held with wait states as long as HREADY stays low and is served once the
logic is ready. Until the synchronizer's second stage releases, the hold also
needs an address phase at the edge before (``reset_phase_q``), so the busy
flag cannot keep its power-up value, or a transfer cut by the reset, through
a reset in which HREADY never rises. A transfer whose address phase comes
while hresetn is low, which AHB does not allow, ends after at most two wait
states with OKAY and has no effect.

3.7 Crossing sequence
---------------------

The fabric side of lme_cfg_cdc moves one access at a time. It starts the next
access only when the acknowledge of the last one has fallen. The accesses are
listed below.

.. table:: Crossing accesses

   ======  ================================================================
   Access  Effect in the core
   ======  ================================================================
   READ    returns a register, or the STATUS or statistics word, with the
           core's CONFIGURED flag
   WRITE   writes the core copy and, for TABLE and the slice registers,
           sends it to the slices on ``cfg_valid``
   BEGIN   clears CONFIGURED and notes that a resend has started
   LANDED  sets CONFIGURED if a BEGIN has arrived since the core reset,
           and returns the result
   ======  ================================================================

The core keeps its own copy of CONTROL, TABLE and the 42 slice registers,
which the reload reads back. A resend is a BEGIN, a WRITE of CONTROL, TABLE
and the seven registers of slices 0 to 5 in that order, and a LANDED. A
LANDED that returns 0 means that the core was reset during the resend, which
then starts again.

After its own reset the fabric side first reads STATUS. If the core is
configured, it reloads every configuration register from the core copy. If
the core is not configured, or if a reload read finds it unconfigured, both
sides have been reset, so the fabric registers return to their reset values
and are resent. While the fabric side is ready it resends the whole
configuration whenever it sees CONFIGURED low, and it does so after every
core reset that it sees.

3.8 Drain status
----------------

STATUS.DRAINED is 1 when DRAIN is set, every slice reports ``drained``, the
AXI port is idle and the top's own paths are empty. Those are the request
port, hash and crossbar registers with all request credits back, the response
queues and the response port registers. A response held at a port by a low
``rsp_ready`` therefore keeps DRAINED at 0. The status is registered once
before it is read.

4 Slice
=======

4.1 Ports
---------

The ports of lme_slice are listed below. Signal pins lie on the spine-facing
edge.

.. table:: Ports of lme_slice

   ============  =====  =====  ===============================================
   Port          Dir    Width  Function
   ============  =====  =====  ===============================================
   clk           in     1      core clock
   rst_n         in     1      synchronous reset from the top's synchronizer
   in_valid      in     1      request link
   in_data       in     131    ``{port[2:0], request[127:0]}``
   in_credit     out    1      one pulse a freed input-queue entry
   out_valid     out    1      response link
   out_data      out    67     ``{port[2:0], response[63:0]}``
   out_credit    in     1      one pulse a freed top queue entry
   mreq_valid    out    1      memory request link
   mreq_write    out    1      1 for a write-back beat, 0 for a read
   mreq_id       out    4      link ID
   mreq_addr     out    40     64-byte aligned address, first beat
   mreq_data     out    128    write data, one slot a beat
   mreq_last     out    1      last beat of a write, 1 on a read
   mreq_credit   in     1
   mrsp_valid    in     1      memory response link
   mrsp_write    in     1      1 for a write response, 0 for read data
   mrsp_id       in     4
   mrsp_data     in     128    read data, one slot a beat
   mrsp_err      in     1      SLVERR or DECERR
   mrsp_last     in     1      last beat of a read, 1 on a write response
   mrsp_credit   out    1
   cfg_valid     in     1      configuration write
   cfg_addr      in     3      0 TABLE, 1 T1_BASE_LO, 2 T1_BASE_HI,
                               3 T2_BASE_LO, 4 T2_BASE_HI, 5 OVF_BASE_LO,
                               6 OVF_BASE_HI, 7 OVF_RECORDS
   cfg_data      in     32
   drain         in     1      CONTROL.DRAIN
   drained       out    1
   stat_addr     in     3      statistics counter number
   stat_data     out    32     that counter, one cycle later
   scan_en       in     1
   test_mode     in     1
   scan_in       in     4
   scan_out      out    4
   ============  =====  =====  ===============================================

4.2 Units
---------

The slice contains the units below. LANES is 1 or 2.

.. table:: Slice units

   ==============  =================  =========================================
   Unit            Module             Function
   ==============  =================  =========================================
   Ingress         lme_ingress        input queue, hash, entries, pending-
                                      insert check, wait buffer, replay, issue
   Lanes           lme_lane x LANES   bucket reads, tag and key compare,
                                      decision
   Bucket cache    lme_bucket_cache   two banks, tags, chain heads, write
                                      queue, drain walk
   Insert unit     lme_insert         displacement path search and commit
   Overflow        lme_overflow       chain walks and appends
   Miss unit       lme_miss           8 fills, 4 write-backs, memory link
   Registers       lme_slice_cfg      configuration copy, statistics
   ==============  =================  =========================================

4.3 Issue and lanes
-------------------

Bank 0 caches sub-table 1 and bank 1 sub-table 2. A request that issues at an
edge reads bank 0 at the next macro edge and bank 1 at the one after. With two
lanes, lane ``n`` takes the requests that issue on edges of parity ``n``, so
each bank is read by at most one lane an edge. With one lane, a request issues
only on an edge that follows one without an issue, on either parity, so an
isolated request issues at once. The ingress issues at most one request an
edge. The slice is built with one lane (7.1).

A bank write needs the bank's macros free. The bucket cache asks the ingress
for a bubble, and the ingress then issues nothing at that edge, which frees
bank 0 at the next macro edge and bank 1 at the one after. Each bubble serves
one write to each bank.

4.4 In-flight entries
---------------------

The slice has 32 in-flight entries in flops. Entries 0 to 23 are taken by
requests at issue, one each. Entries 24 to 31 are taken only by the steps of
the one insertion in progress, which can never need more than eight since the
limit is at most 8. An entry records the request (key, PBA, op, tag, port and
flags) and its two set numbers: the low eight bits of the table-1 index (bank
0) and of the table-2 index (bank 1). The request is kept there while the entry
is held, so a unit that parks a request holds only its entry number. A step
entry keeps only the key and the PBA, because a step is always a WRITE with tag
and port 0.

An entry is one of three kinds. A LOOKUP holds a read entry. A WRITE, a DELETE
and a displacement step hold a write entry. A read entry becomes a locked read
entry when its LOOKUP misses in the cache. An entry is freed as follows.

* A LOOKUP that completes in its lane, at its decision.
* A request that writes a bank, when the bucket cache performs its last write.
* A request answered by the insert or overflow unit, with its response.
* A request answered with ERROR, with its response.

4.5 Pending-insert check
------------------------

Requests reach the hash register from four sources, in this priority: replays
of parked requests, displacement steps, requests released from the wait buffer,
and the input queue. The hash register holds both bucket indices. During the
next cycle the request is compared with every valid entry and every waiting
request. Two operations conflict when they share a set number in either bank
and at least one of them is a WRITE, DELETE or step, or the entry is a locked
read entry. Set numbers are compared rather than whole indices, because the
cache is indexed by them and two operations must never lock one set.

An entry taken at the edge that ends the check cycle belongs to the request
issued there, which is the request checked one cycle earlier, so every entry is
in the comparison. A request that conflicts with neither an entry nor a waiting
request issues, if an entry of its kind is free, the lane phase allows, no
bubble is asked for and the response queue can take its response. A request
that conflicts goes to the wait buffer.

A replay already holds its entry and skips the check. A displacement step is
compared with every entry except those of its own insertion and those of
requests parked for the busy insert unit, which hold no read data and read
their buckets again when they replay. When a step conflicts, it does not wait:
the insertion releases its steps and searches again (4.8).

A LOOKUP that misses becomes a locked read entry only if no other locked or
write entry holds one of its sets. Otherwise it asks for no fill and replays
when that entry is freed. Two LOOKUPs that issued before either missed can
share a set, and without this rule each would fill over the other's bucket
before it replays, without bound.

4.6 Wait buffer
---------------

The wait buffer holds eight requests. Each is tied to the entry it conflicted
with, or, when it only conflicted with a waiting request, to that request's
entry. When an entry is freed, every request tied to it is released, and
released requests return to the hash register oldest first. A released request
is checked again, and may wait again. Since waiting requests are part of the
check, a later request on the same sets can never pass an earlier one. A
released request is compared only with waiting requests older than itself,
because a released request and a younger one on the same set would otherwise
wait for each other.

A request that can neither issue nor wait never holds the hash register while a
replay, a step or a released request is pending (4.12). A full wait buffer, or
all 24 request entries held, would otherwise keep out the very replay or step
that frees them.

4.7 Lane decision
-----------------

A lane reads both buckets and their tags. A bucket is cached when its tag is
valid and equals the index bits above the set number. The lane then decides as
follows, where found means that a valid slot of a cached bucket holds the key.

.. table:: Lane decision

   =========  ==========================================  =====================
   Op         Condition                                   Action
   =========  ==========================================  =====================
   LOOKUP     found in bucket 1                           HIT at edge 9
   LOOKUP     found in bucket 2                           HIT at edge 10
   any        not found, a bucket not cached              park for fills
   LOOKUP,    both cached, not found, chain head valid    park for the
   DELETE,    and the chain not yet walked                overflow unit
   WRITE
   LOOKUP     both cached, not found                      MISS
   DELETE     found                                       clear the slot,
                                                          DELETED
   DELETE     both cached, not found                      MISS
   WRITE      found                                       new PBA, REPLACED
   WRITE      not found, free slot in bucket 1 or 2       fill the lowest free
                                                          slot, bucket 1
                                                          first, INSERTED
   WRITE      not found, both full                        park for the insert
                                                          unit
   step       destination not cached                      park for a fill
   step       destination cached                          report to the insert
                                                          unit
   =========  ==========================================  =====================

A key is stored in at most one slot of the table and its chains, so the first
match ends the search. Every write to a slot sets its bucket's dirty bit.

A request parked for a unit that is busy or full is marked to retry, and
replays when that unit frees a resource. A parked request keeps its entry
throughout.

4.8 Insert unit
---------------

The insert unit serves one insertion at a time. It first finds the whole path,
then commits it from the end backwards.

Search: step 1 takes the victim in bucket 1 (table 1) at the slot given by a
two-bit counter that advances at every victim choice. A step moves its victim
to the victim's bucket in the other table. The insert unit hashes the victim
and issues the step through the ingress, taking a step entry whose sets are the
source and destination sets. The lane reports the destination bucket. If it has
a free slot the path is complete. Otherwise the next victim is chosen there and
the search continues, up to LIMIT steps. The search takes the LIMIT in force
when it starts and keeps it to its end, so it never goes past that limit,
whatever TABLE writes arrive meanwhile. Each step is recorded in the context
memory: victim key and PBA, source bank, set and slot.

The search ends early, and the last victim goes to the overflow chain, when a
step's destination set is already on the path. It also ends so when the
step's destination bucket is not cached and another entry of the same
insertion holds its set. The ingress marks such a step, and the lane reports
it without a fill, because the fill would evict a bucket that the insertion
holds and the commit would then write that bucket's slot with the wrong tag. With LIMIT 0 the written key
itself goes to the overflow chain. When a step conflicts at the check, the
insertion frees its step entries, waits 16 cycles and searches again from step
1 with the LIMIT in force at the restart, because waiting while holding
entries could deadlock against the other operation. A memory error on a fill
for a step frees every entry of the insertion and answers ERROR, so the table
is unchanged.

Commit: if the path ended at the limit, the last victim is first appended to
its chain (4.9). A failed append answers ERROR and leaves the table unchanged.
Then, from the last step to the first, each victim is written into its
destination slot: the free slot for the last, the previous victim's source slot
for the others. Finally the written key goes into the first victim's source
slot. During the commit a moved key is in two buckets for a moment, never in
none. The response is INSERTED, or OVERFLOWED if a key went to a chain, and
every entry of the insertion is freed after the last bank write.

4.9 Overflow unit
-----------------

The chain heads are one fakeram_256x64, indexed by the table-1 set number of
the keys in the chain. A head holds bits [39:6] of the first record's address
and a valid bit. The lanes read the head with bank 0.

The overflow unit serves one request at a time. A walk reads records through
the memory link from the head until the key is found or the chain ends. Then:
a LOOKUP answers HIT or MISS; a DELETE writes the record back with the slot
invalid and answers DELETED, or MISS; a WRITE that finds the key writes the
record back with the new PBA and answers REPLACED; a WRITE that does not find
it is replayed with its chain marked as walked, and the lane then inserts it as
usual. An append writes a new record at the next free record address, whose
next field is the old head, then the head record that keeps the new head in
DRAM, and only then writes the new head into the macro. Records are never
freed. A failed record read answers ERROR. A record write that fails, be it a
chain record written back by a WRITE or DELETE that found its key, the new
record of an append or a head record, is sent again until its response is
OKAY, like a write-back, because a write answered with an error may still
have changed DRAM. The request is then answered as it would be without the
error.

The macro has no reset. After reset the unit writes every head to zero, one set
in each cycle that the ingress leaves free of bank-0 reads, and asks for such
cycles with ``bubble_req``. Until the last head is written, the head that the
lanes read is forced to zero, which is an empty chain, and no work is taken.
The clear therefore takes at least 256 cycles. The unit reads and writes the
macro itself only in a free bank-0 cycle.

A walk starts from the head word that the lane read. A record matches when its
slot 0 is valid and holds the key, and bit 34 of slot 1 says whether another
record follows. A record written back carries slot 0 with the change, slot 1
as read and zeros elsewhere. A request with op 3 is answered ERROR without a
memory access. The entry is reported done after its response has left, and a
WRITE that does not find its key is reported for replay without a response.

An append first checks that a record is left (32 + r below OVF_RECORDS), and
reports an error at once if none is. It reads the old head in a free bank-0
cycle and the set's head record at ``OVF_BASE + 64*(set/8)``, then writes the
chain record at ``OVF_BASE + 64*(32 + r)``. After an OKAY write response it
writes the head record back with the set's word replaced and the new count in
the even words, and after that OKAY it writes the new head into the macro in
another free cycle. The record count r advances only then. A failed head record
read answers ERROR and leaves the chains, the head area and the count
unchanged. Once that read has succeeded the append always completes, because
both of its writes are sent again until OKAY, so the new record is never left
outside every chain. The head record is read back rather than built from the
macro because it holds seven other heads. It waits in the miss unit's record
buffer, which the chain record write does not touch, so the write-back needs
no buffer of its own.

A configuration write to cfg_addr 7 (OVF_RECORDS) marks the heads for loading,
which starts when the unit is idle. The resend after a core reset writes it
after the base registers. With OVF_RECORDS above 32 the unit reads the 32
head records one at a time, writes their eight heads into the macro in free
bank-0 cycles, and takes the largest count as r. A read that fails is sent
again. A configuration write during a load makes the load run once more when it
ends. While a load is marked or running, ``heads_valid`` is low, the slice
issues nothing and the unit takes no job. When the load ends the unit pulses
``done_valid`` without flags, which wakes requests parked on a refused walk.
Because the top resends the configuration after a core reset, chains written
before the reset are found again. A chain that loops, which only a damaged
record area can produce, is walked without end.

4.10 Miss unit
--------------

The miss unit has 8 fill entries and 4 write-back entries. A parked request
takes one fill entry for each bucket that it needs, and a fill of a bucket
already being filled is shared. When the set's bucket is valid and dirty, the
fill also takes a write-back entry. The lane has already read the victim, so
its write-back is queued at once. The fill request carries the cache tags of
the wanted buckets and of the victims, and the miss unit forms every bucket
address from its table's base, the cache tag and the set. A
fill lands by writing the whole bucket and its tag in one bank write. The
requests waiting on a fill replay when their last fill lands. A fill that
returns an error writes nothing, and its requests are answered ERROR.

A fill of a bucket is not sent while any write-back entry holds data of that
bucket, from the victim's capture until its OKAY response, because a write-back
waiting to be sent again after an error still holds the newest data. Write-backs
of one bucket are sent one at a time, oldest first, and a write-back waiting to
be sent again keeps its place, so DRAM never goes back to older data. A
write-back keeps its data until its write response is OKAY and sends it again
after an error.

A set can only be replaced by a fill for an entry that holds it. Since a
locked set is never held by two operations (4.5), fills never wait on each
other.

A fill request is taken whole or not at all. It is refused when the fill or
write-back entries that it needs are not free, when a needed set has a fill of
another bucket pending, or when the fill that it would share is in its last
cycle. A refused request changes nothing and retries after the next
``resource_free`` pulse, which follows every freed fill or write-back entry.
The ingress sees the refusal one cycle late, to keep ``fill_accept`` off its
entry flags, and replays the request at once if ``resource_free`` was high in
either cycle. The drain walk's write-back is taken only in a cycle without a
fill request.

The victims' data does not travel with the fill request. At the lane decision,
one cycle ahead of the request, the first free write-back entry that no pending
request has reserved captures the victim of bank 0 (or of bank 1 if only that
one is dirty), and the second such entry the victim of bank 1. Every decision
with a dirty victim captures, and a decision that sends a fill request reserves
those entries for it, so the write-back entries' clock enables depend on
neither the decision nor the acceptance, and the fill request register holds
no bucket data. A request whose victim found no entry at its decision is
refused. A refused or absent request only leaves data in free entries.

Read data waits for its landing in one of four buffers. A read is sent only
when a buffer is free, so at most four reads are in flight. Every response
has its place reserved in a buffer, a write-back entry or the record buffer,
so the miss unit takes one response transfer a cycle and returns its credit
two cycles after the transfer arrived. Read data and write responses never
wait for each other, and a stalled landing holds up nothing else.

The link IDs are listed below. The next sender is chosen round-robin among the
ready ones a cycle before it sends, and the four beats of a write go back to
back.

.. table:: Link IDs of the miss unit

   =======  ==========================================
   ID       Use
   =======  ==========================================
   0 to 7   fill entries
   8 to 11  write-back entries
   12       record access of the overflow unit
   =======  ==========================================

Write-backs of one bucket are sent in the order in which they were taken, each
after the previous one has had an OKAY response. A fill waits for every
write-back of its bucket taken before it, queued or in flight.

Each request waiting on fills gets one pulse when its last fill ends:
``replay_mask`` if every fill landed, ``error_mask`` if any read failed. A
landing writes the tag word with dirty 0, valid 1 and the tag bits.

The overflow unit makes one record access at a time. A record read returns the
whole record with ``orec_done``. The miss unit sends each record access once
and returns an error with ``orec_done``, and the overflow unit sends a failed
record write again (4.9). The next access is taken only after ``orec_done``,
so a record read never passes a record write. The beats of a record write are
sent from ``orec_wdata``, which the overflow unit holds from the request until
``orec_done``.

FILLS counts each bucket or record read whose beats all arrived without error.
MEM_ERRORS counts each read with an error on any beat and each write response
with an error, retries included.

4.11 Response queue
-------------------

Lanes, the insert unit, the overflow unit and the miss unit answer through one
response queue of eight entries ahead of the slice output register. An empty
queue is bypassed, so an isolated hit meets edge 10. The ingress reserves a
place for every request it issues and releases it when the lane answers or
parks the request. The units answer only into unreserved places.

4.12 Implementation rules
-------------------------

After reset the bucket cache writes every tag of both banks to zero, one set
an edge, while the overflow unit clears its chain heads. The ingress issues
nothing until both are done and no head load is marked or running, but the
input queue takes requests meanwhile.

A request with op 3 takes a read entry, conflicts with nothing and is answered
ERROR by its lane at edge 9. A WRITE or DELETE that writes a bank is answered
at its decision, and its entry stays held until the bucket cache has performed
the write.

The lanes and the insert unit write the banks through a queue of eight bank
writes. The bucket cache asks for a bubble while the queue holds a write or a
fill waits to land. The insert unit adds a write only while fewer than two are
queued, which leaves room for the writes of requests already in the lanes. A
fill lands in a free bank cycle in which the queue writes neither bank, so at
most one bank is written on an edge and the two banks of a slot share one
write-data bus (6.1).

A request that can neither issue nor wait gives up the hash register when a
replay or a step is pending, or, if it came from the input queue, when a
released request is pending. A request from the input queue is then held in a
spill register of one request, ahead of the queue, and a released request goes
back to its wait slot. Otherwise a request could hold up the replay of the very
entry that it waits for.

A released request keeps its wait slot until it issues, and it is compared
only with the waiting requests older than itself. It keeps its age when it
waits again. A waiting request is released in the cycle after its entry is
freed.

A LOOKUP that misses compares both of its sets with every locked entry. If
none matches, it becomes a locked read entry and asks for its fills. If one
matches, it asks for no fill and replays in the cycle after that entry is
freed. A request refused by the miss, overflow or insert unit in the cycle in
which that unit frees a resource replays at once.

The insert unit records step ``n`` at address ``n`` of its context memory. The
path checked for an early end holds bucket 1 of the WRITE and the destination
bucket of every earlier step, compared by bank and set. A step also passes the
entries of requests that wait for the insert unit to become free, because
those requests hold no read data and replay only after the insertion has
ended. Without this rule such a request and the insertion would wait on each
other. After a step conflict the unit frees its step entries, stays reserved
for its WRITE for 16 cycles and then replays it, so the WRITE reads both
buckets again and the search restarts at step 1. The WRITE's own bank write is
the last one of a commit and frees its entry. The step entries are freed when
that write has been performed, and the response follows.

The drain walk starts when DRAIN is 1, the walk-done flag is low and the slice
holds no entry, no queued bank write and no outstanding fill or write-back. It
holds a bubble throughout. For each set of bank 0 and then of bank 1 it reads
the tag and the slots. A valid and dirty bucket is handed to the miss unit as
a write-back, and its tag is then written again with the dirty bit clear. The
walk-done flag is set when a walk of both banks ends with no lane or insert
write to the cache since the walk started. Any such write, during a walk or
after it, clears the flag, so a further walk starts once the slice is quiet
again and writes back the buckets written since. ``drained`` is the flag while
the slice is idle, and falls with DRAIN, which also clears the flag and stops
a walk. A slice whose banks have taken no lane or insert write since reset or
since its last walk started has no dirty bucket and sets the flag without a
walk, so after a core reset DRAINED waits only for the head load (4.9).

LOOKUPS, HITS, WRITES and DELETES count responses as they leave the slice
output register. MEM_ERRORS counts the error pulses of the miss unit, which
sees every memory response.

5 Memories
==========

Every memory is a kit macro behind a wrapper, lme_sram_DEPTHxWIDTH. The table
gives their use in each slice.

.. table:: Memories

   ==================  ==========================  ===  ===============
   Macro               Use                         Qty  Size (um)
   ==================  ==========================  ===  ===============
   fakeram_256x128     bucket slot, one a slot     8    16.72 x 84.0
                       and bank
   fakeram7_256x32     cache tags, one a bank      2    8.36 x 42.0
   fakeram_256x64      chain heads                 1    16.72 x 42.0
   fakeram7_128x64     insertion context, two      2    16.72 x 21.6
                       halves of 128 bits
   ==================  ==========================  ===  ===============

A macro's read data is valid only in the cycle after an edge at which its
ce is high, and the kit's model makes it unknown after an edge with ce low.
Every user registers it in that cycle, or reads the macro again in each cycle
that the data waits, as the drain walk and the insert unit's commit do.

The macros have typical-only timing views. They are timed with a 10% derate,
and every power, IR-drop or timing figure that rests on them is an estimate.
fakeram7_128x64 ships no behavioural model, so the testbench uses the
project's own.

6 Floorplan and budgets
=======================

6.1 Slice outline
-----------------

The slice's bucket data macros stand in one row along the north edge. Each
slot has one fakeram_256x128 in each bank, and the two stand either side of a
pin channel. Bank 0 is turned R180 and bank 1 mirrored MX, so both pin edges
face the channel, and the clock, enable and address pins, which the LEF puts
at the top of the pin edge, come to the channel's lower end beside the logic.
The two banks of a slot share one write-data bus, because at most one bank is
written on each edge. A channel thus carries 128 write and 256 read wires and
about 20 address and control wires, and it is 12 um wide, the most that a
plain channel may take.

The row needs less than the core's width. It stands flush with the core's
west edge, and the width left over forms a logic strip in the north-east
corner, next to the miss unit and the memory link. A strip of this width
keeps its rows long enough for taps, which two narrow strips at both ends of
the row would not. The widths are listed below.

.. table:: Width of the slice

   ===============================================  ==========
   Item                                             Width (um)
   ===============================================  ==========
   Slot pair, 2 x 16.72 and a 12.0 channel          45.44
   Row of four slot pairs                           181.76
   Logic strip east of the row                      21.28
   Core, 3760 sites of 0.054                        203.04
   Die, with 1.08 between core and die              205.20
   ===============================================  ==========

The width is set by the top's outline (section 6.4), whose die must be near
4:3. Three slices and two channels of 11.664 um, with the ring, span 644.98
um, and two rows with the spine and the ring span 482.76 um, a ratio of 1.34.

The height follows from the placed area at 62% utilization. The placed area
is taken after the scan swap and the placement's repair, because the scan
flops are a quarter larger than the flops that synthesis maps and repair adds
buffers. The figures below are those of the RTL at its freeze (section 6.11),
placed with LANES = 1 (run 017).

.. table:: Area of the slice at RTL freeze

   =================================================  ===========
   Item                                               Area (um2)
   =================================================  ===========
   13 macros                                          13,363
   Placed cells with scan, repair and taps (70,507)   11,616
   Placed total                                       24,979
   Core at 62%                                        40,289
   Core as built, 203.04 x 197.37                     40,074
   =================================================  ===========

The core is 731 rows of 0.27 um, 197.37 um, and the die is 205.20 x 198.45
um. The placement fills 62.3% of the core as built, within the outline
check's 3 points of 62%, so the outline of run 009 stands at the freeze. A
core of 40,289 um2 at the fixed width of 203.04 um would be 198.43 um high,
four rows more. The synthesized netlist has 60,676 cells.

The core stands 1.08 um inside the die on the east and west and 0.54 um on
the north and south, so that the rails end short of the die's edge and the
slice has supply pins on M6 only.

6.2 Slice port budgets
----------------------

Every link between the top and a slice is registered on both sides and takes
one cycle (section 3.2). The cycle is shared between the top, which launches
or captures the transfer at its end of the spine and drives it along the
spine, and the slice, which carries it between its pin and its register. The
top takes 60% of the period, since its part includes a few hundred um of
spine. The budgets count from the mean clock arrival at the slice's registers
and are derived below.

.. table:: Link budget at 909 ps

   ======================================  ===========
   Item                                    Time (ps)
   ======================================  ===========
   Period                                  909
   Setup uncertainty                       27
   Top's share, the port delay             545
   Slice's share, pin to register          337
   ======================================  ===========

The reset input has a budget of its own. Its register at the top stands by the
clock root at the spine's centre, where the slice's reset pin is nearest, and
the slice needs the larger part of the cycle to spread the reset to every
register.

The minimum delays follow from flat timing at FF, where the top's launch
registers and wires are known. A slice input's earliest arrival after the
mean clock arrival at that slice's registers is taken at the output of the
top's cell that drives it, which leaves out the top's wire to the pin and
so errs early. The flat timing check reads each minimum from the slice's
constraints and fails where a slice input arrives before it. The least
arrival over the six slices was measured on two builds of the top, that of
run 025 and build D of run 027, and the lower of the two, less a margin of
10 ps, rounded down to 5 ps, is the group's minimum. The margin covers part
of the spread between builds of the top, whose registers and wires move
with each build (up to 16 ps between these two), and the 4 to 6 ps by which
flat timing can read a slice's hold worse than the slice alone.

.. table:: Minimum input budgets from flat timing at FF

   ==========================================  =======  =======  ========  ========
   Inputs                                      Run 025  Run 027  Less      Minimum
                                               (ps)     (ps)     10 ps     (ps)
   ==========================================  =======  =======  ========  ========
   in_valid, in_data, out_credit (ring)        33.1     34.4     23.1      20
   cfg\_\* (configuration)                      31.8     17.4     7.4       5
   stat_addr (statistics address)              30.0     36.6     20.0      20
   drain                                       59.1     43.3     33.3      30
   mrsp\_\*, mreq_credit (memory)               22.1     15.9     5.9       0
   ==========================================  =======  =======  ========  ========

The memory inputs keep 0 ps, since their minimum would be small. Every
budget is listed below.

.. table:: Port budgets of the slice

   ==================================================  =====  ========  ========
   Ports                                               Mode   Max (ps)  Min (ps)
   ==================================================  =====  ========  ========
   in_valid, in_data, out_credit                       func   545       20
   out_valid, out_data, in_credit (outputs)            func   545       0
   mreq\_\*, mrsp\_\*                                   func   545       0
   cfg\_\*                                             func   545       5
   stat_addr                                           func   545       20
   drain                                               func   545       30
   stat_data, drained                                  func   545       0
   scan_in, scan_out, test_mode                        func   545       0
   rst_n                                               func   364       0
   in_valid, in_data, out_credit, stat_addr            shift  6,000     20
   cfg\_\*                                             shift  6,000     5
   drain                                               shift  6,000     30
   every other port                                    shift  6,000     0
   ==================================================  =====  ========  ========

Where the minimum is 0, the slice holds its inputs' hold time without help
from the top. Where it is larger, the top's timing with the slice's views
and the flat timing check hold the top to it. In func mode scan_en is held
at 0, so the scan enable tree is timed in shift mode only. In shift mode the
links keep the same split of the 10 ns scan clock. Every input is driven by
a BUFx4_ASAP7_75t_L and every output drives 4 fF, as at the top's ports.

6.3 Slice macros, pins, grid and scan
-------------------------------------

The macros are placed by the following rules, with the macros found by their
master and their bank and slot numbers read from their instance names.

.. table:: Macro placement in the slice

   ==================  ===  ===========================================  ========
   Macro               Qty  Place                                        Turned
   ==================  ===  ===========================================  ========
   fakeram_256x128     8    north row from the west edge, slot pairs     R180, MX
                            across 12 um channels
   fakeram7_256x32     2    below the row's centre, 6 um apart           R180, MX
   fakeram_256x64      1    west edge of the logic band                  R180
   fakeram7_128x64     2    east edge of the logic band, stacked         MX, R0
   ==================  ===  ===========================================  ========

The chain-head macro's pins face east into the overflow logic, and the two
context macros' pins face west into the insert unit. The context macros are
turned so that their clock pins meet at the line between them. Rows are cut 2
um around every macro, and a soft blockage over each pin channel keeps the
global placement out of it.

Every signal pin is on the south edge, which faces the spine in both rows of
the top. The pins are on M5, between the grid's M5 straps, and are grouped by
interface as follows.

.. table:: Pin regions on the south edge

   ===================================================  ==============
   Ports                                                x (um)
   ===================================================  ==============
   Request and response links (in\_\*, out\_\*)         2 to 64
   Configuration and drain (cfg\_\*, drain, drained)    66 to 100.6
   Clock (clk)                                          101.6 to 103.6
   Statistics, reset, test (stat\_\*, rst_n, scan\_\*)  104.6 to 118
   Memory link (mreq\_\*, mrsp\_\*)                     120 to 203.2
   ===================================================  ==============

The grid has M1 and M2 rails on every row, M5 straps 0.12 um wide and M6
straps 0.288 um wide, both at a 5.4 um pitch. The M6 straps are the slice's
supply pins, which the top reaches from M8 and M9. The macros' M4 supply bars
are joined to the M5 straps that cross them.

Every flop is swapped for its scan twin after the floorplan and stitched
after global placement into four chains on clk. The chains take four strips
of equal flop count from west to east, and each runs in a serpentine through
5 um bands from the south edge up. SDFH has only an inverted output, so each
stage inverts the shifted data. The last flop of a chain drives its scan_out
port through a buffer, and no chain ends on the first stage of a
synchronizer.

The slice's clock tree starts at its clk pin and is built of LVT buffers
from BUFx4f to BUFx12f, with the clock wires estimated at M5 resistance.
Each group of macro clock pins (a slot pair, the tag pair, the two contexts
and the chain-head macro) is driven by a BUFx6f at its channel mouth. These
seven buffers stand on the clk net before the tree is built, so the tree
balances them, with the macros behind, against the register clock pins. The
insertion delay inside the slice must be at most 300 ps at every corner
(section 6.8). After the tree the constraints are read again, so that the
port budgets count from the mean arrival, and setup and hold are repaired at
the slow and fast corners together with a hold margin of 20 ps. The margin
covers the loss from global routing to extracted wires (6 to 8 ps in run
012) and leaves a reserve for flat timing across both levels.

6.4 Top outline
---------------

The top level holds the six slices in two rows of three, with the spine
between the rows. The north row (slices 0 to 2, west to east) is placed R0 and
the south row (slices 3 to 5) MX, so the signal pins of every slice face the
spine. Standard-cell rows exist in the spine only. The outline is derived from
the size of the slice's abstract, so it follows the slice without a new
setting. The rules are listed below.

.. table:: Outline rules

   =====================  =====================================================
   Item                   Rule
   =====================  =====================================================
   Column step            slice width plus at most 12 um, rounded down to
                          0.432 um
   Channel                column step less the slice width
   Spine                  298 rows (80.46 um)
   Ring around the core   56 sites (3.024 um) east and west, 10 rows (2.7 um)
                          north and south
   Slice position         columns flush with the core's west edge, rows flush
                          with the core's north and south edges
   =====================  =====================================================

The step of 0.432 um is the common pitch of the 0.054 um sites and of the M3
(0.036 um) and M5 (0.048 um) tracks, so the pins of every copy stand on the
top's tracks. With the routed slice at 205.2 x 198.45 um, the figures are as
follows.

.. table:: Outline figures

   =====================  ====================
   Item                   Value
   =====================  ====================
   Slice                  205.2 x 198.45 um
   Column step            216.864 um
   Channel                11.664 um
   Core                   638.928 x 477.36 um
   Die                    644.976 x 482.76 um
   Aspect ratio           1.34
   Spine area             51,408 um2
   =====================  ====================

Standard cells are padded by four sites on each side in global placement and
by one site in detailed placement. The spine is under a fifth full, and
without padding the register blocks packed against the slice rows, where the
link wires leave the slice pins and turn along the spine.

6.5 Spine height
----------------

The spine carries every link between the slices and the top's units, which
stand along it from west to east: the request ports, steering hashes and both
crossbars at the west end, the configuration block and the clock root at the
centre, and the memory port at the east end. The wires of one slice are listed
below.

.. table:: Wires of one slice

   =======================  =====  ===================================
   Link                     Wires  Ends
   =======================  =====  ===================================
   Request                  133    west end
   Response                 69     west end
   Memory                   313    east end
   Configuration, status    34     centre
   Scan                     8      south pins at the centre
   =======================  =====  ===================================

The configuration address and data, drain, statistics address, reset and test
enables are shared by all six slices and add 42 wires. The busiest cut lies
between the centre and east columns. It carries the request and response links
of the two east slices (404), the memory links of the four other slices
(1,252) and the configuration, status and scan wires of the east slices with
the shared ones (126), about 1,780 wires in all.

Long wires run on M4 (0.048 um pitch) and M6 (0.064 um pitch), which give
36.5 horizontal tracks per um of height, and M2 is left to the cells' own
wiring. At 60% use, which leaves room for the vias of the logic below and for
the clock trunk, the cut needs 81 um. The spine is therefore 298 rows (80.46
um) high.

6.6 Pins
--------

The pins are placed by interface, as listed below. West and east pins lie
within the spine's span, 1 um clear of each slice row.

.. table:: Pin placement

   ==========================  ======  ========  ================================
   Pins                        Edge    Layers    Order and step
   ==========================  ======  ========  ================================
   req_*, rsp_* (1,176)        west    M6, M4    port 0 at the north end, each
                                                 port's request then response
                                                 bits, 0.067 um step
   axi_* (694)                 east    M6, M4    AW, W, B, AR, R from the north,
                                                 0.113 um step
   ahb_*, hclk, hresetn (88)   north   M7        hclk at the centre, 0.128 um
                                                 step between M9 straps
   clk, rst_n, scan_*,         south   M7        clk at the centre, 0.128 um
   test_mode (58)                                step between M9 straps
   ==========================  ======  ========  ================================

M6 and M4 pins alternate, so that pins of one layer stand two tracks apart or
more. The north and south pins reach the spine on M7 over the centre slices,
which route on M1 to M6 only. Over a slice every M9 strap reaches the slice's
M6 straps through via stacks whose M7 pads, 0.6 um wide, close M7 at the
strap's centre. The pins therefore keep 0.3 um clear of the pads, which leaves
11 places on every 2.7 um, and the die's centre line lies midway between two
straps (section 6.7). A pin placed under a stack overflowed the global route
along the whole 201 um climb. The north and south pins must lie within 16 um of the centre.

6.7 Power grid
--------------

The top's grid is a mesh of M8 and M9 fed from a bump array, whose points are
given to sign-off as power sources. The layers are listed below.

.. table:: Top grid

   =====  ==============  =========  ==============  =========================
   Layer  Extent          Width      Pitch, one net  Role
   =====  ==============  =========  ==============  =========================
   M1,    spine rows      0.018 um   0.54 um         cell rails
   M2
   M5     spine           0.12 um    5.4 um          rails to the mesh
   M8     whole die       2.0 um     10.8 um         horizontal mesh, ties the
                                                     M9 straps together
   M9     whole die       1.7 um     5.422 um        vertical mesh, bump layer
   =====  ==============  =========  ==============  =========================

VDD and VSS straps alternate. Long edges on M8 and M9 need 1.0 um of
spacing and no strap may be wider than 2.0 um, so the M9 straps stand
1.011 um apart, 2.711 um from centre to centre, with the die's centre line
midway between two of them. The pitch is the slice pitch of 216.864 um over
40, rounded to 5.422 um on the 2 nm grid, so that the supply line of every
slice (below) lies midway between a VDD and a VSS strap as well, 1.355 um
from one and 1.356 um from the other in the centre column and within 16 nm
of that in the outer ones. A slice's supply pins are its M6 straps, one VDD and one
VSS strap every 5.4 um, 0.096 um apart. Over a slice the M8 straps lie in the
gaps between those pairs, 1.36 um clear of them, and every M9 strap reaches
the slice's M6 strap of its net through a via stack at each crossing, which
gives 1,405 stacks on each net of a slice. The stacks use 32 nm cuts at a
114 nm pitch, 3 rows of 6 on V6 and V7 and 2 rows of 6 on V8, so their M7 pads
are 0.6 um wide, within the 640 nm that M7 allows, and M7 between them stays
free for the wires that cross the slices. The kit's wide power cuts stand
34 nm apart on V6, against a 45 nm rule, and are not used. The stacks from M5
to M8 in the spine keep M6 and M7 at their minimum width for the same reason.
Since a mirrored slice's pairs lie at another phase of the 5.4 um grid, the
two slice rows have grids of their own. The top holds 2% of the 3% static
drop of each rail.

The bump array feeds the M9 mesh. Its pads are 16 um wide and stand on a
triangular lattice that follows the slices:

- Columns stand 30.981 um apart, a seventh of the slice pitch of
  216.864 um, and one column lies on every slice's supply line, the line
  through the centres of its M6 pin straps (x = 105.624, 322.488 and
  539.352 um). Columns and pads fill the die wherever a whole pad fits,
  from x = 12.7 to 632.3 um.
- Along a column the pads stand 35.4 um apart and alternate between the
  rails, VDD first at y = 12 um; every other column is shifted up by
  17.7 um.
- No two pads are closer than 35.4 um (the array before had 35.36 um), and
  each rail has a pad on every slice's supply line every 70.8 um, with the
  next columns 31 um to each side.

This gives 283 pads, 147 on VDD and 136 on VSS, in 21 columns. Every M9
strap of the rail that passes under a pad is a feed point, which gives 441
points on VDD and 408 on VSS at the M9 pitch of 5.422 um (427 and 401 at
5.4 um). The points are printed from the routed DEF and
the slice's abstract by ``flow/top/bumps.tcl`` and stand in the sign-off
configuration. Until run 022 each rail had its bumps on a 50 um grid, the
VSS grid offset by 25 um in x and y from the VDD grid, 225 pads with 342
and 324 feed points; the nearest columns then stood 18 um (VDD) and 23 um
(VSS) from a slice's supply line.

The drop was estimated before each grid was built. A slice draws about
99 mA (70 mW at 0.7 V) over 0.0407 mm2, so J = 2.4 uA/um2. M8 and M9 have a
sheet resistance of 0.4 ohm a square, and a layer of 2.0 um straps at a
10.8 um pitch acts as a sheet of 0.4 x 10.8 / 2.0 = 2.2 ohm a square in its
own direction. Taking each bump's 50 x 50 um cell as a disc of radius
r1 = 28 um, fed at a point of radius r0 = 1 um, the drop to the edge of the
disc is

   dV = J R / 2 x (r1^2 ln(r1 / r0) - (r1^2 - r0^2) / 2) = 6 mV,

or 0.85% of 0.7 V on each rail, and the stacks add about 0.1%.

Sign-off reads the grid differently. It takes each slice as one instance
whose whole current is drawn at the centre of each of its M6 pin straps,
that is on one line down the middle of the slice, 0.5 mA for every um of
that line. That current must then flow sideways on M8 and on the slice's
own M6 straps to the M9 straps that meet a bump, and along the M6 straps to
the nearest stack. The estimate for that load is 0.25 mA/um x 1.7 ohm x
20 um = 8 mV across the mesh, plus about 5 mV on the M6 straps and 2 mV in
the stacks, 2.2% in all. The grids built and their drops in sign-off are
listed below.

.. table:: Static drop of the top's grids in sign-off

   ===================================================  ======  ======  ========
   Grid                                                 VDD     VSS     Run
   ===================================================  ======  ======  ========
   M8 in the spine only, M9 1.6 um at 10.8 um           6.31%   7.83%   run 017
   M8 2.0 um over the slices too, M9 2.0 um at 10.8 um  3.70%   3.80%   run 018
   M9 1.7 um at 5.4 um, stacks of 3 x 6 cuts            2.52%   2.45%   run 018
   The same grid, bump columns on the supply lines      1.76%   1.94%   run 024
   M9 at 5.422 um, every supply line midway             1.64%   1.90%   run 029
   ===================================================  ======  ======  ========

M8 over a slice is at the most that the rules allow, since each gap between
two M6 pairs holds one 2.0 um strap with 1.0 um on each side, and every
pair must keep its stacks. What was left to change was the distance from the
line load to the bumps: with the bump columns on the supply lines the
current no longer crosses the mesh sideways on M8 (run 023). The own solver
shows what remains. With a feed point on every M9 strap every 10 um, the
line load still drops 4.5 to 6.7 mV, in the slice's M6 pin straps between
the line and the nearest stack of the rail, and in the stacks. That part
follows the M9 phase. At a pitch of 5.4 um the three slice columns stood
0.864 um apart in the phase of M9 (216.864 um is 40.16 pitches), the
centre column with its line midway between a VDD and a VSS strap and the
outer ones 0.49 um from one rail's strap and 2.21 um from the other's. In
sign-off that grid read 1.76% on VDD and 1.94% on VSS on the base top (run
024), with the worst VSS point on the supply line of u_slice5, and the own
solver with sign-off's joined load and sign-off's sheet values for M8 and
M9 (0.401 ohm a square) read 1.71% and 1.77% for it.

The pitch of 5.422 um puts every line midway (run 027). The own solver at
the same load then reads 1.61% on VDD and 1.76% on VSS, and sign-off 1.64%
and 1.90% (run 029), which leaves 0.10% of margin on VSS. The worst VSS
point moves to u_slice4 on the centre line, 102.9 um up the slice in
sign-off and at its lower edge in the own solver. Every bump column starts
with a VDD pad, and on the centre column, which is shifted, the VSS pads
stand at y = 65.1, 135.9 um and so on, 70.8 um apart. Other orders of the rails along the columns move the worst point to VDD at
the same drop (1.75% to 1.76% in the own solver), so from here on the bump
array's density bounds the top's drop, not the grid. With each slice's
current spread along its straps the own solver reads 0.40% and 0.77%. The
project's own estimate with the current spread stands beside the sign-off
figure (Ouessant-LME own checks, section 3.6).

6.8 Clock insertion
-------------------

Insertion delay is at most 650 ps from a clock pin to every flop and macro
pin, slices included. It is split as follows.

.. table:: Insertion delay budget

   ==========================================  ========
   Segment                                     Budget
   ==========================================  ========
   clk pin to a slice's clock pin              300 ps
   slice clock pin to its flops and macros     300 ps
   reserve                                     50 ps
   ==========================================  ========

The clock climbs on M7 from the south pin over the south-centre slice to the
spine's centre, where it feeds two trees. The slice tree is an H-tree along
the spine. Its root, a BUFx12f at the spine's centre, drives for each column
a BUFx8 halfway to the column and a BUFx8 at the column's x, and that one
drives the north and the south slice's clock pins over 40 um each. The centre
column's buffers stand beside the root, so three BUFx4f stages ahead of its
column buffer bring its pins level with the outer columns.

The tree builder makes the register tree of the top's own flops and clock
gates from the pin, with its skew held to 40 ps. A chain of BUFx4f between
the pin and that tree's root then delays the top's registers to the mean
arrival of the slice registers, which is the arrival at the slice's clock pin
plus the slice's own latency. That latency is read from the slice's slow
view, midway between its shortest and longest clock tree path at 20 ps of
input slew. Stages are added while the shortfall left is more than half a
stage. The ports' budgets count from the top registers' mean arrival, so the
constraints are read again after the tree, before setup and hold are repaired
at the slow and fast corners with a hold margin of 30 ps. The margin covers
the input paths into the port registers, which lost up to 12 ps of hold from
the global route's estimate to the extracted wires, and a further 4 ps by
which flat timing reads their input budgets earlier, because its mean clock
arrival takes in the slices' registers. The port skid registers, behind
their ports' clock gates, are clocked about 47 ps after that mean arrival
and about 20 ps later again once the clock wires are routed, so the repair
after global routing takes the port inputs' minimum input delay 20 ps lower
than the SDC. Each clear pin of the core reset synchronizer has a kept
BUFx2, because the removal check of rst_n there is timed only in shift mode,
which the flow does not repair.

The figures of the routed top are listed below. The arrivals are from the
tree step's estimate, and the largest latencies from the flat timing of both
routed levels with their extracted wires.

.. table:: Clock figures of the routed top

   ===========================================  ==========  ==========
   Figure                                       SS          FF
   ===========================================  ==========  ==========
   Arrival at the six slice clock pins          285.7 to    179.6 to
                                                288.1 ps    190.4 ps
   Slice latency from its pin (view)            218.4 ps    133.7 ps
   Slice registers, mean                        505.3 ps    320.1 ps
   Top registers, mean                          503.4 ps    312.1 ps
   Balance stages                               6
   Largest latency, top registers               511.7 ps    315.8 ps
   Largest latency, slice flops and macros      534.1 ps    330.4 ps
   ===========================================  ==========  ==========

6.9 Timing exceptions
---------------------

Besides the port budgets of the specification's limits, the top's constraints
hold the bounds below. Every one keeps a maximum delay, and hold is waived
only where no transfer is captured.

.. table:: Bounds at the top

   ===================================  ==============  ======================
   Path                                 Mode            Bound
   ===================================  ==============  ======================
   between clk and hclk, either way     func            909 ps, no hold
   between clk and hclk, either way     shift           10 ns, no hold
   rst_n, hresetn to the synchronizers  func            two periods, no hold
   scan ports                           func            90 ps (250 ps on
                                                        chain 26)
   every port                           shift           4 ns
   ===================================  ==============  ======================

The reset pins reach the ready and valid outputs only through the clear arcs
of the synchronizer flops, which static timing does not follow, so the fall
of the core's ready and valid outputs and the rise of HREADYOUT on an
asserted reset have no timing bound. Until the reset choice was rebuilt
(section 6.11) the test-mode path reached them too, and bounds of one period
from each pin to its domain's outputs matched it. Both are checked by the
bench's resets run, which asserts each reset between edges in RTL
simulation. In functional mode scan_en and test_mode
are held at 0, and in shift mode at 1.

6.10 Scan at the top
--------------------

The top's own flops form three chains. Chains 24 and 25 take the west and east
halves of the core-clock flops, and chain 26 the fabric-clock flops. Each core
chain leaves the die centre along the south half of the spine and returns
along the north half, so both of its ends lie near the test pins, and within
each half it snakes through columns 5 um wide. Chains 0 to 23 pass through the
top to the slices, four to a slice. The reset synchronizers and the memory port's
copy of the core reset stay out of the chains, and no chain ends on the first
stage of a synchronizer. Every scan
port has a buffer of its own in the spine.

6.11 RTL freeze
---------------

The RTL is frozen at commit ``1e0f474``. The last two changes before the
freeze came from the first whole sign-off and from the testbench. The reset
synchronizer's outputs were rebuilt from kept nets, because the raw reset pins
reached 3,249 registers through the test-mode choice (run 015). A
displacement step whose destination set its own insertion holds now ends the
search without a fill, because the testbench's directed case Set found three
keys lost (section 4.8). From the freeze on, an RTL change needs a reason from
a report, a review or a failing test, and is recorded in ``runs/`` with it.
The outline derived from the frozen RTL is the one of sections 6.1 and 6.4:
the slice 205.20 x 198.45 um at 62.3% and the top's die 644.976 x 482.76 um,
a ratio of 1.34.

6.12 Kit update
---------------

The kit update of the ASAP7 platform has two parts. It bans a set of cells,
and no banned instance may stand in a netlist of either level. It also raises
the wire capacitance of M1 to M7 by 10%, while M8 and M9 keep theirs.

The ban takes in every SLVT flop, latch and clock gate, and every inverter and
buffer of drive x1 or less, at every threshold. An integrated clock gate holds
a latch, so the SLVT clock gates are banned with the latches. The fractional
drives xp33 and xp67 count as x1 or less, because the cells are weaker than
INVx1. The Liberty allows their outputs a load of 23.04 fF at most, against
46.08 fF for INVx1, and at that load and 5 ps input slew (RVT, SS) the output
transition is 977 ps for INVxp33, 491 ps for INVxp67 and 492 ps for HB1xp67,
against 329 ps for INVx1. The smallest buffer, BUFx2, lies above the ban, as
do the CKINVDC inverters from x5p33 on.

The banned cells were derived from the content of the SS, TT and FF Liberty
of the groups that the flow reads (INVBUF, SIMPLE, AO, OA and SEQ at LVT, RVT
and SLVT). A cell is banned when it is an SLVT cell with an ``ff``, ``latch``
or ``clock_gating_integrated_cell`` group, or when it has one input and its
output function is that input or its inverse, at a drive of x1 or less as the
cell's name gives it. This finds 54 cells, 33 sequential SLVT cells and 21
inverters and buffers, seven names at each threshold. They are listed below
by the pattern of the flow's list of unused cells that matches them.

.. table:: Banned cells

   ====================  =====  =============================================
   Pattern               Cells  Cells, without the suffix ``_ASAP7_75t_*``
   ====================  =====  =============================================
   DFF*_ASAP7_75t_SL     9      DFFASRHQNx1, DFFHQNx1 to x3, DFFHQx4,
                                DFFLQNx1 to x3, DFFLQx4
   SDF*_ASAP7_75t_SL     8      SDFHx1 to x4, SDFLx1 to x4
   ICG*_ASAP7_75t_SL     10     ICGx1, x2, x2p67DC, x3, x4, x4DC, x5,
                                x5p33DC, x6p67DC, x8DC
   DHL*_ASAP7_75t_*      3      DHLx1 to x3 (SLVT)
   DLL*_ASAP7_75t_*      3      DLLx1 to x3 (SLVT)
   INVx1_ASAP7_75t_*     3      INVx1 (LVT, RVT, SLVT)
   INVxp33_ASAP7_75t_*   3      INVxp33 (LVT, RVT, SLVT)
   INVxp67_ASAP7_75t_*   3      INVxp67 (LVT, RVT, SLVT)
   HB1xp67_ASAP7_75t_*   3      HB1xp67 (LVT, RVT, SLVT)
   HB2xp67_ASAP7_75t_*   3      HB2xp67 (LVT, RVT, SLVT)
   HB3xp67_ASAP7_75t_*   3      HB3xp67 (LVT, RVT, SLVT)
   HB4xp67_ASAP7_75t_*   3      HB4xp67 (LVT, RVT, SLVT)
   ====================  =====  =============================================

Both levels bar the same list in synthesis and in every layout step, and it
matches each of the 54 cells. The reason for each pattern is given below.

.. table:: Patterns of the list of unused cells

   =========================  ===============================================
   Pattern                    Reason
   =========================  ===============================================
   DFF*, SDF* (SLVT)          SLVT flops, plain and scan
   ICG* (SLVT)                SLVT clock gates, which hold a latch
   DHL*, DLL* (every Vt)      latches, banned at SLVT. The design has no
                              latch, so they are barred at every threshold.
   INVx1, INVxp33, INVxp67    inverters of drive x1 or less
   HB1xp67 to HB4xp67         buffers of drive xp67
   DFFHQx4, DFFLQx4           not part of the ban. They have a Q output and
                              no scan twin, so flops map to DFFHQN, which
                              the scan step swaps for SDFH.
   =========================  ===============================================

The capacitance rise applies to the extraction rules and to the layer values
used before routing. In the rules, the coupling and the ground capacitance of
every M1 to M7 table (OVER, UNDER, OVERUNDER and DIAGUNDER) are scaled by
1.10, the rows of M8, M9 and the pad layer are kept, and no resistance
changes. The layer values change as follows (fF/um).

.. table:: Layer capacitance before routing

   ===============  ===========  ===========
   Layer            Platform     Update
   ===============  ===========  ===========
   M1               1e-10        1.1e-10
   M2               0.184542     0.202996
   M3               0.153955     0.169351
   M4               0.189434     0.208377
   M5               0.171593     0.188752
   M6               0.176146     0.193761
   M7               0.147030     0.161733
   signal wires     0.173323     0.190655
   clock wires      0.144549     0.159004
   ===============  ===========  ===========

The platform sets no values for M8 and M9 before routing, and the update adds
none. The variant kit is built from the installed platform by ``make
kit-eco`` into ``build/kit_eco``. It holds the SS, TT and FF Liberty of the
groups above, the layer values, the extraction rules and the sign-off corners
SS, TT and FF, which name this Liberty and these rules. The banned cells are
removed from the Liberty rather than marked dont_use, because a netlist that
still holds one then fails to link in every tool, where dont_use is honoured
only by the steps that choose cells. The SLVT sequential Liberty is left with
no cell. The macros' Liberty and the slice's own timing views are not part
of the kit and are read as before.

``make check-kit-eco`` extracts chosen nets of the routed slice (M2 to M6) and
of the top (M7), each with at least 90% of its wire on one layer, with the
platform's and with the variant's rules. Their wire capacitance, ground and
coupling, must rise by a factor of 1.10 within 0.002, the extraction being
linear in the rules' values. Every value of the rules and of the layer
values is also compared with the platform's, which covers M1, M8 and M9,
where no signal is routed. ``make check-kit-eco-fails`` builds
variants without the rise, with the rise on M8 and M9 too, and with INVx1
left in, and passes only if the check fails on each.

The ECO of each level is a small repair on its routed database, in scripted
stages. It swaps each banned cell for an allowed cell of the same function,
repairs slew and capacitance limits with the new wire capacitance and 10% in
hand, gives a clock driver whose pin comes within 10% of the clock-path
limit the next drive up, and repairs setup below 10 ps and hold below 10 ps
(slice) or 5 ps (top) only where some scene misses. A 10% rise of wire
capacitance moves a net's slew and delay by less than 10%, so only cells
near a limit or a margin can change, and no cell is taken out. The ECO's
budget follows from that plan: one cell in 1,000 of the level's cells for
each of the added, resized and moved cells, no removed cell, and ten routed
nets for each cell of that budget, for the nets at the changed cells' pins
and the neighbours that the router moves to make room for them. The
sign-off configurations of the ECO levels hold these bounds, which
are listed below for the levels' cell counts without fill and taps.

.. table:: ECO budget

   =====  ======  =====  =======  =======  =====  =============
   Level  Cells   Added  Removed  Resized  Moved  Nets rerouted
   =====  ======  =====  =======  =======  =====  =============
   Slice  89,647  89     0        89       89     890
   Top    84,069  84     0        84       84     840
   =====  ======  =====  =======  =======  =====  =============

7 Size
======

7.1 Lanes
---------

LANES is set from the first synthesis of the slice, to the value whose cell
count comes nearest the plan's 46,000. The counts of that synthesis are listed
below (runs/001).

.. table:: First synthesis of the slice

   =====  ======  =========
   LANES  Cells   Registers
   =====  ======  =========
   2      77,772  25,323
   1      67,002  23,044
   =====  ======  =========

The slice is therefore built with one lane. Both counts stay well above the
estimate, because the slice's registers (the 32 entry records, the wait
buffer, the write-back and read buffers of the miss unit and the insert
unit's path) alone come to over 23,000. The count lies within the limit of
92,000 cells and the sign-off machine's capacity of about 110,000. With one
lane a slice completes one cached LOOKUP every two cycles, so the block's
peak is three LOOKUPs a cycle, or 3,000 a kcycle a lane.
