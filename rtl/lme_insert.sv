// -----------------------------------------------------------------------------
// lme_insert.sv : displacement path search and commit
// -----------------------------------------------------------------------------

module lme_insert
  import lme_pkg::*;
  import lme_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           limit,

  // starts and step reports from the lane decisions
  input  logic                 report_valid,
  input  logic                 report_step,
  input  ins_report_t          report,
  output logic                 idle,
  output logic                 reserved,
  output logic [ENTRY_W-1:0]   reserved_entry,

  // steps through the ingress
  output logic                 step_valid,
  output req_t                 step_req,
  output logic                 step_src_bank,
  input  logic                 step_taken,
  input  logic                 step_issued,
  input  logic                 step_reject,
  input  logic [ENTRY_W-1:0]   step_entry,
  input  logic                 step_error,
  output logic                 replay_valid,
  output logic [ENTRY_W-1:0]   replay_entry,
  output logic [ENTRIES-1:0]   free_mask,
  output logic                 wake,

  // bank writes
  output logic                 wr_valid,
  output bank_write_t          wr,
  input  logic                 wr_ready,
  input  logic                 wr_free_valid,
  input  logic [ENTRY_W-1:0]   wr_free_entry,

  // chain appends
  output logic                 work_valid,
  output ovf_req_t             work,
  input  logic                 work_ready,
  input  logic                 done_valid,
  input  logic                 done_append,
  input  logic                 done_error,

  output logic                 rsp_valid,
  output rsp_t                 rsp,
  input  logic                 rsp_ready,

  output logic                 stat_displacement
);

  // steps 0 to LIMIT
  localparam int PATH    = MAX_LIMIT + 1;
  localparam int COOLING = 16;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_STEP_SEND,
    ST_STEP_WAIT,
    ST_COOLDOWN,
    ST_APPEND,
    ST_APPEND_WAIT,
    ST_COMMIT,
    ST_COMMIT_WRITE,
    ST_COMMIT_LAST,
    ST_COMMIT_WAIT,
    ST_ANSWER
  } state_t;

  function automatic logic [1:0] first_zero(input logic [SLOTS-1:0] bits);
    logic [1:0] position;
    position = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!bits[i]) begin
        position = 2'(i);
      end
    end
    return position;
  endfunction

  // ---------------------------------------------------------------------------
  // Insertion state
  // ---------------------------------------------------------------------------
  state_t                          state;
  logic [ENTRY_W-1:0]              written_entry;
  req_t                            written_req;
  logic [1:0]                      victim_counter;
  logic [3:0]                      depth;
  logic [3:0]                      search_limit;
  logic [3:0]                      placed;
  logic                            complete;
  logic                            written_appended;
  logic [1:0]                      free_slot;
  logic [PATH-1:0]                 path_bank;
  logic [PATH-1:0][SET_W-1:0]      path_set;
  logic [PATH-1:0][CTAG_W-1:0]     path_ctag;
  logic [PATH-1:0][1:0]            source_slot;
  logic [KEY_W-1:0]                victim_key;
  logic [PBA_W-1:0]                victim_pba;
  logic [ENTRIES-1:0]              step_mask;
  logic [4:0]                      cooldown;
  logic [3:0]                      commit_step;
  logic [2:0]                      answer_status;

  // ---------------------------------------------------------------------------
  // Context memory
  // ---------------------------------------------------------------------------
  // Half 0 holds the victim key, half 1 its PBA and source bank, set and slot.
  logic                            context_ce;
  logic                            context_we;
  logic [6:0]                      context_addr;
  logic [1:0][63:0]                context_wdata;
  logic [1:0][63:0]                context_rdata;
  logic [KEY_W-1:0]                context_key;
  logic [PBA_W-1:0]                context_pba;

  for (genvar half = 0; half < 2; half++) begin : g_context
    lme_sram_128x64 u_context (
      .clk   (clk),
      .ce    (context_ce),
      .we    (context_we),
      .addr  (context_addr),
      .wdata (context_wdata[half]),
      .rdata (context_rdata[half])
    );
  end

  assign context_key = context_rdata[0];
  assign context_pba = context_rdata[1][PBA_W-1:0];

  // ---------------------------------------------------------------------------
  // Report register
  // ---------------------------------------------------------------------------
  // A report is registered before it is used, which keeps the lane decision
  // off the context macro pins. The unit reads as busy while one is held.
  logic                   held_valid;
  logic                   held_step;
  logic                   held_uncached;
  logic [ENTRY_W-1:0]     held_entry;
  req_t                   held_req;
  logic                   held_bank;
  logic [1:0][IDX_W-1:0]  held_index;
  logic [63:0]            held_head;
  logic [SLOTS-1:0]       held_valids;
  logic [SLOT_W-1:0]      held_victim;
  logic                   report_take;

  assign report_take = report_valid
                       && ((state == ST_IDLE && !report_step && !held_valid
                            && (!reserved || report.entry == reserved_entry))
                           || (state == ST_STEP_WAIT && report_step));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= report_take;
    end
  end

  always_ff @(posedge clk) begin
    if (report_take) begin
      held_step     <= report_step;
      held_uncached <= report.uncached;
      held_entry    <= report.entry;
      held_req    <= report.req;
      held_bank   <= report.bank;
      held_index  <= report.index;
      held_head   <= report.head_word;
      held_victim <= report.slots[victim_counter];
      for (int i = 0; i < SLOTS; i++) begin
        held_valids[i] <= report.slots[i][SL_VALID];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report decoding
  // ---------------------------------------------------------------------------
  logic                   accept_start;
  logic                   accept_step;
  logic                   report_dest_bank;
  logic [SET_W-1:0]       report_dest_set;
  logic [CTAG_W-1:0]      report_dest_ctag;
  logic                   report_free;
  logic                   report_on_path;

  assign accept_start = (state == ST_IDLE) && held_valid && !held_step;
  assign accept_step  = (state == ST_STEP_WAIT) && held_valid && held_step;

  assign report_dest_bank = held_bank;
  assign report_dest_set  = held_index[held_bank][SET_W-1:0];
  assign report_dest_ctag = held_index[held_bank][IDX_W-1:SET_W];

  always_comb begin
    report_free    = !(&held_valids);
    report_on_path = held_uncached;
    for (int j = 0; j < PATH; j++) begin
      if (4'(j) < depth && path_bank[j] == report_dest_bank && path_set[j] == report_dest_set) begin
        report_on_path = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context port
  // ---------------------------------------------------------------------------
  always_comb begin
    context_ce    = 1'b0;
    context_we    = 1'b0;
    context_addr  = 7'(commit_step);
    context_wdata                        = '0;
    context_wdata[0]                     = held_victim[SL_KEY_LO +: KEY_W];
    context_wdata[1][PBA_W-1:0]          = held_victim[SL_PBA_LO +: PBA_W];
    context_wdata[1][PBA_W]              = held_step ? report_dest_bank : 1'b0;
    context_wdata[1][PBA_W+1 +: SET_W]   = held_step ? report_dest_set
                                                     : held_index[0][SET_W-1:0];
    context_wdata[1][PBA_W+1+SET_W +: 2] = victim_counter;

    if ((accept_start && limit != 0)
        || (accept_step && !report_on_path && !report_free && depth != search_limit)) begin
      context_ce   = 1'b1;
      context_we   = 1'b1;
      context_addr = accept_start ? 7'd1 : 7'(depth + 4'd1);
    end else if (state == ST_COMMIT || state == ST_COMMIT_WRITE) begin
      // read again while the write waits, so the macro output stays valid
      context_ce   = 1'b1;
      context_addr = 7'(commit_step);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  logic [1:0] commit_slot;

  assign idle          = (state == ST_IDLE) && !held_valid;
  assign step_valid    = (state == ST_STEP_SEND);
  assign step_src_bank = path_bank[depth - 4'd1];
  assign work_valid    = (state == ST_APPEND);
  assign rsp_valid     = (state == ST_ANSWER);

  // The key to append is the last report's: the written key at LIMIT 0, else
  // the victim of the step that ended the search. No report is taken until
  // the append is done, so the report register holds it.
  always_comb begin
    work           = '0;
    work.append    = 1'b1;
    work.entry     = held_entry;
    work.req       = held_req;
    work.set       = held_index[0][SET_W-1:0];
    work.head_word = held_head;
  end

  always_comb begin
    step_req      = '0;
    step_req.key  = victim_key;
    step_req.pba  = victim_pba;
    step_req.op   = OP_WRITE;

    rsp      = '0;
    rsp.port = written_req.port;
    rsp.rsp  = make_rsp(written_req.tag,
                        (answer_status == ST_ERROR) ? '0 : written_req.pba,
                        answer_status);

    commit_slot = (commit_step == placed && complete) ? free_slot
                                                      : source_slot[commit_step + 4'd1];

    wr_valid              = (state == ST_COMMIT_WRITE) || (state == ST_COMMIT_LAST);
    wr                    = '0;
    wr.tag_en             = 1'b1;
    wr.tag_word[TG_VALID] = 1'b1;
    wr.tag_word[TG_DIRTY] = 1'b1;
    if (state == ST_COMMIT_LAST) begin
      wr.bank                 = 1'b0;
      wr.set                  = path_set[0];
      wr.slot_en              = SLOTS'(1) << source_slot[1];
      wr.tag_word[CTAG_W-1:0] = path_ctag[0];
      wr.free_en              = 1'b1;
      wr.free_entry           = written_entry;
      for (int i = 0; i < SLOTS; i++) begin
        wr.slot_data[i] = make_slot(written_req.key, written_req.pba);
      end
    end else begin
      wr.bank                 = path_bank[commit_step];
      wr.set                  = path_set[commit_step];
      wr.slot_en              = SLOTS'(1) << commit_slot;
      wr.tag_word[CTAG_W-1:0] = path_ctag[commit_step];
      for (int i = 0; i < SLOTS; i++) begin
        wr.slot_data[i] = make_slot(context_key, context_pba);
      end
    end
  end

  assign stat_displacement = (state == ST_COMMIT_WRITE) && wr_ready;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= ST_IDLE;
      written_entry    <= '0;
      written_req      <= '0;
      victim_counter   <= '0;
      depth            <= '0;
      search_limit     <= '0;
      placed           <= '0;
      complete         <= 1'b0;
      written_appended <= 1'b0;
      free_slot        <= '0;
      path_bank        <= '0;
      path_set         <= '0;
      path_ctag        <= '0;
      source_slot      <= '0;
      victim_key       <= '0;
      victim_pba       <= '0;
      step_mask        <= '0;
      cooldown         <= '0;
      commit_step      <= '0;
      answer_status    <= ST_INSERTED;
      reserved         <= 1'b0;
      reserved_entry   <= '0;
      replay_valid     <= 1'b0;
      replay_entry     <= '0;
      free_mask        <= '0;
      wake             <= 1'b0;
    end else begin
      replay_valid <= 1'b0;
      free_mask    <= '0;
      wake         <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (accept_start) begin
            reserved         <= 1'b0;
            written_entry    <= held_entry;
            written_req      <= held_req;
            path_bank[0]     <= 1'b0;
            path_set[0]      <= held_index[0][SET_W-1:0];
            path_ctag[0]     <= held_index[0][IDX_W-1:SET_W];
            step_mask        <= '0;
            complete         <= 1'b0;
            written_appended <= 1'b0;
            answer_status    <= ST_INSERTED;
            // a LIMIT written later applies from the next search
            search_limit     <= limit;
            if (limit == 0) begin
              written_appended <= 1'b1;
              placed           <= '0;
              state            <= ST_APPEND;
            end else begin
              victim_key     <= held_victim[SL_KEY_LO +: KEY_W];
              victim_pba     <= held_victim[SL_PBA_LO +: PBA_W];
              source_slot[1] <= victim_counter;
              victim_counter <= victim_counter + 1'b1;
              depth          <= 4'd1;
              state          <= ST_STEP_SEND;
            end
          end
        end

        ST_STEP_SEND: begin
          if (step_taken) begin
            state <= ST_STEP_WAIT;
          end
        end

        ST_STEP_WAIT: begin
          if (step_issued) begin
            step_mask[step_entry] <= 1'b1;
          end

          if (step_reject) begin
            free_mask <= step_mask;
            step_mask <= '0;
            cooldown  <= 5'(COOLING);
            state     <= ST_COOLDOWN;
          end else if (step_error) begin
            free_mask     <= step_mask | (ENTRIES'(1) << written_entry);
            answer_status <= ST_ERROR;
            state         <= ST_ANSWER;
          end else if (accept_step) begin
            if (report_on_path || (!report_free && depth == search_limit)) begin
              // the victim of this step goes to its chain instead
              placed         <= depth - 4'd1;
              state          <= ST_APPEND;
            end else begin
              path_bank[depth] <= report_dest_bank;
              path_set[depth]  <= report_dest_set;
              path_ctag[depth] <= report_dest_ctag;
              if (report_free) begin
                free_slot   <= first_zero(held_valids);
                placed      <= depth;
                complete    <= 1'b1;
                commit_step <= depth;
                state       <= ST_COMMIT;
              end else begin
                victim_key                 <= held_victim[SL_KEY_LO +: KEY_W];
                victim_pba                 <= held_victim[SL_PBA_LO +: PBA_W];
                source_slot[depth + 4'd1]  <= victim_counter;
                victim_counter             <= victim_counter + 1'b1;
                depth                      <= depth + 4'd1;
                state                      <= ST_STEP_SEND;
              end
            end
          end
        end

        ST_COOLDOWN: begin
          cooldown <= cooldown - 1'b1;
          if (cooldown == 5'd1) begin
            replay_valid   <= 1'b1;
            replay_entry   <= written_entry;
            reserved       <= 1'b1;
            reserved_entry <= written_entry;
            state          <= ST_IDLE;
          end
        end

        ST_APPEND: begin
          if (work_ready) begin
            state <= ST_APPEND_WAIT;
          end
        end

        ST_APPEND_WAIT: begin
          if (done_valid && done_append) begin
            if (done_error) begin
              free_mask     <= step_mask | (ENTRIES'(1) << written_entry);
              answer_status <= ST_ERROR;
              state         <= ST_ANSWER;
            end else begin
              answer_status <= ST_OVERFLOWED;
              commit_step   <= placed;
              if (written_appended) begin
                free_mask <= step_mask | (ENTRIES'(1) << written_entry);
                state     <= ST_ANSWER;
              end else begin
                state <= ST_COMMIT;
              end
            end
          end
        end

        ST_COMMIT: begin
          if (commit_step == 0) begin
            state <= ST_COMMIT_LAST;
          end else begin
            state <= ST_COMMIT_WRITE;
          end
        end

        ST_COMMIT_WRITE: begin
          if (wr_ready) begin
            commit_step <= commit_step - 1'b1;
            state       <= ST_COMMIT;
          end
        end

        ST_COMMIT_LAST: begin
          if (wr_ready) begin
            state <= ST_COMMIT_WAIT;
          end
        end

        ST_COMMIT_WAIT: begin
          if (wr_free_valid && wr_free_entry == written_entry) begin
            free_mask <= step_mask;
            state     <= ST_ANSWER;
          end
        end

        ST_ANSWER: begin
          if (rsp_ready) begin
            step_mask <= '0;
            depth     <= '0;
            wake      <= 1'b1;
            state     <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
