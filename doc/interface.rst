==========================================
Ouessant-LME interface
==========================================

.. contents::
   :local:
   :depth: 1

1 Overview
==========

Ouessant-LME maps a 64-bit key (volume and LBA) to a 44-bit physical block
address (PBA). Six request ports on the west edge accept LOOKUP, WRITE and
DELETE requests, and six response ports return one response for each request.
The table lives in DRAM behind one 256-bit AXI4 master port on the east edge.
An AHB-Lite slave port on the north edge holds the configuration and the
statistics. This document gives everything that is visible at the ports and
registers. The block's internal organisation is in the specification.

2 Ports
=======

2.1 Top level
-------------

The ports of lme_top are listed below. Every port name starts with the prefix
of its interface. Request and response port ``p`` uses bits
``[128*p +: 128]`` of ``req_data`` and ``[64*p +: 64]`` of ``rsp_data``.

.. table:: Ports of lme_top

   =================  =====  =====  =====  ===========================================
   Port               Dir    Width  Clock  Function
   =================  =====  =====  =====  ===========================================
   clk                in     1      --     core clock, 1.1 GHz
   rst_n              in     1      --     core reset, active low, asynchronous
   hclk               in     1      --     fabric clock, 400 MHz
   hresetn            in     1      --     fabric reset, active low, asynchronous
   req_valid          in     6      clk    request valid, one bit a port
   req_ready          out    6      clk    request ready, one bit a port
   req_data           in     768    clk    request words, 128 bits a port
   rsp_valid          out    6      clk    response valid
   rsp_ready          in     6      clk    response ready
   rsp_data           out    384    clk    response words, 64 bits a port
   axi_awid           out    7      clk    write address ID
   axi_awaddr         out    40     clk    write address
   axi_awlen          out    8      clk    burst length, always 1 (two beats)
   axi_awsize         out    3      clk    beat size, always 5 (32 bytes)
   axi_awburst        out    2      clk    burst type, always INCR
   axi_awvalid        out    1      clk
   axi_awready        in     1      clk
   axi_wdata          out    256    clk
   axi_wstrb          out    32     clk    always all ones
   axi_wlast          out    1      clk
   axi_wvalid         out    1      clk
   axi_wready         in     1      clk
   axi_bid            in     7      clk
   axi_bresp          in     2      clk
   axi_bvalid         in     1      clk
   axi_bready         out    1      clk
   axi_arid           out    7      clk    read address ID
   axi_araddr         out    40     clk
   axi_arlen          out    8      clk    always 1
   axi_arsize         out    3      clk    always 5
   axi_arburst        out    2      clk    always INCR
   axi_arvalid        out    1      clk
   axi_arready        in     1      clk
   axi_rid            in     7      clk
   axi_rdata          in     256    clk
   axi_rresp          in     2      clk
   axi_rlast          in     1      clk
   axi_rvalid         in     1      clk
   axi_rready         out    1      clk
   ahb_hsel           in     1      hclk
   ahb_haddr          in     12     hclk   byte address, bits [1:0] ignored
   ahb_htrans         in     2      hclk
   ahb_hwrite         in     1      hclk
   ahb_hsize          in     3      hclk   only 32-bit transfers are supported
   ahb_hwdata         in     32     hclk
   ahb_hready         in     1      hclk
   ahb_hrdata         out    32     hclk
   ahb_hreadyout      out    1      hclk
   ahb_hresp          out    1      hclk
   scan_en            in     1      both   scan shift enable
   test_mode          in     1      both   test mode, bypasses the reset synchronizers
   scan_in            in     27     both   scan chain inputs
   scan_out           out    27     both   scan chain outputs
   =================  =====  =====  =====  ===========================================

clk and hclk are asynchronous and may have any ratio. The resets are
described in section 8.2.

Scan chains ``[4*s +: 4]`` run through slice ``s``, chains 24 and 25 through
the top's core-clock flops and chain 26 through the top's fabric-clock flops.
Outside test mode ``scan_en`` and ``test_mode`` must be held at 0.

2.2 Slice
---------

The slice, lme_slice, is a hardened partition and has no chip-level pins. Its
ports are given in the specification because they are internal to the block.

3 Transfers
===========

