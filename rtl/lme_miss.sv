// -----------------------------------------------------------------------------
// lme_miss.sv : bucket fills, write-backs and the memory link
// -----------------------------------------------------------------------------

module lme_miss
  import lme_pkg::*;
  import lme_slice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [ADDR_W-1:0]   t1_base,
  input  logic [ADDR_W-1:0]   t2_base,

  input  logic                fill_valid,
  input  fill_req_t           fill_req,
  output logic                fill_accept,
  input  logic                victim_offer,
  input  logic                victim_keep,
  input  logic [1:0]          victim_dirty,
  input  logic [1:0][BUCKET_W-1:0] victim_data,

  input  logic                wb_valid,
  input  logic [ADDR_W-1:0]   wb_addr,
  input  logic [BUCKET_W-1:0] wb_data,
  output logic                wb_accept,

  output logic                land_valid,
  output bank_write_t         land_write,
  input  logic                land_ready,

  output logic [ENTRIES-1:0]  replay_mask,
  output logic [ENTRIES-1:0]  error_mask,
  output logic                resource_free,

  input  logic                orec_valid,
  input  logic                orec_write,
  input  logic [ADDR_W-1:0]   orec_addr,
  input  logic [BUCKET_W-1:0] orec_wdata,
  output logic                orec_ready,
  output logic                orec_done,
  output logic                orec_err,
  output logic [BUCKET_W-1:0] orec_rdata,

  output logic                mreq_valid,
  output logic                mreq_write,
  output logic [ML_ID_W-1:0]  mreq_id,
  output logic [ADDR_W-1:0]   mreq_addr,
  output logic [LINK_W-1:0]   mreq_data,
  output logic                mreq_last,
  input  logic                mreq_credit,

  input  logic                mrsp_valid,
  input  logic                mrsp_write,
  input  logic [ML_ID_W-1:0]  mrsp_id,
  input  logic [LINK_W-1:0]   mrsp_data,
  input  logic                mrsp_err,
  input  logic                mrsp_last,
  output logic                mrsp_credit,

  output logic                idle,
  output logic                stat_fill,
  output logic                stat_error
);

  // ===========================================================================
  // Sizes and states
  // ===========================================================================

  // link IDs double as sender numbers: fills, then write-backs, then the record
  localparam int SENDERS   = FILL_ENTRIES + WB_ENTRIES + 1;
  localparam int RECORD    = FILL_ENTRIES + WB_ENTRIES;
  localparam int CREDIT_W  = $clog2(LINK_CREDITS + 1);
  localparam int FILL_W    = $clog2(FILL_ENTRIES);

  // Read data waits for its landing in one of four buffers, taken when the
  // read is sent, which caps the reads in flight at four.
  localparam int BUFFERS   = 4;
  localparam int BUFFER_W  = $clog2(BUFFERS);

  typedef enum logic [2:0] {
    FILL_FREE,
    FILL_QUEUED,
    FILL_READ,
    FILL_LAND,
    FILL_DONE
  } fill_state_t;

  typedef enum logic [1:0] {
    WB_FREE,
    WB_QUEUED,
    WB_SENT
  } wb_state_t;

  typedef enum logic [1:0] {
    RECORD_FREE,
    RECORD_QUEUED,
    RECORD_SENT
  } record_state_t;

  typedef logic [LINK_ADDR_W-1:0] line_t;

  function automatic line_t line_of(input logic [ADDR_W-1:0] addr);
    return addr[ADDR_W-1:6];
  endfunction

  // line of a bucket from its bank's base, cache tag and set
  function automatic line_t bucket_line(input logic [ADDR_W-1:0] base,
                                        input logic [CTAG_W-1:0] ctag,
                                        input logic [SET_W-1:0]  set);
    return line_of(base) + line_t'({ctag, set});
  endfunction

  // ===========================================================================
  // Entry registers
  // ===========================================================================

  fill_state_t              fill_state   [FILL_ENTRIES];
  logic                     fill_bank    [FILL_ENTRIES];
  logic [SET_W-1:0]         fill_set     [FILL_ENTRIES];
  logic [CTAG_W-1:0]        fill_ctag    [FILL_ENTRIES];
  logic [ENTRIES-1:0]       fill_waiters [FILL_ENTRIES];
  logic [WB_ENTRIES-1:0]    fill_deps    [FILL_ENTRIES];
  logic [1:0]               fill_beat    [FILL_ENTRIES];
  logic                     fill_err     [FILL_ENTRIES];
  logic [BUFFER_W-1:0]      fill_buffer  [FILL_ENTRIES];

  logic [BUFFERS-1:0]       buffer_busy;
  logic [SLOT_W-1:0]        buffer_data  [BUFFERS][SLOTS];

  wb_state_t                wb_state     [WB_ENTRIES];
  line_t                    wb_line      [WB_ENTRIES];
  logic [WB_ENTRIES-1:0]    wb_deps      [WB_ENTRIES];
  logic [SLOT_W-1:0]        wb_buffer    [WB_ENTRIES][SLOTS];

  record_state_t            record_state;
  logic                     record_write;
  line_t                    record_line;
  logic [1:0]               record_beat;
  logic                     record_err;

  logic [FILL_ENTRIES-1:0]  fill_free;
  logic [FILL_ENTRIES-1:0]  fill_done;
  logic [FILL_ENTRIES-1:0]  fill_landing;
  logic [WB_ENTRIES-1:0]    wb_free;

  always_comb begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      fill_free[f]    = fill_state[f] == FILL_FREE;
      fill_done[f]    = fill_state[f] == FILL_DONE;
      fill_landing[f] = fill_state[f] == FILL_LAND;
    end
    for (int w = 0; w < WB_ENTRIES; w++) begin
      wb_free[w] = wb_state[w] == WB_FREE;
    end
  end

  // ===========================================================================
  // Response register
  // ===========================================================================

  // Every response has its place reserved (a read buffer, a write-back entry
  // or the record buffer), so one transfer is taken every cycle and a stalled
  // landing never holds up a write response.
  logic                     response_valid;
  logic                     response_write;
  logic [ML_ID_W-1:0]       response_id;
  logic                     response_err;
  logic                     response_last;
  logic [LINK_W-1:0]        response_data;
  logic                     response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      mrsp_credit    <= 1'b0;
    end else begin
      response_valid <= mrsp_valid;
      mrsp_credit    <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_write <= mrsp_write;
    response_id    <= mrsp_id;
    response_err   <= mrsp_err;
    response_last  <= mrsp_last;
  end

  lme_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (mrsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= mrsp_data;
  end

  // response decode
  logic [FILL_ENTRIES-1:0]  response_fill;
  logic [WB_ENTRIES-1:0]    response_wb;
  logic                     response_record;
  logic                     read_failed;
  logic [WB_ENTRIES-1:0]    wb_release;

  always_comb begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      response_fill[f] = response_valid && !response_write && response_id == ML_ID_W'(f);
    end
    for (int w = 0; w < WB_ENTRIES; w++) begin
      response_wb[w] = response_valid && response_write && response_id == ML_ID_W'(FILL_ENTRIES + w);
      wb_release[w]  = response_wb[w] && !response_err;
    end
    response_record = response_valid && response_id == ML_ID_W'(RECORD);

    read_failed = response_err;
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      read_failed |= response_fill[f] && fill_err[f];
    end
    read_failed |= response_record && record_err;
  end

  // ===========================================================================
  // Fill acceptance
  // ===========================================================================

  logic [1:0][FILL_ENTRIES-1:0]  set_match;
  logic [1:0][FILL_ENTRIES-1:0]  tag_match;
  logic [1:0][FILL_ENTRIES-1:0]  share;
  logic [1:0]                    blocked;
  logic [1:0]                    new_fill;
  logic [1:0]                    new_victim;

  // Within one bank and set the tag bits name the bucket, so they stand in
  // for the whole address here.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int f = 0; f < FILL_ENTRIES; f++) begin
        set_match[b][f]  = !fill_free[f] && fill_bank[f] == b[0] && fill_set[f] == fill_req.set[b];
        tag_match[b][f] = fill_ctag[f] == fill_req.ctag[b];
      end

      // A fill in its last cycle cannot take a waiter, so a request for its
      // bucket is refused and retries on the resource_free that follows.
      share[b]      = set_match[b] & tag_match[b] & ~fill_done;
      blocked[b]    = fill_req.need[b] && |(set_match[b] & ~share[b]);
      new_fill[b]   = fill_req.need[b] && share[b] == '0;
      new_victim[b] = new_fill[b] && fill_req.victim_dirty[b];
    end
  end

  // free entries, lowest first
  logic [FILL_ENTRIES-1:0]  fill_first;
  logic [FILL_ENTRIES-1:0]  fill_second;
  logic [FILL_ENTRIES-1:0]  fill_rest;
  logic [WB_ENTRIES-1:0]    wb_first;

  assign fill_first  = fill_free & (~fill_free + 1'b1);
  assign fill_rest   = fill_free & ~fill_first;
  assign fill_second = fill_rest & (~fill_rest + 1'b1);
  assign wb_first    = wb_free & (~wb_free + 1'b1);

  logic                     fill_room;
  logic                     victim_room;
  logic [WB_ENTRIES-1:0]    victim_entry [2];
  logic [1:0]               fill_take;
  logic [1:0]               victim_take;
  logic [1:0][FILL_ENTRIES-1:0] fill_slot;
  logic [1:0][WB_ENTRIES-1:0]   victim_slot;

  always_comb begin
    case (new_fill)
      2'b11:   fill_room = fill_second != '0;
      2'b00:   fill_room = 1'b1;
      default: fill_room = fill_first != '0;
    endcase
    // the victims' data already waits in the entries reserved for them
    victim_room = (!new_victim[0] || victim_entry[0] != '0)
                  && (!new_victim[1] || victim_entry[1] != '0);

    fill_accept = fill_valid && !blocked[0] && !blocked[1] && fill_room && victim_room;

    fill_take      = fill_accept ? new_fill : 2'b00;
    victim_take    = fill_accept ? new_victim : 2'b00;
    fill_slot[0]   = fill_first;
    fill_slot[1]   = new_fill[0] ? fill_second : fill_first;
    victim_slot[0] = victim_entry[0];
    victim_slot[1] = victim_entry[1];
  end

  // ===========================================================================
  // Write-back acceptance
  // ===========================================================================

  // The drain walk runs after the slice has finished its requests, so it
  // yields to any fill request, which keeps wb_accept off the fill_accept path.
  logic [2:0]                   wb_take;
  logic [2:0][WB_ENTRIES-1:0]   wb_slot;

  line_t                        source_line [3];

  always_comb begin
    wb_accept = wb_valid && !fill_valid && wb_first != '0;

    wb_take        = {wb_accept, victim_take};
    wb_slot[0]     = victim_slot[0];
    wb_slot[1]     = victim_slot[1];
    wb_slot[2]     = wb_first;
    source_line[0] = bucket_line(t1_base, fill_req.victim_ctag[0], fill_req.set[0]);
    source_line[1] = bucket_line(t2_base, fill_req.victim_ctag[1], fill_req.set[1]);
    source_line[2] = line_of(wb_addr);
  end

  // A write-back waits for every older write-back of its bucket, and a fill
  // for every write-back of its bucket, whether queued or in flight. A bit
  // taken on an entry that is freed in the same cycle is cleared in the next,
  // which keeps the response decode out of this path.
  logic [WB_ENTRIES-1:0]        wb_held;
  logic [2:0][WB_ENTRIES-1:0]   wb_new_deps;
  logic [1:0][WB_ENTRIES-1:0]   fill_new_deps;

  always_comb begin
    wb_held = ~wb_free;
    for (int k = 0; k < 3; k++) begin
      for (int w = 0; w < WB_ENTRIES; w++) begin
        wb_new_deps[k][w] = wb_held[w] && wb_line[w] == source_line[k];
      end
      for (int j = 0; j < k; j++) begin
        if (wb_take[j] && source_line[j] == source_line[k]) begin
          wb_new_deps[k] |= wb_slot[j];
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WB_ENTRIES; w++) begin
        fill_new_deps[b][w] = wb_held[w]
                              && wb_line[w] == bucket_line(b == 0 ? t1_base : t2_base,
                                                           fill_req.ctag[b], fill_req.set[b]);
      end
    end
  end

  // ===========================================================================
  // Link arbitration
  // ===========================================================================

  logic [CREDIT_W-1:0]      credits;
  logic                     credit_return;
  logic [SENDERS-1:0]       priority_mask;

  logic [SENDERS-1:0]       sender_ready;
  logic [SENDERS-1:0]       ready_above;
  logic [SENDERS-1:0]       grant;
  logic                     grant_fill;
  logic                     start;
  logic                     grant_write;
  logic [BUFFERS-1:0]       buffer_first;
  logic [BUFFER_W-1:0]      buffer_index;

  // sender picked for the link, with the beat it sends next
  logic                     pick_valid;
  logic [SENDERS-1:0]       pick_select;
  logic                     pick_write;
  logic [1:0]               pick_beat;
  logic                     send_now;
  logic                     pick_end;

  always_comb begin
    buffer_first = ~buffer_busy & (buffer_busy + 1'b1);
    buffer_index = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      if (buffer_first[i]) begin
        buffer_index |= BUFFER_W'(i);
      end
    end
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      sender_ready[f] = fill_state[f] == FILL_QUEUED && fill_deps[f] == '0 && buffer_busy != '1;
    end
    for (int w = 0; w < WB_ENTRIES; w++) begin
      sender_ready[FILL_ENTRIES + w] = wb_state[w] == WB_QUEUED && wb_deps[w] == '0;
    end
    sender_ready[RECORD] = record_state == RECORD_QUEUED;

    // round robin from the sender after the last grant
    ready_above = sender_ready & priority_mask;
    if (ready_above != '0) begin
      grant = ready_above & (~ready_above + 1'b1);
    end else begin
      grant = sender_ready & (~sender_ready + 1'b1);
    end
    grant_write = grant[RECORD] ? record_write : grant[RECORD-1:FILL_ENTRIES] != '0;

    // Fills have the lowest sender numbers, so the winner is a fill exactly
    // when the pool it is drawn from holds one. This keeps the one-hot grant
    // off the read buffer loop.
    grant_fill = (ready_above != '0) ? (ready_above[FILL_ENTRIES-1:0] != '0)
                                     : (sender_ready[FILL_ENTRIES-1:0] != '0);

    send_now = pick_valid && credits != '0;
    pick_end = send_now && (!pick_write || pick_beat == 2'd3);
    start    = sender_ready != '0 && (!pick_valid || pick_end);
  end

  // Transfer of this cycle. A fill's line is formed from its bank's base,
  // cache tag and set rather than kept in the entry.
  logic [ML_ID_W-1:0]       send_id;
  line_t                    send_line;
  logic [LINK_W-1:0]        send_data;
  logic                     pick_fill;
  logic                     pick_bank;
  logic [CTAG_W-1:0]        pick_ctag;
  logic [SET_W-1:0]         pick_set;

  always_comb begin
    send_id   = '0;
    send_line = '0;
    send_data = '0;
    pick_fill = pick_select[FILL_ENTRIES-1:0] != '0;
    pick_bank = 1'b0;
    pick_ctag = '0;
    pick_set  = '0;
    for (int n = 0; n < SENDERS; n++) begin
      if (pick_select[n]) begin
        send_id |= ML_ID_W'(n);
      end
    end
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (pick_select[f]) begin
        pick_bank |= fill_bank[f];
        pick_ctag |= fill_ctag[f];
        pick_set  |= fill_set[f];
      end
    end
    if (pick_fill) begin
      send_line = bucket_line(pick_bank ? t2_base : t1_base, pick_ctag, pick_set);
    end
    for (int w = 0; w < WB_ENTRIES; w++) begin
      if (pick_select[FILL_ENTRIES + w]) begin
        send_line |= wb_line[w];
        send_data |= wb_buffer[w][pick_beat];
      end
    end
    if (pick_select[RECORD]) begin
      send_line |= record_line;
      send_data |= orec_wdata[pick_beat * SLOT_W +: SLOT_W];
    end
  end

  // ===========================================================================
  // Link output registers
  // ===========================================================================

  logic mreq_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid    <= 1'b0;
      credit_return <= 1'b0;
      credits       <= CREDIT_W'(LINK_CREDITS);
      pick_valid    <= 1'b0;
      pick_select   <= '0;
      pick_write    <= 1'b0;
      pick_beat     <= 2'd0;
      priority_mask <= '1;
    end else begin
      mreq_valid    <= send_now;
      credit_return <= mreq_credit;
      credits       <= credits - CREDIT_W'(send_now) + CREDIT_W'(credit_return);

      if (start) begin
        priority_mask <= ~((grant - 1'b1) | grant);
        pick_valid    <= 1'b1;
        pick_select   <= grant;
        pick_write    <= grant_write;
        pick_beat     <= 2'd0;
      end else if (pick_end) begin
        pick_valid <= 1'b0;
      end else if (send_now) begin
        pick_beat <= pick_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_now) begin
      mreq_write <= pick_write;
      mreq_id    <= send_id;
      mreq_addr  <= {send_line, 6'd0};
      mreq_last  <= !pick_write || pick_beat == 2'd3;
    end
  end

  lme_clock_gate u_mreq_gate (
    .clk       (clk),
    .enable    (send_now && pick_write),
    .scan_en   (scan_en),
    .gated_clk (mreq_data_clk)
  );

  always_ff @(posedge mreq_data_clk) begin
    mreq_data <= send_data;
  end

  // ===========================================================================
  // Fill entries
  // ===========================================================================

  logic                     land_taken;
  logic [FILL_ENTRIES-1:0]  land_select;
  logic [FILL_ENTRIES-1:0]  finish_select;
  logic [FILL_ENTRIES-1:0]  fill_load;
  logic [ENTRIES-1:0]       waiter_bit;

  always_comb begin
    waiter_bit = '0;
    waiter_bit[fill_req.entry] = 1'b1;
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      fill_load[f] = (fill_take[0] && fill_slot[0][f]) || (fill_take[1] && fill_slot[1][f]);
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (!rst_n) begin
        fill_state[f] <= FILL_FREE;
      end else begin
        case (fill_state[f])
          FILL_FREE: begin
            if (fill_load[f]) begin
              fill_state[f] <= FILL_QUEUED;
            end
          end
          FILL_QUEUED: begin
            if (start && grant[f]) begin
              fill_state[f] <= FILL_READ;
            end
          end
          FILL_READ: begin
            if (response_fill[f] && response_last) begin
              fill_state[f] <= read_failed ? FILL_DONE : FILL_LAND;
            end
          end
          FILL_LAND: begin
            if (land_taken && land_select[f]) begin
              fill_state[f] <= FILL_DONE;
            end
          end
          default: begin
            if (finish_select[f]) begin
              fill_state[f] <= FILL_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (fill_load[f]) begin
        fill_bank[f]    <= !(fill_take[0] && fill_slot[0][f]);
        fill_waiters[f] <= waiter_bit;
        fill_err[f]     <= 1'b0;
        fill_beat[f]    <= 2'd0;
      end else begin
        if (fill_accept && ((share[0][f] && fill_req.need[0]) || (share[1][f] && fill_req.need[1]))) begin
          fill_waiters[f] <= fill_waiters[f] | waiter_bit;
        end
        if (response_fill[f]) begin
          fill_beat[f] <= fill_beat[f] + 2'd1;
          fill_err[f]  <= fill_err[f] || response_err;
        end
      end

      if (start && grant[f]) begin
        fill_buffer[f] <= buffer_index;
      end

      if (fill_take[0] && fill_slot[0][f]) begin
        fill_set[f]  <= fill_req.set[0];
        fill_ctag[f] <= fill_req.ctag[0];
        fill_deps[f] <= fill_new_deps[0];
      end else if (fill_take[1] && fill_slot[1][f]) begin
        fill_set[f]  <= fill_req.set[1];
        fill_ctag[f] <= fill_req.ctag[1];
        fill_deps[f] <= fill_new_deps[1];
      end else begin
        fill_deps[f] <= fill_deps[f] & ~wb_free;
      end
    end
  end

  // ===========================================================================
  // Read buffers
  // ===========================================================================

  logic                     read_buffered;
  logic [BUFFERS-1:0]       read_buffer;
  logic [1:0]               read_beat;
  logic [BUFFERS-1:0]       buffer_release;
  logic [BUFFERS-1:0]       land_buffer;

  always_comb begin
    read_buffered = response_fill != '0;
    read_buffer   = '0;
    read_beat     = '0;
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (response_fill[f]) begin
        read_buffer[fill_buffer[f]] = 1'b1;
        read_beat                  |= fill_beat[f];
      end
    end

    buffer_release = '0;
    if (read_buffered && response_last && read_failed) begin
      buffer_release |= read_buffer;
    end
    if (land_taken) begin
      buffer_release |= land_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      buffer_busy <= (buffer_busy & ~buffer_release) | (start && grant_fill ? buffer_first : '0);
    end
  end

  // one gated register a slot
  for (genvar i = 0; i < BUFFERS; i++) begin : g_buffer
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic               slot_clk;
      logic [SLOT_W-1:0]  slot_word;

      lme_clock_gate u_gate (
        .clk       (clk),
        .enable    (read_buffer[i] && read_beat == 2'(s)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= response_data;
      end

      assign buffer_data[i][s] = slot_word;
    end
  end

  // ===========================================================================
  // Write-back entries
  // ===========================================================================

  logic [2:0][WB_ENTRIES-1:0] wb_load;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      wb_load[k] = wb_take[k] ? wb_slot[k] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WB_ENTRIES; w++) begin
      if (!rst_n) begin
        wb_state[w] <= WB_FREE;
      end else begin
        case (wb_state[w])
          WB_FREE: begin
            if (wb_load[0][w] || wb_load[1][w] || wb_load[2][w]) begin
              wb_state[w] <= WB_QUEUED;
            end
          end
          WB_QUEUED: begin
            if (start && grant[FILL_ENTRIES + w]) begin
              wb_state[w] <= WB_SENT;
            end
          end
          default: begin
            if (response_wb[w]) begin
              wb_state[w] <= response_err ? WB_QUEUED : WB_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WB_ENTRIES; w++) begin
      wb_deps[w] <= wb_deps[w] & ~wb_free;
      for (int k = 0; k < 3; k++) begin
        if (wb_load[k][w]) begin
          wb_line[w] <= source_line[k];
          wb_deps[w] <= wb_new_deps[k];
        end
      end
    end
  end

  // Victims' data is captured at the lane decision, a cycle ahead of the fill
  // request, into the first one or two free entries that the request of this
  // cycle has not reserved. Bank 0's victim comes first. Every decision with a
  // dirty victim captures, and only a decision that sends a fill request
  // reserves the entries for it, so a refused or absent request leaves the
  // data in free entries. The clock gates thus wait for neither the decision
  // nor the acceptance.
  logic [WB_ENTRIES-1:0] reserved;
  logic [WB_ENTRIES-1:0] open_entries;
  logic [WB_ENTRIES-1:0] open_first;
  logic [WB_ENTRIES-1:0] open_rest;
  logic [WB_ENTRIES-1:0] open_second;
  logic                  capture_first;
  logic                  capture_second;
  logic [BUCKET_W-1:0]   first_bucket;
  logic [BUCKET_W-1:0]   shared_bucket;

  assign reserved       = victim_entry[0] | victim_entry[1];
  assign open_entries   = wb_free & ~reserved;
  assign open_first     = open_entries & (~open_entries + 1'b1);
  assign open_rest      = open_entries & ~open_first;
  assign open_second    = open_rest & (~open_rest + 1'b1);
  assign capture_first  = victim_offer && (victim_dirty != 2'b00);
  assign capture_second = victim_offer && (victim_dirty == 2'b11);
  assign first_bucket   = victim_dirty[0] ? victim_data[0] : victim_data[1];

  // the drain walk never runs beside a lane decision, so the two share a mux
  assign shared_bucket  = wb_accept ? wb_data : first_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_entry[0] <= '0;
      victim_entry[1] <= '0;
    end else begin
      victim_entry[0] <= (victim_keep && victim_dirty[0]) ? open_first : '0;
      victim_entry[1] <= !(victim_keep && victim_dirty[1]) ? '0
                       : victim_dirty[0] ? open_second : open_first;
    end
  end

  for (genvar w = 0; w < WB_ENTRIES; w++) begin : g_wb_data
    logic                          bucket_clk;
    logic [SLOTS-1:0][SLOT_W-1:0]  bucket_word;
    logic [BUCKET_W-1:0]           bucket_next;

    assign bucket_next = open_second[w] ? victim_data[1] : shared_bucket;

    lme_clock_gate u_gate (
      .clk       (clk),
      .enable    ((capture_first && open_first[w]) || (capture_second && open_second[w])
                  || wb_load[2][w]),
      .scan_en   (scan_en),
      .gated_clk (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      bucket_word <= bucket_next;
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign wb_buffer[w][s] = bucket_word[s];
    end
  end

  // ===========================================================================
  // Record access
  // ===========================================================================

  logic record_take;
  logic record_end;

  assign orec_ready  = record_state == RECORD_FREE;
  assign record_take = orec_valid && orec_ready;
  assign record_end  = response_record && (response_write || response_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_state <= RECORD_FREE;
      orec_done    <= 1'b0;
      orec_err     <= 1'b0;
    end else begin
      orec_done <= record_end;
      orec_err  <= record_end && (response_write ? response_err : read_failed);
      case (record_state)
        RECORD_FREE: begin
          if (record_take) begin
            record_state <= RECORD_QUEUED;
          end
        end
        RECORD_QUEUED: begin
          if (start && grant[RECORD]) begin
            record_state <= RECORD_SENT;
          end
        end
        default: begin
          if (record_end) begin
            record_state <= RECORD_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      record_write <= orec_write;
      record_line  <= line_of(orec_addr);
      record_beat  <= 2'd0;
      record_err   <= 1'b0;
    end else if (response_record && !response_write) begin
      record_beat <= record_beat + 2'd1;
      record_err  <= record_err || response_err;
    end
  end

  // Record writes are sent straight from orec_wdata, which the overflow unit
  // holds until orec_done, so the buffer only gathers records read back.
  for (genvar s = 0; s < SLOTS; s++) begin : g_record_data
    logic               slot_clk;
    logic [SLOT_W-1:0]  slot_word;

    lme_clock_gate u_gate (
      .clk       (clk),
      .enable    (response_record && !response_write && record_beat == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= response_data;
    end

    assign orec_rdata[s*SLOT_W +: SLOT_W] = slot_word;
  end

  // ===========================================================================
  // Landing
  // ===========================================================================

  logic                     land_valid_q;
  logic [FILL_ENTRIES-1:0]  land_next;

  assign land_valid = land_valid_q;
  assign land_taken = land_valid_q && land_ready;
  assign land_next  = fill_landing & ~(land_taken ? land_select : '0);

  logic [FILL_ENTRIES-1:0]  land_first;
  logic [BUFFERS-1:0]       land_first_buffer;

  always_comb begin
    land_first        = land_next & (~land_next + 1'b1);
    land_first_buffer = '0;
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (land_first[f]) begin
        land_first_buffer[fill_buffer[f]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_q <= 1'b0;
      land_select  <= '0;
      land_buffer  <= '0;
    end else if (!land_valid_q || land_ready) begin
      land_valid_q <= land_next != '0;
      land_select  <= land_first;
      land_buffer  <= land_first_buffer;
    end
  end

  always_comb begin
    land_write          = '0;
    land_write.slot_en  = '1;
    land_write.tag_en   = 1'b1;
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (land_select[f]) begin
        land_write.bank                  |= fill_bank[f];
        land_write.set                   |= fill_set[f];
        land_write.tag_word[CTAG_W-1:0]  |= fill_ctag[f];
      end
    end
    for (int i = 0; i < BUFFERS; i++) begin
      if (land_buffer[i]) begin
        for (int s = 0; s < SLOTS; s++) begin
          land_write.slot_data[s] |= buffer_data[i][s];
        end
      end
    end
    land_write.tag_word[TG_VALID] = 1'b1;
    land_write.tag_word[TG_DIRTY] = 1'b0;
  end

  // ===========================================================================
  // Fill completion
  // ===========================================================================

  // A request with two fills hears once, when the later one ends, and gets
  // an error if either failed.
  logic [ENTRIES-1:0]       waiter_error;
  logic [ENTRIES-1:0]       finish_waiters;
  logic [ENTRIES-1:0]       other_waiters;
  logic [ENTRIES-1:0]       last_waiters;
  logic [ENTRIES-1:0]       failed_waiters;
  logic                     finish_failed;

  assign finish_select = fill_done & (~fill_done + 1'b1);

  always_comb begin
    finish_waiters = '0;
    other_waiters  = '0;
    finish_failed  = 1'b0;
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (finish_select[f]) begin
        finish_waiters |= fill_waiters[f];
        finish_failed  |= fill_err[f];
      end else if (!fill_free[f]) begin
        other_waiters |= fill_waiters[f];
      end
    end
    last_waiters   = finish_waiters & ~other_waiters;
    failed_waiters = finish_failed ? finish_waiters : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_error  <= '0;
      replay_mask   <= '0;
      error_mask    <= '0;
      resource_free <= 1'b0;
    end else begin
      replay_mask   <= last_waiters & ~(waiter_error | failed_waiters);
      error_mask    <= last_waiters & (waiter_error | failed_waiters);
      waiter_error  <= (waiter_error | failed_waiters) & ~last_waiters;
      resource_free <= finish_select != '0 || wb_release != '0;
    end
  end

  // ===========================================================================
  // Status and statistics
  // ===========================================================================

  logic read_end;

  assign read_end = response_valid && !response_write && response_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_fill  <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      stat_fill  <= read_end && !read_failed;
      stat_error <= (read_end && read_failed) || (response_valid && response_write && response_err);
    end
  end

  assign idle = fill_free == '1 && wb_free == '1 && record_state == RECORD_FREE &&
                !pick_valid && !land_valid_q;

  // ===========================================================================
  // Checks
  // ===========================================================================

`ifndef SYNTHESIS
  // Simulation can start with every flop random and rst_n high until the
  // first edge has cleared the synchronizer, so checks wait for a reset.
  // The flag has an initial value, so it is set by a plain always block.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (fill_valid) begin
        assert (fill_req.need != 2'b00)
          else $error("fill request for entry %0d needs no bucket", fill_req.entry);
      end
      if (fill_accept) begin
        assert (((other_waiters | finish_waiters) & waiter_bit) == '0)
          else $error("entry %0d asks for a fill while it still waits on one", fill_req.entry);
      end
      if (wb_accept) begin
        assert (!victim_offer)
          else $error("drain write-back in a cycle with a lane decision");
      end
      if (record_state != RECORD_FREE && record_write) begin
        assert ($stable(orec_wdata))
          else $error("record write data changed before orec_done");
      end
      if (response_valid && !response_write && response_id < ML_ID_W'(FILL_ENTRIES)) begin
        assert (fill_state[response_id[FILL_W-1:0]] == FILL_READ)
          else $error("read data for idle fill entry %0d", response_id);
      end
    end
  end
`endif

endmodule
