// -----------------------------------------------------------------------------
// lme_axi_dram.sv : AXI4 slave DRAM model with protocol checks
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lme_axi_dram
  import lme_pkg::*;
  import lme_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [AXI_ID_W-1:0]   awid,
  input  logic [ADDR_W-1:0]     awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,
  input  logic                  awvalid,
  output logic                  awready,
  input  logic [AXI_DATA_W-1:0] wdata,
  input  logic [31:0]           wstrb,
  input  logic                  wlast,
  input  logic                  wvalid,
  output logic                  wready,
  output logic [AXI_ID_W-1:0]   bid,
  output logic [1:0]            bresp,
  output logic                  bvalid,
  input  logic                  bready,

  input  logic [AXI_ID_W-1:0]   arid,
  input  logic [ADDR_W-1:0]     araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  input  logic                  arvalid,
  output logic                  arready,
  output logic [AXI_ID_W-1:0]   rid,
  output logic [AXI_DATA_W-1:0] rdata,
  output logic [1:0]            rresp,
  output logic                  rlast,
  output logic                  rvalid,
  input  logic                  rready
);

  localparam int IDS = 1 << AXI_ID_W;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int  ready_percent  = 100;
  int  read_wait_min  = 8;
  int  read_wait_max  = 40;
  int  write_wait_min = 4;
  int  write_wait_max = 30;
  int  hold_cycles    = 0;
  int  read_error_percent  = 25;
  int  write_error_percent = 10;
  bit  inject         = 1'b0;

  // table layout, for address and content checks
  bit          layout_on = 1'b0;
  int          bits      = 8;
  logic [39:0] region_base [SLICES][3];
  longint      region_size [SLICES][3];

  // directed events on single lines, each used once
  int          read_extra  [longint];
  int          write_extra [longint];
  int          write_fail  [longint];

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [AXI_ID_W-1:0] id;
    logic [ADDR_W-1:0]   addr;
    longint              due;
    logic [511:0]        data;
    int                  error_beat;
    logic [1:0]          error_code;
  } read_t;

  typedef struct {
    logic [AXI_ID_W-1:0] id;
    logic [ADDR_W-1:0]   addr;
    int                  beats;
    logic [511:0]        data;
    longint              due;
    logic [1:0]          resp;
  } write_t;

  logic [511:0] store [longint];

  read_t   reads [$];
  read_t   read_now;
  bit      read_active;
  int      read_beat;
  write_t  writes_open [$];
  write_t  writes_done [$];
  write_t  write_now;
  bit      write_active;
  bit      read_busy  [IDS];
  bit      write_busy [IDS];
  int      bucket_writes [longint];
  longint  landed [longint];
  longint  reread_after_write = 0;
  longint  write_responses    = 0;
  longint  errors_injected    = 0;
  longint  malformed_records  = 0;

  // chain records landed since the table was initialised, and the data of
  // lines whose last write failed, which must be sent again unchanged
  int           chain_used [SLICES];
  logic [511:0] resend     [longint];
  int           reads_of   [longint];
  int           writes_of  [longint];
  longint       last_read  [longint];

  // counts for the statistics check, cleared with the core
  longint  reads_ok     [SLICES];
  longint  reads_failed [SLICES];
  longint  writes_ok    [SLICES];
  longint  writes_failed[SLICES];
  longint  first_error_cycle = -1;
  int      faults = 0;
  longint  cycle  = 0;

  lme_rng  rng;

  // previous cycle, for the valid and payload stability rules
  bit                      ar_stalled, aw_stalled, w_stalled;
  logic [AXI_ID_W+ADDR_W+12:0] ar_held, aw_held;
  logic [AXI_DATA_W+32:0]      w_held;

  initial begin
    logic [63:0] seed;
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("read_errors=%d", read_error_percent));
    void'($value$plusargs("write_errors=%d", write_error_percent));
    rng = new(seed ^ 64'hD1B5_4A32_D192_ED03);
    foreach (region_base[s, t]) begin
      region_base[s][t] = '0;
      region_size[s][t] = 0;
    end
    clear_counts();
    drop_transactions();
  end

  // ---------------------------------------------------------------------------
  // Bench controls
  // ---------------------------------------------------------------------------
  function automatic void fault(input string message);
    faults++;
    $display("TB ERROR dram: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void clear_memory();
    store.delete();
    resend.delete();
    foreach (chain_used[s]) chain_used[s] = 0;
  endfunction

  function automatic void clear_counts();
    foreach (reads_ok[s]) begin
      reads_ok[s]      = 0;
      reads_failed[s]  = 0;
      writes_ok[s]     = 0;
      writes_failed[s] = 0;
    end
  endfunction

  function automatic void set_region(input int slice, input int region,
                                     input logic [39:0] base, input longint size);
    region_base[slice][region] = base;
    region_size[slice][region] = size;
  endfunction

  function automatic void drop_transactions();
    reads.delete();
    writes_open.delete();
    writes_done.delete();
    bucket_writes.delete();
    resend.delete();
    read_extra.delete();
    write_extra.delete();
    write_fail.delete();
    read_active  = 1'b0;
    write_active = 1'b0;
    read_beat    = 0;
    foreach (read_busy[i]) begin
      read_busy[i]  = 1'b0;
      write_busy[i] = 1'b0;
    end
    ar_stalled = 1'b0;
    aw_stalled = 1'b0;
    w_stalled  = 1'b0;
  endfunction

  function automatic bit busy();
    return read_active || write_active || reads.size() != 0
           || writes_open.size() != 0 || writes_done.size() != 0;
  endfunction

  // Associative arrays are read only behind exists(), because a read of a
  // missing entry adds it, with a random value in a random start.
  function automatic bit writes_waiting(input longint line);
    if (!bucket_writes.exists(line)) return 1'b0;
    return bucket_writes[line] > 0;
  endfunction

  function automatic logic [511:0] peek(input logic [39:0] addr);
    longint line;
    line = longint'(addr >> 6);
    if (store.exists(line)) return store[line];
    return '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Address and content checks
  // ---------------------------------------------------------------------------
  // region of an address for the slice in the ID: 0 and 1 sub-tables, 2 records
  function automatic int region_of(input logic [AXI_ID_W-1:0] id, input logic [39:0] addr,
                                   output longint offset);
    int slice;
    slice  = int'(id[AXI_ID_W-1 -: PORT_W]);
    offset = 0;
    if (slice >= SLICES) return -1;
    for (int r = 0; r < 3; r++) begin
      if (addr >= region_base[slice][r] && longint'(addr - region_base[slice][r]) < region_size[slice][r]) begin
        offset = longint'(addr - region_base[slice][r]);
        return r;
      end
    end
    return -1;
  endfunction

  function automatic void check_address(input string kind, input logic [AXI_ID_W-1:0] id,
                                        input logic [39:0] addr, input logic [7:0] len,
                                        input logic [2:0] size, input logic [1:0] burst);
    longint offset;
    if (len != 8'd1 || size != 3'd5 || burst != 2'b01) begin
      fault($sformatf("%s id %h len %0d size %0d burst %0d", kind, id, len, size, burst));
    end
    if (addr[5:0] != '0) begin
      fault($sformatf("%s id %h address %h not 64-byte aligned", kind, id, addr));
    end
    if (layout_on && region_of(id, addr, offset) < 0) begin
      fault($sformatf("%s id %h address %h outside the regions of slice %0d", kind, id, addr,
                      id[AXI_ID_W-1 -: PORT_W]));
    end
  endfunction

  function automatic void check_content(input logic [AXI_ID_W-1:0] id, input logic [39:0] addr,
                                        input logic [511:0] data);
    longint      offset;
    int          region;
    int          slice;
    logic [127:0] slot;
    place_t      where;
    slice  = int'(id[AXI_ID_W-1 -: PORT_W]);
    region = region_of(id, addr, offset);
    if (!layout_on || region < 0) return;

    if (region < 2) begin
      for (int n = 0; n < SLOTS; n++) begin
        slot = data[128*n +: 128];
        if (slot[127:109] != '0) begin
          fault($sformatf("bucket %h slot %0d has bits above valid set", addr, n));
        end
        if (!slot[SL_VALID]) continue;
        where = place_of(slot[63:0], bits);
        if (where.slice != slice || longint'(where.index[region]) != offset / 64) begin
          fault($sformatf("bucket %h (slice %0d table %0d index %h) holds key %h of slice %0d index %h",
                          addr, slice, region + 1, offset / 64, slot[63:0], where.slice,
                          where.index[region]));
        end
        for (int m = 0; m < n; m++) begin
          if (data[128*m + SL_VALID] && data[128*m +: 64] == slot[63:0]) begin
            fault($sformatf("bucket %h holds key %h twice", addr, slot[63:0]));
          end
        end
      end
    end else if (offset / 64 < HEAD_RECORDS) begin
      check_head_record(slice, addr, data);
    end else begin
      check_chain_record(id, slice, addr, data);
    end
  endfunction

  // index of a record address in the record area of a slice, or -1
  function automatic int record_number(input int slice, input logic [39:0] addr);
    longint offset;
    if (slice >= SLICES || addr < region_base[slice][2]) return -1;
    offset = longint'(addr - region_base[slice][2]);
    if (offset >= region_size[slice][2] || offset % 64 != 0) return -1;
    return int'(offset / 64);
  endfunction

  // a link or head must name a chain record that has already landed
  function automatic void check_link(input int slice, input logic [39:0] from, input logic [33:0] field,
                                     input string what);
    int r;
    r = record_number(slice, {field, 6'b0});
    if (r < HEAD_RECORDS || r - HEAD_RECORDS >= chain_used[slice]) begin
      fault($sformatf("%s at %h points to %h, which is not a written chain record of slice %0d (%0d used)",
                      what, from, {field, 6'b0}, slice, chain_used[slice]));
    end
  endfunction

  // Head record slots carry two heads and the record count, and never a
  // valid bit, so that no head record can be taken for a chain record.
  function automatic void check_head_record(input int slice, input logic [39:0] addr,
                                            input logic [511:0] data);
    for (int n = 0; n < SLOTS; n++) begin
      logic [127:0] slot;
      slot = data[128*n +: 128];
      if (slot[43:35] != '0 || slot[127:99] != '0) begin
        fault($sformatf("head record %h slot %0d has bits set outside its fields: %h", addr, n, slot));
        malformed_records++;
      end
      if (int'(slot[63:44]) != chain_used[slice]) begin
        fault($sformatf("head record %h slot %0d counts %0d chain records, %0d have landed", addr, n,
                        slot[63:44], chain_used[slice]));
      end
      if (slot[34]) check_link(slice, addr, slot[33:0], "head");
      if (slot[98]) check_link(slice, addr, slot[97:64], "head");
    end
  endfunction

  function automatic void check_chain_record(input logic [AXI_ID_W-1:0] id, input int slice,
                                             input logic [39:0] addr, input logic [511:0] data);
    logic [127:0] slot;
    slot = data[127:0];
    if (slot[SL_VALID] && int'(slice_of(slot[63:0])) != slice) begin
      fault($sformatf("record %h of slice %0d holds key %h of another slice", addr, slice, slot[63:0]));
    end
    // one fault for the first malformed record, so that the run goes on
    if (data[511:256] != '0 || data[255:128+35] != '0 || slot[127:109] != '0) begin
      if (malformed_records == 0) begin
        fault($sformatf("record %h has bits set outside its fields: slot 0 %h slot 1 %h slots 2 and 3 %h",
                        addr, slot, data[255:128], data[511:256]));
      end
      malformed_records++;
    end
    if (data[128+34]) check_link(slice, addr, data[128 +: 34], "record");
  endfunction

  // Chain records are taken in order from r = 32 and never reused, so a
  // write below the count only rewrites the key and PBA of its own record.
  function automatic void chain_landed(input int slice, input logic [39:0] addr, input logic [511:0] data);
    int     r;
    longint line;
    r    = record_number(slice, addr) - HEAD_RECORDS;
    line = longint'(addr >> 6);
    if (r > chain_used[slice]) begin
      fault($sformatf("chain record %0d of slice %0d written with only %0d used", r + HEAD_RECORDS, slice,
                      chain_used[slice]));
    end else if (r == chain_used[slice]) begin
      chain_used[slice]++;
    end else if (peek(addr) != '0) begin
      logic [511:0] earlier;
      earlier = peek(addr);
      if (earlier[63:0] != data[63:0] || earlier[255:128] != data[255:128]) begin
        fault($sformatf("chain record %h of slice %0d reused: key %h next %h, was key %h next %h", addr, slice,
                        data[63:0], data[255:128], earlier[63:0], earlier[255:128]));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  function automatic longint wait_cycles(input int low, input int high);
    return longint'(low + int'(rng.below(high - low + 1)));
  endfunction

  function automatic int due_index(input bit for_reads);
    int choices [$];
    if (for_reads) begin
      foreach (reads[i]) if (reads[i].due <= cycle) choices.push_back(i);
    end else begin
      foreach (writes_done[i]) if (writes_done[i].due <= cycle) choices.push_back(i);
    end
    if (choices.size() == 0) return -1;
    return choices[rng.below(choices.size())];
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
      bid     <= '0;
      bresp   <= '0;
      rid     <= '0;
      rdata   <= '0;
      rresp   <= '0;
      rlast   <= 1'b0;
      drop_transactions();
    end else begin

      // stability of requests held by back-pressure
      if (ar_stalled && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_held)) begin
        fault("read address changed or dropped before it was taken");
      end
      if (aw_stalled && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_held)) begin
        fault("write address changed or dropped before it was taken");
      end
      if (w_stalled && (!wvalid || {wdata, wstrb, wlast} != w_held)) begin
        fault("write data changed or dropped before it was taken");
      end
      if (arvalid && (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'b01)) begin
        fault($sformatf("read address offered with len %0d size %0d burst %0d", arlen, arsize, arburst));
      end
      if (awvalid && (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'b01)) begin
        fault($sformatf("write address offered with len %0d size %0d burst %0d", awlen, awsize, awburst));
      end
      if (wvalid && wstrb != '1) begin
        fault($sformatf("write data offered with strobes %h", wstrb));
      end
      ar_stalled = arvalid && !arready;
      aw_stalled = awvalid && !awready;
      w_stalled  = wvalid && !wready;
      ar_held    = {arid, araddr, arlen, arsize, arburst};
      aw_held    = {awid, awaddr, awlen, awsize, awburst};
      w_held     = {wdata, wstrb, wlast};

      // read address
      if (arvalid && arready) begin
        read_t read;
        check_address("read", arid, araddr, arlen, arsize, arburst);
        if (read_busy[arid]) begin
          fault($sformatf("second read with id %h outstanding", arid));
        end
        if (writes_waiting(longint'(araddr >> 6))) begin
          longint offset;
          if (region_of(arid, araddr, offset) < 2) begin
            fault($sformatf("read of bucket %h while its write-back waits for a response", araddr));
          end
        end
        if (resend.exists(longint'(araddr >> 6))) begin
          fault($sformatf("read of %h while its failed write waits to be sent again", araddr));
        end
        if (landed.exists(longint'(araddr >> 6))) begin
          if (cycle - landed[longint'(araddr >> 6)] < 64) reread_after_write++;
        end
        if (!reads_of.exists(longint'(araddr >> 6))) reads_of[longint'(araddr >> 6)] = 0;
        reads_of[longint'(araddr >> 6)]++;
        last_read[longint'(araddr >> 6)] = cycle;
        read_busy[arid] = 1'b1;
        read.id         = arid;
        read.addr       = araddr;
        read.due        = cycle + wait_cycles(read_wait_min, read_wait_max);
        if (read_extra.exists(longint'(araddr >> 6))) begin
          read.due += longint'(read_extra[longint'(araddr >> 6)]);
          read_extra.delete(longint'(araddr >> 6));
        end
        read.data       = '0;
        read.error_beat = -1;
        read.error_code = RESP_OKAY;
        if (inject && rng.chance(read_error_percent)) begin
          read.error_beat = int'(rng.below(2));
          read.error_code = rng.chance(50) ? RESP_SLVERR : RESP_DECERR;
          errors_injected++;
        end
        reads.push_back(read);
      end

      // write address
      if (awvalid && awready) begin
        write_t write;
        longint line;
        line = longint'(awaddr >> 6);
        check_address("write", awid, awaddr, awlen, awsize, awburst);
        if (write_busy[awid]) begin
          fault($sformatf("second write with id %h outstanding", awid));
        end
        if (writes_waiting(line)) begin
          fault($sformatf("write of %h while another write of it waits for a response", awaddr));
        end
        if (!bucket_writes.exists(line)) bucket_writes[line] = 0;
        bucket_writes[line]++;
        write_busy[awid] = 1'b1;
        write.id    = awid;
        write.addr  = awaddr;
        write.beats = 0;
        write.data  = '0;
        write.due   = 0;
        write.resp  = RESP_OKAY;
        writes_open.push_back(write);
      end

      // write data, taken only behind its address
      if (wvalid && wready) begin
        if (writes_open.size() == 0) begin
          fault("write data with no write address");
        end else begin
          if (wstrb != '1) begin
            fault($sformatf("write id %h strobes %h", writes_open[0].id, wstrb));
          end
          if (wlast != (writes_open[0].beats == 1)) begin
            fault($sformatf("write id %h beat %0d wlast %0b", writes_open[0].id, writes_open[0].beats, wlast));
          end
          writes_open[0].data[256*writes_open[0].beats +: 256] = wdata;
          writes_open[0].beats++;
          if (writes_open[0].beats == 2) begin
            write_t write;
            longint line;
            write = writes_open.pop_front();
            line  = longint'(write.addr >> 6);
            check_content(write.id, write.addr, write.data);
            if (resend.exists(line)) begin
              if (resend[line] != write.data) begin
                fault($sformatf("write of %h after its error carries other data than the failed write", write.addr));
              end
              resend.delete(line);
            end
            if (!writes_of.exists(line)) writes_of[line] = 0;
            writes_of[line]++;
            write.due = cycle + wait_cycles(write_wait_min, write_wait_max) + longint'(hold_cycles);
            if (write_extra.exists(line)) begin
              write.due += longint'(write_extra[line]);
              write_extra.delete(line);
            end
            if (inject && rng.chance(write_error_percent)) begin
              write.resp = rng.chance(50) ? RESP_SLVERR : RESP_DECERR;
              errors_injected++;
            end
            if (write_fail.exists(line)) begin
              write.resp = RESP_SLVERR;
              write_fail.delete(line);
            end
            writes_done.push_back(write);
          end
        end
      end

      // read data: both beats of a burst in turn, bursts in any order
      if (rvalid && rready) begin
        int slice;
        slice = int'(read_now.id[AXI_ID_W-1 -: PORT_W]);
        if (read_beat == read_now.error_beat) begin
          if (first_error_cycle < 0) first_error_cycle = cycle;
        end
        read_beat++;
        if (read_beat == 2) begin
          read_active = 1'b0;
          read_busy[read_now.id] = 1'b0;
          if (slice < SLICES) begin
            if (read_now.error_beat >= 0) reads_failed[slice]++;
            else reads_ok[slice]++;
          end
        end
      end
      if (!read_active) begin
        int pick;
        pick = due_index(1'b1);
        if (pick >= 0) begin
          read_now = reads[pick];
          reads.delete(pick);
          read_now.data = peek(read_now.addr);
          read_active = 1'b1;
          read_beat   = 0;
        end
      end
      if (read_active && ((rvalid && !rready) || rng.chance(ready_percent))) begin
        rvalid <= #(DRIVE_NS) 1'b1;
        rid    <= #(DRIVE_NS) read_now.id;
        rdata  <= #(DRIVE_NS) read_now.data[256*read_beat +: 256];
        rresp  <= #(DRIVE_NS) (read_beat == read_now.error_beat) ? read_now.error_code : RESP_OKAY;
        rlast  <= #(DRIVE_NS) (read_beat == 1);
      end else begin
        rvalid <= #(DRIVE_NS) 1'b0;
      end

      // write responses; the data lands with an OKAY response
      if (bvalid && bready) begin
        int slice;
        longint line;
        slice = int'(write_now.id[AXI_ID_W-1 -: PORT_W]);
        line  = longint'(write_now.addr >> 6);
        if (write_now.resp == RESP_OKAY) begin
          if (layout_on && slice < SLICES && record_number(slice, write_now.addr) >= HEAD_RECORDS) begin
            chain_landed(slice, write_now.addr, write_now.data);
          end
          store[line] = write_now.data;
          if (slice < SLICES) writes_ok[slice]++;
        end else begin
          if (first_error_cycle < 0) first_error_cycle = cycle;
          if (slice < SLICES) writes_failed[slice]++;
          // buckets, head records and chain records are all sent again
          resend[line] = write_now.data;
        end
        bucket_writes[line]--;
        landed[line] = cycle;
        write_busy[write_now.id] = 1'b0;
        write_active = 1'b0;
        write_responses++;
      end
      if (!write_active) begin
        int pick;
        pick = due_index(1'b0);
        if (pick >= 0) begin
          write_now = writes_done[pick];
          writes_done.delete(pick);
          write_active = 1'b1;
        end
      end
      if (write_active && ((bvalid && !bready) || rng.chance(ready_percent))) begin
        bvalid <= #(DRIVE_NS) 1'b1;
        bid    <= #(DRIVE_NS) write_now.id;
        bresp  <= #(DRIVE_NS) write_now.resp;
      end else begin
        bvalid <= #(DRIVE_NS) 1'b0;
      end

      // back-pressure on the address and data channels
      arready <= #(DRIVE_NS) rng.chance(ready_percent);
      awready <= #(DRIVE_NS) rng.chance(ready_percent);
      wready  <= #(DRIVE_NS) writes_open.size() != 0 && rng.chance(ready_percent);
    end
  end

endmodule