Every request, response, AXI and AHB port follows its own protocol's valid and
ready rules. A transfer happens on a rising clock edge at which valid and
ready are both high. No output depends combinationally on an input, and every
ready output is a register output.

Every ready and valid output of the core domain is cleared asynchronously
when the core reset asserts, so no transfer completes on the edge that applies
reset. The outputs affected are ``req_ready``, ``rsp_valid``, ``axi_awvalid``,
``axi_wvalid``, ``axi_bready``, ``axi_arvalid`` and ``axi_rready``.
``ahb_hreadyout`` is not among them (7.1).

4 Request and response words
============================

4.1 Request word
----------------

The request word is 128 bits wide.

.. table:: Request word

   =========  =====  =========================================================
   Bits       Field  Meaning
   =========  =====  =========================================================
   [63:0]     key    volume and LBA
   [107:64]   pba    PBA to store, WRITE only
   [109:108]  op     0 LOOKUP, 1 WRITE, 2 DELETE, 3 reserved
   [125:110]  tag    returned unchanged in the response
   [127:126]  --     reserved, ignored
   =========  =====  =========================================================

A request with op 3 is answered with status ERROR and has no other effect.
The pba field of a LOOKUP or DELETE is ignored.

4.2 Response word
-----------------

The response word is 64 bits wide.

.. table:: Response word

   =========  ======  ========================================================
   Bits       Field   Meaning
   =========  ======  ========================================================
   [15:0]     tag     tag of the request
   [59:16]    pba     see the status table
   [62:60]    status  outcome of the request
   [63]       --      zero
   =========  ======  ========================================================

The status codes and the PBA that each returns are listed below.

.. table:: Status codes

   ====  ==========  =========  ===============================================
   Code  Name        Op         Meaning and PBA returned
   ====  ==========  =========  ===============================================
   0     HIT         LOOKUP     key found, PBA stored for it
   1     MISS        LOOKUP,    key absent, PBA 0; a DELETE of an absent key
                     DELETE     changes nothing
   2     INSERTED    WRITE      key was absent and is now in the table, PBA
                                of the request
   3     REPLACED    WRITE      key was present, PBA stored before the write
   4     DELETED     DELETE     key removed, PBA it held
   5     OVERFLOWED  WRITE      key was absent and is now stored; the
                                insertion placed a key in an overflow chain,
                                PBA of the request
   6     ERROR       any        a read error, a reserved op or no chain
                                record left (7.4); the request had no
                                effect, PBA 0
   ====  ==========  =========  ===============================================

OVERFLOWED says that the displacement reached its limit and that the key left
over (which need not be the written key) went to its overflow chain. Keys in
chains are found by LOOKUP, replaced by WRITE and removed by DELETE exactly
like keys in the table, only more slowly.

5 Ordering
==========

Each request gets exactly one response, on the response port with the number
of the request port that accepted it. Responses of one port may return in a
different order from their requests. The tag identifies them, and the block
never reads it, so tags may repeat.

The rules below say what is guaranteed wherever requests can meet on one
resource. Requests from different ports, or requests that the rules do not
order, take effect as if executed one at a time in some order that keeps
every rule below. A request accepted after the response of another request
has transferred takes effect after that request.

.. table:: Where requests meet

   ===================  ======================================================
   Meeting point        Outcome
   ===================  ======================================================
   one key, one port    Requests take effect in the order of acceptance,
                        except that two LOOKUPs may complete in either order.
                        A LOOKUP accepted after a WRITE returns the PBA of
                        that WRITE or of a later one.
   one key, two ports   The order is free. Each request sees the table as
                        left by some complete set of earlier requests: two
                        first WRITEs of one key give one INSERTED and one
                        REPLACED, and the key is stored once.
   one bucket or one    Requests on different keys are independent. A
   cache set            request that meets a conflicting operation in flight
                        on the same cache set (a WRITE, DELETE or step, or a
                        LOOKUP waiting for a fill) waits in the slice and
                        keeps its order behind it; two other LOOKUPs pass
                        each other. This changes latency, never the outcome.
   in-flight entry      No visible effect. When every entry is taken, the
                        slice stops issuing until one is freed; the entries
                        that serve displacement are never taken by requests.
   memory-link entry    No visible effect. Fills of one bucket are merged,
   or AXI ID            and a fill of a bucket waits until every write-back
                        of that bucket has its write response.
   ===================  ======================================================

