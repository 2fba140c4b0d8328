// -----------------------------------------------------------------------------
// lme_lane.sv : bucket compare, hit select and lane decision
// -----------------------------------------------------------------------------

module lme_lane
  import lme_pkg::*;
  import lme_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // issue register, already steered to this lane
  input  logic                      iss_valid,
  input  issue_t                    iss,

  // macro outputs
  input  logic [1:0][BUCKET_W-1:0]  rd_data,
  input  logic [1:0][31:0]          rd_tag,
  input  logic [63:0]               head_rd_data,

  // insert unit availability
  input  logic                      ins_idle,
  input  logic                      ins_reserved,
  input  logic [ENTRY_W-1:0]        ins_reserved_entry,

  // answer after the table-1 compare
  output logic                      early_valid,
  output logic [ENTRY_W-1:0]        early_entry,

  // decision after both compares
  output logic                      dec_valid,
  output action_t                   dec_action,
  output logic [ENTRY_W-1:0]        dec_entry,
  output logic                      dec_lookup,
  output logic [1:0][SET_W-1:0]     dec_set,
  output fill_req_t                 dec_fill,
  output logic [1:0][BUCKET_W-1:0]  dec_victim,
  output ovf_req_t                  dec_work,
  output ins_report_t               dec_report,
  output logic                      dec_wr_valid,
  output bank_write_t               dec_wr,

  // response build register
  output logic                      rsp_valid,
  output rsp_entry_t                rsp
);

  // ---------------------------------------------------------------------------
  // Compare helpers
  // ---------------------------------------------------------------------------
  function automatic logic tag_match(input logic [31:0] tag, input logic [IDX_W-1:0] index);
    return tag[TG_VALID] && (tag[CTAG_W-1:0] == index[IDX_W-1:SET_W]);
  endfunction

  function automatic logic [SLOTS-1:0] key_hits(input logic [BUCKET_W-1:0] bucket,
                                               input logic [KEY_W-1:0]    key);
    logic [SLOTS-1:0] hits;
    for (int i = 0; i < SLOTS; i++) begin
      hits[i] = bucket[SLOT_W*i + SL_VALID] && (bucket[SLOT_W*i + SL_KEY_LO +: KEY_W] == key);
    end
    return hits;
  endfunction

  function automatic logic [SLOTS-1:0] slot_valids(input logic [BUCKET_W-1:0] bucket);
    logic [SLOTS-1:0] valids;
    for (int i = 0; i < SLOTS; i++) begin
      valids[i] = bucket[SLOT_W*i + SL_VALID];
    end
    return valids;
  endfunction

  function automatic logic [1:0] first_one(input logic [SLOTS-1:0] bits);
    logic [1:0] position;
    position = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        position = 2'(i);
      end
    end
    return position;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------
  // A lane takes a request at most every other edge, so two holding registers
  // used in turn keep each request's data until its decision.
  logic       next_hold;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage4_valid;
  logic       stage1_hold;
  logic       stage2_hold;
  logic       stage3_hold;
  logic       stage4_hold;
  logic       stage4_answered;
  logic       early_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_hold       <= 1'b0;
      stage1_valid    <= 1'b0;
      stage2_valid    <= 1'b0;
      stage3_valid    <= 1'b0;
      stage4_valid    <= 1'b0;
      stage1_hold     <= 1'b0;
      stage2_hold     <= 1'b0;
      stage3_hold     <= 1'b0;
      stage4_hold     <= 1'b0;
      stage4_answered <= 1'b0;
    end else begin
      if (iss_valid) begin
        next_hold <= ~next_hold;
      end
      stage1_valid    <= iss_valid;
      stage1_hold     <= next_hold;
      stage2_valid    <= stage1_valid;
      stage2_hold     <= stage1_hold;
      stage3_valid    <= stage2_valid;
      stage3_hold     <= stage2_hold;
      stage4_valid    <= stage3_valid;
      stage4_hold     <= stage3_hold;
      stage4_answered <= early_answer;
    end
  end

  // ---------------------------------------------------------------------------
  // Holding registers
  // ---------------------------------------------------------------------------
  issue_t                 request   [2];
  logic [BUCKET_W-1:0]    bucket0   [2];
  logic [31:0]            tag0      [2];
  logic [63:0]            head      [2];
  logic [BUCKET_W-1:0]    bucket1;
  logic [31:0]            tag1;
  logic [1:0]             request_clk;
  logic [1:0]             bucket0_clk;
  logic                   bucket1_clk;

  for (genvar h = 0; h < 2; h++) begin : g_hold
    lme_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (iss_valid && (next_hold == h[0])),
      .scan_en   (scan_en),
      .gated_clk (request_clk[h])
    );

    lme_clock_gate u_bucket0_gate (
      .clk       (clk),
      .enable    (stage1_valid && (stage1_hold == h[0])),
      .scan_en   (scan_en),
      .gated_clk (bucket0_clk[h])
    );

    issue_t              held_request;
    logic [BUCKET_W-1:0] held_bucket;
    logic [31:0]         held_tag;
    logic [63:0]         held_head;

    always_ff @(posedge request_clk[h]) begin
      held_request <= iss;
    end

    always_ff @(posedge bucket0_clk[h]) begin
      held_bucket <= rd_data[0];
      held_tag    <= rd_tag[0];
      held_head   <= head_rd_data;
    end

    assign request[h] = held_request;
    assign bucket0[h] = held_bucket;
    assign tag0[h]    = held_tag;
    assign head[h]    = held_head;
  end

  lme_clock_gate u_bucket1_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (bucket1_clk)
  );

  always_ff @(posedge bucket1_clk) begin
    bucket1 <= rd_data[1];
    tag1    <= rd_tag[1];
  end

  // ---------------------------------------------------------------------------
  // Table-1 compare
  // ---------------------------------------------------------------------------
  issue_t           stage2_request;
  logic [SLOTS-1:0] hits0;
  logic             cached0;

  assign stage2_request = request[stage2_hold];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits0   <= '0;
      cached0 <= 1'b0;
    end else if (stage2_valid) begin
      cached0 <= tag_match(tag0[stage2_hold], stage2_request.index[0]);
      hits0   <= key_hits(bucket0[stage2_hold], stage2_request.req.key)
                 & {SLOTS{tag_match(tag0[stage2_hold], stage2_request.index[0])}};
    end
  end

  // ---------------------------------------------------------------------------
  // Table-2 compare, table-1 hit select
  // ---------------------------------------------------------------------------
  issue_t                  stage3_request;
  logic [SLOTS-1:0]        hits1;
  logic                    cached1;
  logic [SLOT_W-1:0]       early_word;
  logic                    early_hit;
  logic                    early_error;

  assign stage3_request = request[stage3_hold];
  assign early_hit      = stage3_valid && !stage3_request.step
                          && (stage3_request.req.op == OP_LOOKUP) && (|hits0);
  assign early_error    = stage3_valid && !stage3_request.step && (stage3_request.req.op == 2'd3);
  assign early_answer   = early_hit || early_error;
  assign early_valid    = early_answer;
  assign early_entry    = stage3_request.entry;
  assign early_word     = bucket0[stage3_hold][SLOT_W*first_one(hits0) +: SLOT_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits1   <= '0;
      cached1 <= 1'b0;
    end else if (stage3_valid) begin
      cached1 <= tag_match(tag1, stage3_request.index[1]);
      hits1   <= key_hits(bucket1, stage3_request.req.key)
                 & {SLOTS{tag_match(tag1, stage3_request.index[1])}};
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  issue_t                  current;
  logic [BUCKET_W-1:0]     current_bucket0;
  logic [31:0]             current_tag0;
  logic [63:0]             current_head;
  logic                    found0;
  logic                    found1;
  logic                    found_bank;
  logic [1:0]              found_slot;
  logic [SLOT_W-1:0]       found_word;
  logic [SLOTS-1:0]        valids0;
  logic [SLOTS-1:0]        valids1;
  logic                    free0;
  logic                    free1;
  logic                    free_bank;
  logic [1:0]              free_slot;
  logic                    dest_bank;
  logic                    dest_cached;
  logic                    is_lookup;
  logic                    is_delete;
  logic                    is_write;
  logic                    ins_available;
  logic [2:0]              status;
  logic [PBA_W-1:0]        status_pba;
  logic                    answer;
  logic                    write_needed;
  logic                    write_bank;
  logic [1:0]              write_slot;
  logic [SLOT_W-1:0]       write_word;

  assign current         = request[stage4_hold];
  assign current_bucket0 = bucket0[stage4_hold];
  assign current_tag0    = tag0[stage4_hold];
  assign current_head    = head[stage4_hold];

  assign found0     = |hits0;
  assign found1     = |hits1;
  assign found_bank = !found0;
  assign found_slot = found0 ? first_one(hits0) : first_one(hits1);
  assign found_word = found0 ? current_bucket0[SLOT_W*found_slot +: SLOT_W]
                             : bucket1[SLOT_W*found_slot +: SLOT_W];

  assign valids0    = slot_valids(current_bucket0);
  assign valids1    = slot_valids(bucket1);
  assign free0      = cached0 && !(&valids0);
  assign free1      = cached1 && !(&valids1);
  assign free_bank  = !free0;
  assign free_slot  = free0 ? first_one(~valids0) : first_one(~valids1);

  assign dest_bank   = ~current.src_bank;
  assign dest_cached = dest_bank ? cached1 : cached0;

  assign is_lookup = !current.step && (current.req.op == OP_LOOKUP);
  assign is_delete = !current.step && (current.req.op == OP_DELETE);
  assign is_write  = !current.step && (current.req.op == OP_WRITE);

  assign ins_available = ins_idle && (!ins_reserved || (ins_reserved_entry == current.entry));

  assign dec_valid    = stage4_valid && !stage4_answered;
  assign dec_wr_valid = dec_valid && write_needed;
  assign dec_entry  = current.entry;
  assign dec_lookup = is_lookup;
  assign dec_set[0] = current.index[0][SET_W-1:0];
  assign dec_set[1] = current.index[1][SET_W-1:0];

  always_comb begin
    dec_action   = ACT_ANSWER;
    status       = ST_MISS;
    status_pba   = '0;
    answer       = 1'b0;
    write_needed = 1'b0;
    write_bank   = found_bank;
    write_slot   = found_slot;
    write_word   = '0;
    dec_fill     = '0;

    if (current.step) begin
      if (!dest_cached && !current.held) begin
        dec_action               = ACT_FILL;
        dec_fill.need[dest_bank] = 1'b1;
      end else begin
        dec_action = ACT_STEP;
      end
    end else if (found0 || found1) begin
      answer     = 1'b1;
      status_pba = found_word[SL_PBA_LO +: PBA_W];
      if (is_lookup) begin
        status = ST_HIT;
      end else if (is_delete) begin
        dec_action   = ACT_WRITE;
        status       = ST_DELETED;
        write_needed = 1'b1;
      end else begin
        dec_action   = ACT_WRITE;
        status       = ST_REPLACED;
        write_needed = 1'b1;
        write_word   = make_slot(current.req.key, current.req.pba);
      end
    end else if (!cached0 || !cached1) begin
      dec_action    = ACT_FILL;
      dec_fill.need = {!cached1, !cached0};
    end else if (current_head[LK_VALID] && !current.walked) begin
      dec_action = ACT_OVERFLOW;
    end else if (!is_write) begin
      answer = 1'b1;
      status = ST_MISS;
    end else if (free0 || free1) begin
      answer       = 1'b1;
      dec_action   = ACT_WRITE;
      status       = ST_INSERTED;
      status_pba   = current.req.pba;
      write_needed = 1'b1;
      write_bank   = free_bank;
      write_slot   = free_slot;
      write_word   = make_slot(current.req.key, current.req.pba);
    end else if (ins_available) begin
      dec_action = ACT_INSERT;
    end else begin
      dec_action = ACT_INSERT_BUSY;
    end

    dec_fill.entry           = current.entry;
    dec_fill.set[0]          = current.index[0][SET_W-1:0];
    dec_fill.set[1]          = current.index[1][SET_W-1:0];
    dec_fill.ctag[0]         = current.index[0][IDX_W-1:SET_W];
    dec_fill.ctag[1]         = current.index[1][IDX_W-1:SET_W];
    dec_fill.victim_dirty[0] = current_tag0[TG_VALID] && current_tag0[TG_DIRTY];
    dec_fill.victim_dirty[1] = tag1[TG_VALID] && tag1[TG_DIRTY];
    dec_fill.victim_ctag[0]  = current_tag0[CTAG_W-1:0];
    dec_fill.victim_ctag[1]  = tag1[CTAG_W-1:0];
  end

  assign dec_victim[0] = current_bucket0;
  assign dec_victim[1] = bucket1;

  // ---------------------------------------------------------------------------
  // Hand-offs
  // ---------------------------------------------------------------------------
  always_comb begin
    dec_work           = '0;
    dec_work.append    = 1'b0;
    dec_work.entry     = current.entry;
    dec_work.req       = current.req;
    dec_work.set       = current.index[0][SET_W-1:0];
    dec_work.head_word = current_head;

    dec_report           = '0;
    dec_report.entry     = current.entry;
    dec_report.req       = current.req;
    dec_report.uncached  = current.step && !dest_cached;
    dec_report.bank      = current.step ? dest_bank : 1'b0;
    dec_report.index     = current.index;
    dec_report.slots     = (current.step && dest_bank) ? bucket1 : current_bucket0;
    dec_report.head_word = current_head;

    dec_wr                      = '0;
    dec_wr.bank                 = write_bank;
    dec_wr.set                  = current.index[write_bank][SET_W-1:0];
    dec_wr.slot_en              = SLOTS'(1) << write_slot;
    for (int i = 0; i < SLOTS; i++) begin
      dec_wr.slot_data[i] = write_word;
    end
    dec_wr.tag_en               = 1'b1;
    dec_wr.tag_word[CTAG_W-1:0] = current.index[write_bank][IDX_W-1:SET_W];
    dec_wr.tag_word[TG_VALID]   = 1'b1;
    dec_wr.tag_word[TG_DIRTY]   = 1'b1;
    dec_wr.free_en              = 1'b1;
    dec_wr.free_entry           = current.entry;
  end

  // ---------------------------------------------------------------------------
  // Response build register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp       <= '0;
    end else begin
      rsp_valid <= early_answer || (dec_valid && answer);
      if (early_answer) begin
        rsp.lookup   <= (stage3_request.req.op == OP_LOOKUP);
        rsp.rsp.port <= stage3_request.req.port;
        rsp.rsp.rsp  <= make_rsp(stage3_request.req.tag,
                                 early_hit ? early_word[SL_PBA_LO +: PBA_W] : '0,
                                 early_hit ? ST_HIT : ST_ERROR);
      end else if (dec_valid && answer) begin
        rsp.lookup   <= is_lookup;
        rsp.rsp.port <= current.req.port;
        rsp.rsp.rsp  <= make_rsp(current.req.tag, status_pba, status);
      end
    end
  end

endmodule
