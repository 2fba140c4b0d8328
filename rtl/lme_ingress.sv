// -----------------------------------------------------------------------------
// lme_ingress.sv : slice ingress, in-flight entries and response queue
// -----------------------------------------------------------------------------

module lme_ingress
  import lme_pkg::*;
  import lme_slice_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // request link
  input  logic                               in_valid,
  input  logic [PORT_W+REQ_W-1:0]            in_data,
  output logic                               in_credit,

  // response link
  output logic                               out_valid,
  output logic [PORT_W+RSP_W-1:0]            out_data,
  input  logic                               out_credit,

  input  logic [4:0]                         table_bits,
  input  logic                               issue_enable,
  input  logic                               bubble_req,

  // issue register and the stage after it
  output logic                               iss_valid,
  output logic                               iss_lane,
  output issue_t                             iss,
  output logic                               bank1_rd_en,
  output logic [SET_W-1:0]                   bank1_rd_set,

  // lane events
  input  logic [LANES-1:0]                   early_valid,
  input  logic [LANES-1:0][ENTRY_W-1:0]      early_entry,
  input  logic [LANES-1:0]                   dec_valid,
  input  action_t                            dec_action [LANES],
  input  logic [LANES-1:0][ENTRY_W-1:0]      dec_entry,
  input  logic [LANES-1:0]                   dec_lookup,
  input  logic [LANES-1:0][1:0][SET_W-1:0]   dec_set,
  input  fill_req_t                          dec_fill [LANES],
  input  logic [LANES-1:0][1:0][BUCKET_W-1:0] dec_victim,
  input  ovf_req_t                           dec_work [LANES],
  input  logic [LANES-1:0]                   lane_rsp_valid,
  input  rsp_entry_t                         lane_rsp [LANES],

  // bank writes that free their entry
  input  logic                               wr_free_valid,
  input  logic [ENTRY_W-1:0]                 wr_free_entry,

  // miss unit
  output logic                               fill_valid,
  output fill_req_t                          fill_req,
  input  logic                               fill_accept,
  output logic                               victim_offer,
  output logic                               victim_keep,
  output logic [1:0]                         victim_dirty,
  output logic [1:0][BUCKET_W-1:0]           victim_data,
  input  logic [ENTRIES-1:0]                 replay_mask,
  input  logic [ENTRIES-1:0]                 error_mask,
  input  logic                               resource_free,

  // overflow unit
  output logic                               work_valid,
  output ovf_req_t                           work,
  input  logic                               work_ready,
  input  logic                               done_valid,
  input  logic [ENTRY_W-1:0]                 done_entry,
  input  logic                               done_free,
  input  logic                               done_replay,
  input  logic                               ovf_rsp_valid,
  input  rsp_t                               ovf_rsp,
  output logic                               ovf_rsp_ready,

  // insert unit
  input  logic                               step_valid,
  input  req_t                               step_req,
  input  logic                               step_src_bank,
  output logic                               step_taken,
  output logic                               step_issued,
  output logic                               step_reject,
  output logic [ENTRY_W-1:0]                 step_entry,
  output logic                               step_error,
  input  logic                               ins_replay_valid,
  input  logic [ENTRY_W-1:0]                 ins_replay_entry,
  input  logic [ENTRIES-1:0]                 ins_free_mask,
  input  logic                               ins_wake,
  input  logic                               ins_rsp_valid,
  input  rsp_t                               ins_rsp,
  output logic                               ins_rsp_ready,

  output logic                               quiet,

  output logic                               stat_lookup,
  output logic                               stat_hit,
  output logic                               stat_write,
  output logic                               stat_delete
);

  localparam int REQUEST_ENTRIES = ENTRIES - STEP_ENTRIES;
  localparam int IQ_DEPTH        = LINK_CREDITS;
  localparam int RQ_DEPTH        = 8;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] position;
    position = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode32(input logic [ENTRIES-1:0] one_hot);
    logic [ENTRY_W-1:0] position;
    position = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (one_hot[i]) begin
        position |= ENTRY_W'(i);
      end
    end
    return position;
  endfunction

  // lowest set bit, one-hot, through a prefix OR of log depth
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [ENTRY_W-1:0] lowest32(input logic [ENTRIES-1:0] bits);
    return encode32(lowest_one(bits));
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic enable, input logic [ENTRY_W-1:0] entry);
    return enable ? (ENTRIES'(1) << entry) : '0;
  endfunction

  function automatic req_t word_to_req(input logic [PORT_W+REQ_W-1:0] word);
    req_t request;
    request.key  = req_key(word[REQ_W-1:0]);
    request.pba  = req_pba(word[REQ_W-1:0]);
    request.op   = req_op(word[REQ_W-1:0]);
    request.tag  = req_tag(word[REQ_W-1:0]);
    request.port = word[REQ_W +: PORT_W];
    return request;
  endfunction

  // ---------------------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------------------
  logic [PORT_W+REQ_W-1:0] iq_rows [IQ_DEPTH];
  logic [1:0]              iq_head;
  logic [1:0]              iq_tail;
  logic [2:0]              iq_count;
  logic                    iq_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_head   <= '0;
      iq_tail   <= '0;
      iq_count  <= '0;
      in_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        iq_tail <= iq_tail + 1'b1;
      end
      if (iq_pop) begin
        iq_head <= iq_head + 1'b1;
      end
      iq_count  <= iq_count + 3'(in_valid) - 3'(iq_pop);
      in_credit <= iq_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      iq_rows[iq_tail] <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // In-flight entry state
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]                e_valid;
  logic [ENTRIES-1:0]                e_write;
  logic [ENTRIES-1:0]                e_locked;
  logic [ENTRIES-1:0]                e_step;
  logic [ENTRIES-1:0]                e_src_bank;
  logic [ENTRIES-1:0]                e_ins;
  logic [ENTRIES-1:0]                e_walked;
  logic [ENTRIES-1:0]                e_replay;
  logic [ENTRIES-1:0]                e_error;
  logic [ENTRIES-1:0]                e_wait_miss;
  logic [ENTRIES-1:0]                e_wait_ovf;
  logic [ENTRIES-1:0]                e_wait_ins;
  logic [ENTRIES-1:0]                e_wait_entry;
  logic [ENTRIES-1:0][ENTRY_W-1:0]   e_wait_on;
  req_t                              e_req [ENTRIES];
  logic [1:0][SET_W-1:0]             e_set [ENTRIES];

  // ---------------------------------------------------------------------------
  // Wait buffer state
  // ---------------------------------------------------------------------------
  logic [WAIT_DEPTH-1:0]                 w_valid;
  logic [WAIT_DEPTH-1:0]                 w_released;
  logic [WAIT_DEPTH-1:0]                 w_in_hash;
  logic [WAIT_DEPTH-1:0]                 w_write;
  logic [WAIT_DEPTH-1:0][ENTRY_W-1:0]    w_tie;
  logic [WAIT_DEPTH-1:0][WAIT_DEPTH-1:0] w_older;
  req_t                                  w_req [WAIT_DEPTH];
  logic [1:0][SET_W-1:0]                 w_set [WAIT_DEPTH];

  // ---------------------------------------------------------------------------
  // Hash register source
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SRC_REPLAY,
    SRC_STEP,
    SRC_WAIT,
    SRC_NEW
  } source_t;

  logic [ENTRIES-1:0]    replay_select;
  logic [ENTRY_W-1:0]    replay_pick;
  logic [WAIT_DEPTH-1:0] released_candidates;
  logic [WAIT_DEPTH-1:0] released_oldest;
  logic [2:0]            released_pick;
  logic                  source_any;
  source_t               source;
  req_t                  source_req;
  logic                  source_write;
  logic                  source_none;
  logic                  source_step;
  logic                  source_src_bank;
  logic                  source_walked;
  req_t                  queue_req;
  logic                  spill_valid;
  req_t                  spill_req;

  assign replay_pick         = encode32(replay_select);
  assign released_candidates = w_valid & w_released & ~w_in_hash;
  assign queue_req           = word_to_req(iq_rows[iq_head]);

  always_comb begin
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      released_oldest[i] = released_candidates[i];
      for (int j = 0; j < WAIT_DEPTH; j++) begin
        if (released_candidates[j] && w_older[j][i]) begin
          released_oldest[i] = 1'b0;
        end
      end
    end
  end

  assign released_pick = lowest8(released_oldest);

  always_comb begin
    source          = SRC_NEW;
    source_any      = 1'b1;
    source_req      = spill_valid ? spill_req : queue_req;
    source_step     = 1'b0;
    source_src_bank = 1'b0;
    source_walked   = 1'b0;
    if (|replay_select) begin
      source          = SRC_REPLAY;
      source_req      = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (replay_select[e]) begin
          source_req |= e_req[e];
        end
      end
      source_step     = |(replay_select & e_step);
      source_src_bank = |(replay_select & e_src_bank);
      source_walked   = |(replay_select & e_walked);
    end else if (step_valid) begin
      source          = SRC_STEP;
      source_req      = step_req;
      source_step     = 1'b1;
      source_src_bank = step_src_bank;
    end else if (|released_candidates) begin
      source          = SRC_WAIT;
      source_req      = w_req[released_pick];
    end else if (!spill_valid && iq_count == 0) begin
      source_any      = 1'b0;
    end
    source_write = source_step || (source_req.op == OP_WRITE) || (source_req.op == OP_DELETE);
    source_none  = !source_step && (source_req.op == 2'd3);
  end

  // ---------------------------------------------------------------------------
  // Hash register
  // ---------------------------------------------------------------------------
  logic                  h_valid;
  source_t               h_source;
  logic [ENTRY_W-1:0]    h_entry;
  logic [2:0]            h_slot;
  req_t                  h_req;
  logic [1:0][IDX_W-1:0] h_index;
  logic                  h_write;
  logic                  h_none;
  logic                  h_step;
  logic                  h_src_bank;
  logic                  h_walked;
  logic                  h_load;
  logic                  h_leave;
  logic                  h_yield;
  logic                  h_clk;

  assign h_load = source_any && (!h_valid || h_leave || h_yield);
  assign iq_pop = h_load && (source == SRC_NEW) && !spill_valid;

  lme_clock_gate u_hash_gate (
    .clk       (clk),
    .enable    (h_load),
    .scan_en   (scan_en),
    .gated_clk (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_entry    <= replay_pick;
    h_slot     <= released_pick;
    h_req      <= source_req;
    h_index[0] <= index_mask(hash_t1(source_req.key), table_bits);
    h_index[1] <= index_mask(hash_t2(source_req.key), table_bits);
    h_write    <= source_write;
    h_none     <= source_none;
    h_step     <= source_step;
    h_src_bank <= source_src_bank;
    h_walked   <= source_walked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid  <= 1'b0;
      h_source <= SRC_NEW;
    end else begin
      if (h_load) begin
        h_valid  <= 1'b1;
        h_source <= source;
      end else if (h_leave || h_yield) begin
        h_valid  <= 1'b0;
      end
    end
  end

  // A request that cannot leave gives the hash register up to replays, steps
  // and released requests, which it may be waiting for. A new request is held
  // in the spill register ahead of the input queue, a released one returns to
  // its wait slot.
  assign h_yield = h_valid && !h_leave && (h_source == SRC_NEW || h_source == SRC_WAIT)
                   && ((|replay_select) || step_valid
                       || (h_source == SRC_NEW && (|released_candidates)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else if (h_yield && h_source == SRC_NEW) begin
      spill_valid <= 1'b1;
    end else if (h_load && source == SRC_NEW) begin
      spill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (h_yield && h_source == SRC_NEW) begin
      spill_req <= h_req;
    end
  end

  assign step_taken = h_load && (source == SRC_STEP);

  // ---------------------------------------------------------------------------
  // Pending-insert check
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]    entry_match;
  logic [ENTRIES-1:0]    entry_conflict;
  logic [WAIT_DEPTH-1:0] wait_match;
  logic [WAIT_DEPTH-1:0] wait_conflict;
  logic                  conflict_entry;
  logic                  conflict_wait;
  logic                  conflict;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_match[e]    = (e_set[e][0] == h_index[0][SET_W-1:0])
                          || (e_set[e][1] == h_index[1][SET_W-1:0]);
      entry_conflict[e] = e_valid[e] && entry_match[e]
                          && (h_write || e_write[e] || e_locked[e]);
      // steps pass their own insertion and requests parked for the insert unit
      if (h_step && (e_ins[e] || e_wait_ins[e])) begin
        entry_conflict[e] = 1'b0;
      end
    end
    if (h_source == SRC_REPLAY || h_none) begin
      entry_conflict = '0;
    end

    for (int i = 0; i < WAIT_DEPTH; i++) begin
      wait_match[i]    = (w_set[i][0] == h_index[0][SET_W-1:0])
                         || (w_set[i][1] == h_index[1][SET_W-1:0]);
      wait_conflict[i] = w_valid[i] && !w_in_hash[i] && wait_match[i] && (h_write || w_write[i]);
      if (h_source == SRC_WAIT && !w_older[i][h_slot]) begin
        wait_conflict[i] = 1'b0;
      end
    end
    if (h_source == SRC_REPLAY || h_source == SRC_STEP || h_none) begin
      wait_conflict = '0;
    end
  end

  assign conflict_entry = |entry_conflict;
  assign conflict_wait  = |wait_conflict;
  assign conflict       = conflict_entry || conflict_wait;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic                         lane_phase;
  logic                         phase_ok;
  logic [REQUEST_ENTRIES-1:0]   request_free;
  logic [STEP_ENTRIES-1:0]      step_free;
  logic [ENTRY_W-1:0]           request_pick;
  logic [ENTRY_W-1:0]           step_pick;
  logic                         entry_ok;
  logic [ENTRY_W-1:0]           issue_entry;
  logic [3:0]                   rq_count;
  logic [3:0]                   reserved;
  logic [3:0]                   places_taken;
  logic                         rsp_room_issue;
  logic                         rsp_room_unit;
  logic                         h_issue;
  logic                         h_reject;
  logic                         h_to_wait;
  logic [ENTRIES-1:0]           alloc_mask;

  // a single lane takes a request every other edge at most, on either parity,
  // so an isolated request still issues at once
  assign phase_ok       = (LANES > 1) || !iss_valid;
  assign request_free   = ~e_valid[REQUEST_ENTRIES-1:0];
  assign step_free      = ~e_valid[ENTRIES-1:REQUEST_ENTRIES];
  assign request_pick   = lowest32(ENTRIES'(request_free));
  assign step_pick      = ENTRY_W'(REQUEST_ENTRIES) + ENTRY_W'(lowest8(step_free));
  // an answer sits in its lane's response register for a cycle after its
  // reservation is released, so that register counts as a taken place
  always_comb begin
    places_taken = rq_count + reserved;
    for (int l = 0; l < LANES; l++) begin
      places_taken = places_taken + 4'(lane_rsp_valid[l]);
    end
  end

  assign rsp_room_issue = places_taken < 4'd7;
  assign rsp_room_unit  = places_taken < 4'd8;

  always_comb begin
    entry_ok    = |request_free;
    issue_entry = request_pick;
    if (h_source == SRC_REPLAY) begin
      entry_ok    = 1'b1;
      issue_entry = h_entry;
    end else if (h_step) begin
      entry_ok    = |step_free;
      issue_entry = step_pick;
    end
  end

  assign h_issue   = h_valid && !conflict && entry_ok && issue_enable && !bubble_req
                     && phase_ok && rsp_room_issue;
  assign h_reject  = h_valid && h_step && conflict_entry;
  assign h_to_wait = h_valid && conflict && !h_step
                     && ((h_source == SRC_WAIT) || !(&w_valid));
  assign h_leave   = h_issue || h_reject || h_to_wait;

  assign alloc_mask  = decode(h_issue && (h_source != SRC_REPLAY), issue_entry);
  assign step_issued = h_issue && h_step && (h_source != SRC_REPLAY);
  assign step_reject = h_reject;
  assign step_entry  = issue_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_phase   <= 1'b0;
      iss_valid    <= 1'b0;
      iss_lane     <= 1'b0;
      bank1_rd_en  <= 1'b0;
      bank1_rd_set <= '0;
    end else begin
      lane_phase   <= ~lane_phase;
      iss_valid    <= h_issue;
      iss_lane     <= (LANES > 1) && lane_phase;
      bank1_rd_en  <= iss_valid;
      bank1_rd_set <= iss.index[1][SET_W-1:0];
    end
  end

  // A step whose destination set its own insertion already holds must not
  // fill it: the fill would evict a bucket on the insertion's path, which
  // the commit then writes with the wrong tag. Such a step is reported
  // without a fill and ends the search.
  logic h_own_held;

  always_comb begin
    h_own_held = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (e_valid[e] && e_ins[e] && !(h_source == SRC_REPLAY && h_entry == ENTRY_W'(e))
          && e_set[e][!h_src_bank] == h_index[!h_src_bank][SET_W-1:0]) begin
        h_own_held = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h_issue) begin
      iss.entry    <= issue_entry;
      iss.req      <= h_req;
      iss.index    <= h_index;
      iss.step     <= h_step;
      iss.src_bank <= h_src_bank;
      iss.walked   <= h_walked;
      iss.held     <= h_step && h_own_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Deciding lane
  // ---------------------------------------------------------------------------
  // Full decisions of the lanes fall on alternate edges, so at most one lane
  // decides in a cycle.
  logic                  d_valid;
  action_t               d_action;
  logic [ENTRY_W-1:0]    d_entry;
  logic                  d_lookup;
  logic [1:0][SET_W-1:0] d_set;
  fill_req_t             d_fill;
  logic [1:0][BUCKET_W-1:0] d_victim;
  ovf_req_t              d_work;

  always_comb begin
    d_valid  = 1'b0;
    d_action = ACT_ANSWER;
    d_entry  = '0;
    d_lookup = 1'b0;
    d_set    = '0;
    d_fill   = dec_fill[0];
    d_victim = dec_victim[0];
    d_work   = dec_work[0];
    for (int l = 0; l < LANES; l++) begin
      if (dec_valid[l]) begin
        d_valid  = 1'b1;
        d_action = dec_action[l];
        d_entry  = dec_entry[l];
        d_lookup = dec_lookup[l];
        d_set    = dec_set[l];
        d_fill   = dec_fill[l];
        d_victim = dec_victim[l];
        d_work   = dec_work[l];
      end
    end
  end

  // a missing LOOKUP must not fill a set locked by another entry
  logic [ENTRIES-1:0] lock_conflict;
  logic [ENTRY_W-1:0] lock_pick;
  logic               lock_wait;
  logic               lock_take;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lock_conflict[e] = e_valid[e] && e_locked[e] && (ENTRY_W'(e) != d_entry)
                         && ((e_set[e][0] == d_set[0]) || (e_set[e][1] == d_set[1]));
    end
  end

  assign lock_pick = lowest32(lock_conflict);
  assign lock_wait = d_valid && (d_action == ACT_FILL) && d_lookup && (|lock_conflict);
  assign lock_take = d_valid && (d_action == ACT_FILL) && d_lookup && !(|lock_conflict);

  // ---------------------------------------------------------------------------
  // Fill and walk registers
  // ---------------------------------------------------------------------------
  logic fill_load;
  logic fill_clk;
  logic work_load;
  logic work_clk;
  logic work_ready_seen;

  assign fill_load = d_valid && (d_action == ACT_FILL);
  assign work_load = d_valid && (d_action == ACT_OVERFLOW);

  lme_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_load),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  lme_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_load),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_req <= d_fill;
  end

  always_ff @(posedge work_clk) begin
    work <= d_work;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      work_valid <= 1'b0;
    end else begin
      fill_valid <= fill_load && !lock_wait;
      work_valid <= work_load;
    end
  end

  assign work_ready_seen = work_valid && work_ready;

  // victims' data for the miss unit's write-back entries, a cycle ahead of
  // the fill request that may take them; a bank that needs no fill has none
  assign victim_offer = d_valid;
  assign victim_keep  = fill_load && !lock_wait;
  assign victim_dirty = d_fill.victim_dirty & d_fill.need;
  assign victim_data  = d_victim;

  // ---------------------------------------------------------------------------
  // Frees, wake-ups and errors
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] early_free;
  logic [ENTRIES-1:0] answer_free;
  logic [ENTRIES-1:0] error_free;
  logic [ENTRIES-1:0] free_other;
  logic [ENTRIES-1:0] free_now;
  logic [ENTRIES-1:0] replay_set;
  logic [ENTRIES-1:0] replay_take;
  logic [ENTRIES-1:0] entry_wake;
  logic               error_grant;
  logic [ENTRY_W-1:0] error_pick;
  logic               fill_rejected;
  logic               work_rejected;
  logic               ins_busy;

  always_comb begin
    early_free = '0;
    for (int l = 0; l < LANES; l++) begin
      early_free = early_free | decode(early_valid[l], early_entry[l]);
    end
  end

  assign answer_free = decode(d_valid && (d_action == ACT_ANSWER), d_entry);
  assign error_pick  = lowest32(e_error);
  assign error_free  = decode(error_grant, error_pick);
  assign free_other  = early_free | answer_free | ins_free_mask
                       | decode(wr_free_valid, wr_free_entry)
                       | decode(done_valid && done_free, done_entry);
  assign free_now    = free_other | error_free;

  // the awaited entry is seen gone one cycle after its free, before it can be
  // taken again
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_wake[e] = e_wait_entry[e] && !e_valid[e_wait_on[e]];
    end
  end

  assign work_rejected = work_valid && !work_ready;

  // A refused fill is handled a cycle later, which keeps the miss unit's
  // acceptance off the entry flags. A resource freed in either cycle
  // replays it.
  logic               fill_refused_q;
  logic [ENTRY_W-1:0] refused_entry_q;
  logic               free_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_refused_q <= 1'b0;
      free_seen_q    <= 1'b0;
    end else begin
      fill_refused_q <= fill_valid && !fill_accept;
      free_seen_q    <= resource_free;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      refused_entry_q <= fill_req.entry;
    end
  end

  assign fill_rejected = fill_refused_q;
  assign ins_busy      = d_valid && (d_action == ACT_INSERT_BUSY);

  // a request parked in the same cycle as its wake-up replays at once
  assign replay_set = replay_mask
                    | (resource_free ? e_wait_miss : '0)
                    | (done_valid ? e_wait_ovf : '0)
                    | (ins_wake ? e_wait_ins : '0)
                    | entry_wake
                    | decode(done_valid && done_replay, done_entry)
                    | decode(ins_replay_valid, ins_replay_entry)
                    | decode(fill_rejected && (resource_free || free_seen_q), refused_entry_q)
                    | decode(work_rejected && done_valid, work.entry)
                    | decode(ins_busy && ins_wake, d_entry);

  assign replay_take = (h_load && (source == SRC_REPLAY)) ? replay_select : '0;

  // The lowest replaying entry is kept one-hot in a register, worked out from
  // the entries' next state, which takes the priority pick off the path from
  // the entries into the hash register. Only the final choice waits for the
  // hash register's load. An entry answered with ERROR never replays, so the
  // ERROR pick and its priority chain are left out of the frees here.
  logic [ENTRIES-1:0] replay_next;
  logic [ENTRIES-1:0] replay_next_taken;

  assign replay_next       = e_valid & ~free_other & (e_replay | replay_set);
  assign replay_next_taken = replay_next & ~replay_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_select <= '0;
    end else if (h_load && (source == SRC_REPLAY)) begin
      replay_select <= lowest_one(replay_next_taken);
    end else begin
      replay_select <= lowest_one(replay_next);
    end
  end
  assign step_error  = |(error_mask & e_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid      <= '0;
      e_write      <= '0;
      e_locked     <= '0;
      e_step       <= '0;
      e_src_bank   <= '0;
      e_ins        <= '0;
      e_walked     <= '0;
      e_replay     <= '0;
      e_error      <= '0;
      e_wait_miss  <= '0;
      e_wait_ovf   <= '0;
      e_wait_ins   <= '0;
      e_wait_entry <= '0;
      e_wait_on    <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_mask[e]) begin
          e_valid[e]      <= 1'b1;
          e_write[e]      <= h_write;
          e_locked[e]     <= 1'b0;
          e_step[e]       <= h_step;
          e_src_bank[e]   <= h_src_bank;
          e_ins[e]        <= h_step;
          e_walked[e]     <= 1'b0;
          e_replay[e]     <= 1'b0;
          e_error[e]      <= 1'b0;
          e_wait_miss[e]  <= 1'b0;
          e_wait_ovf[e]   <= 1'b0;
          e_wait_ins[e]   <= 1'b0;
          e_wait_entry[e] <= 1'b0;
        end else if (free_now[e]) begin
          e_valid[e]      <= 1'b0;
          e_locked[e]     <= 1'b0;
          e_ins[e]        <= 1'b0;
          e_replay[e]     <= 1'b0;
          e_error[e]      <= 1'b0;
          e_wait_miss[e]  <= 1'b0;
          e_wait_ovf[e]   <= 1'b0;
          e_wait_ins[e]   <= 1'b0;
          e_wait_entry[e] <= 1'b0;
        end else begin
          if (replay_take[e]) begin
            e_replay[e] <= 1'b0;
          end else if (replay_set[e]) begin
            e_replay[e]     <= 1'b1;
            e_wait_miss[e]  <= 1'b0;
            e_wait_ovf[e]   <= 1'b0;
            e_wait_ins[e]   <= 1'b0;
            e_wait_entry[e] <= 1'b0;
          end

          if (!replay_set[e]) begin
            if (fill_rejected && refused_entry_q == ENTRY_W'(e)) begin
              e_wait_miss[e] <= 1'b1;
            end
            if (work_rejected && work.entry == ENTRY_W'(e)) begin
              e_wait_ovf[e] <= 1'b1;
            end
            if (ins_busy && d_entry == ENTRY_W'(e)) begin
              e_wait_ins[e] <= 1'b1;
            end
            if (lock_wait && d_entry == ENTRY_W'(e)) begin
              e_wait_entry[e] <= 1'b1;
              e_wait_on[e]    <= lock_pick;
            end
          end

          if (lock_take && d_entry == ENTRY_W'(e)) begin
            e_locked[e] <= 1'b1;
          end
          if (d_valid && d_action == ACT_INSERT && d_entry == ENTRY_W'(e)) begin
            e_ins[e] <= 1'b1;
          end
          if (done_valid && done_replay && done_entry == ENTRY_W'(e)) begin
            e_walked[e] <= 1'b1;
          end
          if (error_mask[e] && !e_step[e]) begin
            e_error[e] <= 1'b1;
          end
        end
      end
    end
  end

  // entry records, loaded once at issue
  logic [ENTRIES-1:0] entry_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    lme_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (alloc_mask[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [1:0][SET_W-1:0] record_set;

    always_ff @(posedge entry_clk[e]) begin
      record_set[0] <= h_index[0][SET_W-1:0];
      record_set[1] <= h_index[1][SET_W-1:0];
    end

    assign e_set[e] = record_set;

    // A step entry only ever holds a step, a WRITE of the victim with tag and
    // port 0, so it keeps the key and the PBA alone.
    if (e < REQUEST_ENTRIES) begin : g_request_record
      req_t record_req;

      always_ff @(posedge entry_clk[e]) begin
        record_req <= h_req;
      end

      assign e_req[e] = record_req;
    end else begin : g_step_record
      logic [KEY_W-1:0] record_key;
      logic [PBA_W-1:0] record_pba;

      always_ff @(posedge entry_clk[e]) begin
        record_key <= h_req.key;
        record_pba <= h_req.pba;
      end

      always_comb begin
        e_req[e]     = '0;
        e_req[e].key = record_key;
        e_req[e].pba = record_pba;
        e_req[e].op  = OP_WRITE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wait buffer
  // ---------------------------------------------------------------------------
  logic [2:0]            wait_free_pick;
  logic [2:0]            wait_slot;
  logic                  wait_new;
  logic [ENTRY_W-1:0]    tie_entry;
  logic [2:0]            tie_wait_pick;
  logic                  tie_released;
  logic [WAIT_DEPTH-1:0] wait_row_load;
  logic [WAIT_DEPTH-1:0] wait_row_clk;

  assign wait_free_pick = lowest8(~w_valid);
  assign wait_new       = h_to_wait && (h_source != SRC_WAIT);
  assign wait_slot      = (h_source == SRC_WAIT) ? h_slot : wait_free_pick;
  assign tie_wait_pick  = lowest8(wait_conflict);
  assign tie_entry      = conflict_entry ? lowest32(entry_conflict) : w_tie[tie_wait_pick];

  // a tie freed in this cycle is seen gone in the next one
  assign tie_released = !e_valid[tie_entry] || (!conflict_entry && w_released[tie_wait_pick]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid    <= '0;
      w_released <= '0;
      w_in_hash  <= '0;
      w_write    <= '0;
      w_tie      <= '0;
      w_older    <= '0;
    end else begin
      for (int i = 0; i < WAIT_DEPTH; i++) begin
        if (w_valid[i] && !w_in_hash[i] && !w_released[i] && !e_valid[w_tie[i]]) begin
          w_released[i] <= 1'b1;
        end
      end

      if (h_yield && h_source == SRC_WAIT) begin
        w_in_hash[h_slot] <= 1'b0;
      end

      if (h_load && source == SRC_WAIT) begin
        w_in_hash[released_pick] <= 1'b1;
      end

      if (h_issue && h_source == SRC_WAIT) begin
        w_valid[h_slot]   <= 1'b0;
        w_in_hash[h_slot] <= 1'b0;
      end

      if (h_to_wait) begin
        w_valid[wait_slot]    <= 1'b1;
        w_in_hash[wait_slot]  <= 1'b0;
        w_released[wait_slot] <= tie_released;
        w_tie[wait_slot]      <= tie_entry;
        if (wait_new) begin
          w_write[wait_slot] <= h_write;
          for (int j = 0; j < WAIT_DEPTH; j++) begin
            w_older[j][wait_slot] <= w_valid[j];
            w_older[wait_slot][j] <= 1'b0;
          end
        end
      end
    end
  end

  assign wait_row_load = wait_new ? (WAIT_DEPTH'(1) << wait_slot) : '0;

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_wait
    lme_clock_gate u_wait_gate (
      .clk       (clk),
      .enable    (wait_row_load[i]),
      .scan_en   (scan_en),
      .gated_clk (wait_row_clk[i])
    );

    req_t                  row_req;
    logic [1:0][SET_W-1:0] row_set;

    always_ff @(posedge wait_row_clk[i]) begin
      row_req    <= h_req;
      row_set[0] <= h_index[0][SET_W-1:0];
      row_set[1] <= h_index[1][SET_W-1:0];
    end

    assign w_req[i] = row_req;
    assign w_set[i] = row_set;
  end

  // ---------------------------------------------------------------------------
  // Response queue and output register
  // ---------------------------------------------------------------------------
  localparam int INCOMING = LANES + 1;

  rsp_entry_t                rq_rows [RQ_DEPTH];
  logic [2:0]                rq_head;
  logic [2:0]                rq_tail;
  logic [2:0]                credits;
  logic                      unit_valid;
  rsp_entry_t                unit_entry;
  logic                      ovf_lookup;
  logic [INCOMING-1:0]       incoming_valid;
  rsp_entry_t                incoming [INCOMING];
  logic                      send;
  logic                      bypass;
  rsp_entry_t                send_entry;
  logic [INCOMING-1:0]       push;
  logic [3:0]                push_count;
  logic [LANES:0]            release_count;

  // unit answers: overflow, then insert, then errors
  always_comb begin
    unit_valid    = 1'b0;
    unit_entry    = '0;
    ovf_rsp_ready = 1'b0;
    ins_rsp_ready = 1'b0;
    error_grant   = 1'b0;
    if (rsp_room_unit) begin
      if (ovf_rsp_valid) begin
        unit_valid        = 1'b1;
        ovf_rsp_ready     = 1'b1;
        unit_entry.lookup = ovf_lookup;
        unit_entry.rsp    = ovf_rsp;
      end else if (ins_rsp_valid) begin
        unit_valid        = 1'b1;
        ins_rsp_ready     = 1'b1;
        unit_entry.lookup = 1'b0;
        unit_entry.rsp    = ins_rsp;
      end else if (|e_error) begin
        unit_valid           = 1'b1;
        error_grant          = 1'b1;
        unit_entry.lookup    = (e_req[error_pick].op == OP_LOOKUP);
        unit_entry.rsp.port  = e_req[error_pick].port;
        unit_entry.rsp.rsp   = make_rsp(e_req[error_pick].tag, '0, ST_ERROR);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      incoming_valid[l] = lane_rsp_valid[l];
      incoming[l]       = lane_rsp[l];
    end
    incoming_valid[LANES] = unit_valid;
    incoming[LANES]       = unit_entry;
  end

  always_comb begin
    send       = (credits != 0) && ((rq_count != 0) || (|incoming_valid));
    bypass     = send && (rq_count == 0);
    send_entry = rq_rows[rq_head];
    push       = incoming_valid;
    if (bypass) begin
      for (int k = INCOMING - 1; k >= 0; k--) begin
        if (incoming_valid[k]) begin
          send_entry = incoming[k];
        end
      end
      for (int k = 0; k < INCOMING; k++) begin
        if (incoming_valid[k]) begin
          push[k] = 1'b0;
          break;
        end
      end
    end
    push_count = '0;
    for (int k = 0; k < INCOMING; k++) begin
      push_count = push_count + 4'(push[k]);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] position;
    if (!rst_n) begin
      rq_head  <= '0;
      rq_tail  <= '0;
      rq_count <= '0;
      credits  <= 3'(LINK_CREDITS);
    end else begin
      position = rq_tail;
      for (int k = 0; k < INCOMING; k++) begin
        if (push[k]) begin
          rq_rows[position] <= incoming[k];
          position = position + 1'b1;
        end
      end
      rq_tail  <= position;
      if (send && !bypass) begin
        rq_head <= rq_head + 1'b1;
      end
      rq_count <= rq_count + push_count - 4'(send && !bypass);
      credits  <= credits + 3'(out_credit) - 3'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      stat_lookup <= 1'b0;
      stat_hit    <= 1'b0;
      stat_write  <= 1'b0;
      stat_delete <= 1'b0;
    end else begin
      out_valid   <= send;
      out_data    <= send_entry.rsp;
      stat_lookup <= send && send_entry.lookup;
      stat_hit    <= send && (send_entry.rsp.rsp[RS_STATUS_LO +: 3] == ST_HIT);
      stat_write  <= send && ((send_entry.rsp.rsp[RS_STATUS_LO +: 3] == ST_INSERTED)
                              || (send_entry.rsp.rsp[RS_STATUS_LO +: 3] == ST_REPLACED)
                              || (send_entry.rsp.rsp[RS_STATUS_LO +: 3] == ST_OVERFLOWED));
      stat_delete <= send && (send_entry.rsp.rsp[RS_STATUS_LO +: 3] == ST_DELETED);
    end
  end

  // reservations: one per issue, released by the lane's answer or park
  always_comb begin
    release_count = '0;
    for (int l = 0; l < LANES; l++) begin
      release_count = release_count + (LANES+1)'(early_valid[l]) + (LANES+1)'(dec_valid[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved   <= '0;
      ovf_lookup <= 1'b0;
    end else begin
      reserved <= reserved + 4'(h_issue) - 4'(release_count);
      if (work_ready_seen) begin
        ovf_lookup <= (work.req.op == OP_LOOKUP);
      end
    end
  end

  assign quiet = !(|e_valid) && !(|w_valid) && !h_valid && !spill_valid && (iq_count == 0) && (rq_count == 0)
                 && !fill_valid && !work_valid && !iss_valid && !bank1_rd_en && (reserved == 0)
                 && !out_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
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
      assert (!(in_valid && iq_count == 3'(IQ_DEPTH)))
        else $error("input queue written while full");
      assert (rq_count + 4'(push_count) <= 4'(RQ_DEPTH))
        else $error("response queue overflow");
      assert (!(dec_valid[0] && LANES > 1 && dec_valid[LANES-1]))
        else $error("two lane decisions in one cycle");
      assert ((free_now & ~e_valid) == '0)
        else $error("free of an entry that is not held");
      assert (replay_select == lowest_one(e_valid & e_replay))
        else $error("replay pick out of step with the entries");
      assert ((e_error & (e_replay | replay_set)) == '0)
        else $error("entry both answered with ERROR and replaying");
      assert (alloc_mask[ENTRIES-1:REQUEST_ENTRIES] == '0
              || (h_req.op == OP_WRITE && h_req.tag == '0 && h_req.port == '0))
        else $error("step entry taken by a request that is not a step");
    end
  end
`endif

endmodule