A DELETE that races a displacement of the same key deletes the key wherever
the displacement put it. A WRITE that meets a displacement of the same key
replaces the PBA wherever the key ends up.

6 AXI4 master
=============

Each AXI transaction moves one 64-byte bucket or overflow record as a burst of
two 32-byte beats (``axlen`` 1, ``axsize`` 5, INCR, all byte strobes set), at a
64-byte aligned address. The ID is ``{slice[2:0], entry[3:0]}``. Reads and
writes with different IDs may complete in any order. The block never issues
two reads with one ID, or two writes with one ID, at the same time.

A read response with SLVERR or DECERR on either beat makes the fill fail. A
write response with SLVERR or DECERR, for a bucket or an overflow record
alike, makes the slice send the same write again, and counts an error. The
write data is kept until the write response is OKAY, and the request that
caused the write is answered as it would be without the error.

The fabric port must be reset together with ``rst_n``: a core reset abandons
any transaction in flight, and the table in DRAM must then be initialised
again (see 8.2).

7 Registers
===========

7.1 Access
----------

Registers are 32 bits wide at word addresses on the AHB-Lite port. Only
32-bit transfers are supported. A write to a read-only or unmapped address is
ignored and a read of an unmapped address returns 0. ``ahb_hresp`` is always
OKAY.

``ahb_hreadyout`` is low only in the data phase of a NONSEQ or SEQ transfer
to the block that has to wait. Reads of statistics and status, and every
write, wait while the transfer crosses to the core clock, and every transfer
to the block waits while the core is in reset. Every other read, of an
unmapped address too, completes without wait states, apart from the waits of
8.1 and 8.2. IDLE and BUSY transfers always get a zero-wait OKAY response,
also in the first cycles after reset.

After power-up, ``ahb_hreadyout`` is high while ``hresetn`` is low from the
first rising edge of hclk, unless a transfer was started while it was low,
which AHB does not allow. Before that edge its value is undefined; no
transfer can be taken before it. Such a transfer ends
after at most two wait states with OKAY, has no effect, and returns
undefined read data. The fabric logic leaves reset on the third rising edge
of hclk after ``hresetn`` rises. A transfer whose address phase comes after
``hresetn`` rises is accepted, held with wait states while the logic is in
reset, and served once it is ready.

7.2 Register map
----------------

The register map is listed below. ``s`` is a slice number, 0 to 5.

.. table:: Register map

   ===============  =====  ===========  ======================================
   Address          Type   Reset        Name
   ===============  =====  ===========  ======================================
   0x000            RO     see 7.3      CAPABILITY
   0x004            RW     0            CONTROL
   0x008            RO     --           STATUS
   0x00C            RW     0x0000_0408  TABLE
   0x100 + 0x20*s   RW     0            T1_BASE_LO, slice s
   0x104 + 0x20*s   RW     0            T1_BASE_HI, slice s
   0x108 + 0x20*s   RW     0            T2_BASE_LO, slice s
   0x10C + 0x20*s   RW     0            T2_BASE_HI, slice s
   0x110 + 0x20*s   RW     0            OVF_BASE_LO, slice s
   0x114 + 0x20*s   RW     0            OVF_BASE_HI, slice s
   0x118 + 0x20*s   RW     0            OVF_RECORDS, slice s
   0x200 + 0x20*s   RO     0            statistics of slice s, 8 counters
   ===============  =====  ===========  ======================================

7.3 Fields
----------

The fields of each register are listed below.

.. table:: Register fields

   ============  =======  ====================================================
   Register      Bits     Field
   ============  =======  ====================================================
   CAPABILITY    [3:0]    LANES, lanes in each slice (1 or 2)
                 [7:4]    SLICES, 6
                 [15:8]   ENTRIES, in-flight entries in each slice, 32
                 [19:16]  MAX_LIMIT, largest displacement limit, 8
   CONTROL       [0]      DRAIN: 1 stops new requests and drains the block
   STATUS        [0]      DRAINED: DRAIN is 1 and the drain is complete
                          (8.3)
                 [1]      CONFIGURED: the core holds the configuration and
                          accepts requests
   TABLE         [4:0]    BITS, log2 of the buckets in each sub-table, 8 to
                          24; a value outside is clamped
                 [11:8]   LIMIT, displacement limit, 0 to 8; a larger value
                          is clamped to 8
   T1_BASE_LO    [31:6]   address bits [31:6] of sub-table 1
   T1_BASE_HI    [7:0]    address bits [39:32] of sub-table 1
   T2_BASE_*              the same for sub-table 2
   OVF_BASE_*             the same for the overflow record area
   OVF_RECORDS   [19:0]   number of 64-byte overflow records in the area
   ============  =======  ====================================================

The statistics of slice ``s`` are eight 32-bit counters at
``0x200 + 0x20*s + 4*c``. They count up by one for each event, wrap at 2^32,
and are cleared only by the core reset.

.. table:: Statistics counters

   ====  ===============  ====================================================
   c     Name             Counts
   ====  ===============  ====================================================
   0     LOOKUPS          LOOKUP responses
   1     HITS             LOOKUP responses with status HIT
   2     WRITES           WRITE responses with status INSERTED, REPLACED or
                          OVERFLOWED
   3     DELETES          DELETE responses with status DELETED
   4     DISPLACEMENTS    keys moved to their other bucket by insertions
   5     OVERFLOWS        keys written to an overflow chain
   6     MEM_ERRORS       AXI responses with SLVERR or DECERR
   7     FILLS            buckets and records read from DRAM
   ====  ===============  ====================================================

7.4 Table layout in DRAM
------------------------

Bucket ``i`` of sub-table ``t`` of a slice lies at ``Tt_BASE + 64*i``. A
bucket holds four 128-bit slots, slot ``n`` at byte offset ``16*n``, each in
the slot format below; the lowest 32-byte beat carries slots 0 and 1. Software
initialises every bucket and the head area of the overflow area to zero before
it writes the overflow registers, and sets the configuration before it sets
DRAIN to 0 and sends requests. From the first request after a core reset until
the next core reset, BITS, the base registers and the table in DRAM must not
change other than through requests, because the cache holds the table's
buckets. A new layout, or a table initialised again, therefore needs a core
reset first.

.. table:: Slot format

   ==========  ==================================================
   Bits        Field
   ==========  ==================================================
   [63:0]      key
   [107:64]    PBA
   [108]       valid
   [127:109]   zero
   ==========  ==================================================

The overflow area holds OVF_RECORDS records of 64 bytes, record r at
``OVF_BASE + 64*r``. Records 0 to 31 are the head area, and the chain records
follow from r = 32. With OVF_RECORDS at 32 or less there are no chain records.

A chain record holds the key in slot 0, in the slot format. Slot 1 bits [33:0]
hold bits [39:6] of the next record's address, and bit [34] says that there is
a next record. Slots 2 and 3 are zero. Chain records are used in order from
r = 32, and a record freed by DELETE is not used again until the table is
initialised. A WRITE that needs a record when all are used gets status ERROR.

The head area keeps a copy of every chain head and of the number of chain
records used, so that the chains survive a core reset (8.3). Head record k
holds the heads of the table-1 sets 8k to 8k+7, two in each slot. Slot n of
head record k is laid out as below, and its valid bit (108) is always 0.

.. table:: Head record slot

   ==========  ==========================================================
   Bits        Field
   ==========  ==========================================================
   [33:0]      bits [39:6] of the first record of set 8k+2n's chain
   [34]        the chain of set 8k+2n is not empty
   [63:44]     chain records used when the head record was written
   [97:64]     bits [39:6] of the first record of set 8k+2n+1's chain
   [98]        the chain of set 8k+2n+1 is not empty
   others      zero
   ==========  ==========================================================

A WRITE that appends to a chain completes only after the chain record and
then its head record have been written. A write of OVF_RECORDS with a value
above 32 makes the slice read the head area back from OVF_BASE, so OVF_RECORDS
must be written after the base registers. The slice takes the largest count
found as the number of chain records used, and holds its requests back until
the heads are read. After a core reset without a completed drain the table is
initialised again (8.2) while the block resends its configuration, so software
writes OVF_RECORDS of every slice once more after the initialisation, and the
slices then read the zeroed head area.

7.5 Hashes
----------

A key's slice, and its bucket in each sub-table, follow from the functions
below, written in SystemVerilog. ``rotl32`` rotates a 32-bit word left and
``sbox4`` is the 4-bit substitution 0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD,
0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2 (the image of 0 to 15).

::

   mix(key, salt, r):
     x     = key ^ salt
     f     = x[31:0] ^ rotl32(x[63:32], r)
     b     = sbox4 applied to each of the eight nibbles of f
     mix   = b ^ rotl32(b, 11) ^ rotl32(b, 19)

   slice   = (6 * mix(key, 64'h9E3779B97F4A7C15, 7)[7:0]) >> 8
   hash_t1 = mix(key, 64'hC2B2AE3D27D4EB4F, 13)[23:0]
   hash_t2 = mix(key, 64'h165667B19E3779F9, 29)[23:0]
   index_t = hash_t masked to its low BITS bits

8 Resets, drain and configuration
=================================

8.1 Configuration
-----------------

The configuration registers are held in the fabric domain and copied to the
core. A write completes on AHB once the core has taken the new value. After
a core reset the core holds no configuration: STATUS.CONFIGURED is 0 and every
``req_ready`` stays low until the fabric side has sent the whole configuration
again, which it does without software action.

A new LIMIT applies to insertion searches that start after the write to TABLE
has completed. A search keeps the LIMIT in force at its start until it ends,
and never goes past it. A search that restarts after a conflict with another
operation takes the LIMIT in force at the restart, so a WRITE in progress
during the TABLE write may use either value.

8.2 Reset of one domain
-----------------------

The two domains can be reset alone. The table below gives the outcome.

.. table:: Reset of one domain

   ==============  ===========================================================
   Reset           Outcome
   ==============  ===========================================================
   rst_n alone     Every request and response port, the AXI port and every
                   operation in flight are abandoned; responses not yet
                   transferred are lost. The cache and statistics are
                   cleared. The AXI fabric must be reset with rst_n, and the
                   DRAM table initialised again, unless a drain completed
                   before the reset. AHB transfers wait until the
                   configuration has been sent again; the configuration
                   registers keep their values.
   hresetn alone   The core keeps running on its copy of the configuration.
                   The fabric registers are reloaded from the core's copy
                   after the reset, and AHB transfers wait until that is
                   done.
   both            Every register takes its reset value.
   ==============  ===========================================================

rst_n and hresetn have no least low time in clock periods. Each domain sees
the other domain's reset pin through a reset synchronizer of its own, which
the pin clears asynchronously, so a pulse of any width is caught as long as it
meets the minimum pulse width of the flops' asynchronous clear. Each domain
takes part in a configuration handshake only after a two-flop synchronizer
shows that the other domain's view of its reset has been released, and after
a reset of the other domain it takes no handshake level that was raised
before that reset. No access issued before a reset is therefore carried out
after it, whatever the width of the pulse.

8.3 Drain
---------

Setting CONTROL.DRAIN stops the request ports (``req_ready`` low), completes
every request already accepted, writes back every modified bucket and leaves
the AXI port idle. STATUS.DRAINED then reads 1. The cache keeps its clean
contents. A core reset after DRAINED reads 1 leaves the table in DRAM intact,
and the block can continue from it without initialising the table again. The
overflow chains are found again because each slice reads its head area back
once the configuration has been sent (7.4). STATUS.DRAINED reads 0 after the
reset until every slice has done so and has walked its cache. Clearing DRAIN
opens the request ports again.

9 Latency and throughput
========================

Latency is counted from the edge at which a request transfers to the edge at
which its response transfers. A LOOKUP whose key is found in its cached
sub-table-1 bucket returns in exactly 13 cycles, and one found in its cached
sub-table-2 bucket in exactly 14, without contention. Contention is a wait for
an operation in flight on the same cache set, a cache miss, back-pressure, or
another response on the same slice output or response port in the same cycle.

Each slice completes one cached LOOKUP a cycle with two lanes, and one every
two cycles with one lane. The block reaches six LOOKUPs a cycle only when each
cycle's six requests go to six different slices.
