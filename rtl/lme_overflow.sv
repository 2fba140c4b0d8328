// -----------------------------------------------------------------------------
// lme_overflow.sv : overflow chain heads, walks and appends
// -----------------------------------------------------------------------------

module lme_overflow
  import lme_pkg::*;
  import lme_slice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [ADDR_W-1:0]   ovf_base,
  input  logic [19:0]         ovf_records,
  input  logic                reload,

  input  logic                head_rd_en,
  input  logic [SET_W-1:0]    head_rd_set,
  output logic [63:0]         head_rd_data,
  input  logic                bank0_free,
  output logic                bubble_req,

  input  logic                work_valid,
  input  ovf_req_t            work,
  output logic                work_ready,

  output logic                rsp_valid,
  output rsp_t                rsp,
  input  logic                rsp_ready,

  output logic                done_valid,
  output logic [ENTRY_W-1:0]  done_entry,
  output logic                done_free,
  output logic                done_replay,
  output logic                done_append,
  output logic                done_error,

  output logic                orec_valid,
  output logic                orec_write,
  output logic [ADDR_W-1:0]   orec_addr,
  output logic [BUCKET_W-1:0] orec_wdata,
  input  logic                orec_ready,
  input  logic                orec_done,
  input  logic                orec_err,
  input  logic [BUCKET_W-1:0] orec_rdata,

  output logic                idle,
  output logic                heads_valid,
  output logic                stat_overflow,
  output logic                stat_error
);

  // ===========================================================================
  // States
  // ===========================================================================

  // The head area holds eight heads a record, set 8k + j in word j of
  // record k, so the 256 heads take records 0 to 31 of the overflow area.
  localparam int HEAD_WORDS   = BUCKET_W / 64;
  localparam int HEAD_RECORDS = (1 << SET_W) / HEAD_WORDS;
  localparam int WORD_W       = $clog2(HEAD_WORDS);
  localparam int HREC_W       = SET_W - WORD_W;

  // record count in the even words of a head record
  localparam int COUNT_LO     = 44;

  typedef enum logic [4:0] {
    CLEAR,
    IDLE,
    READ_REQ,
    READ_WAIT,
    CHECK,
    WRITE_REQ,
    WRITE_WAIT,
    RESPOND,
    HEAD_READ,
    HEAD_TAKE,
    HREC_READ_REQ,
    HREC_READ_WAIT,
    APPEND_REQ,
    APPEND_WAIT,
    HREC_WRITE_REQ,
    HREC_WRITE_WAIT,
    HEAD_WRITE,
    LOAD_REQ,
    LOAD_WAIT,
    LOAD_WRITE
  } state_t;

  state_t                   state;
  logic                     heads_ready;
  logic [SET_W-1:0]         clear_set;
  logic [19:0]              record_count;
  logic                     load_pending;
  logic [HREC_W-1:0]        load_record;
  logic [WORD_W-1:0]        load_word;

  // ===========================================================================
  // Job and record registers
  // ===========================================================================

  logic                     job_clk;
  logic                     job_append;
  req_t                     job_req;
  logic [SET_W-1:0]         job_set;

  lme_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (work_valid && work_ready),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_append <= work.append;
    job_req    <= work.req;
    job_set    <= work.set;
  end

  // PBA and next-record link of the record read last
  logic                     record_clk;
  logic                     record_load;
  logic                     head_take;
  logic [PBA_W-1:0]         record_pba;
  logic [LINK_ADDR_W:0]     record_next;
  logic [LINK_ADDR_W:0]     head_rdata_link;
  logic                     found;

  assign head_take   = state == HEAD_TAKE;
  assign record_load = (state == READ_WAIT && orec_done) || head_take;

  lme_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_pba  <= orec_rdata[SL_PBA_LO +: PBA_W];
    record_next <= head_take ? head_rdata_link : orec_rdata[SLOT_W +: LINK_ADDR_W + 1];
  end

  always_ff @(posedge clk) begin
    if (state == READ_WAIT && orec_done) begin
      found <= orec_rdata[SL_VALID] && orec_rdata[SL_KEY_LO +: KEY_W] == job_req.key;
    end
  end

  // ===========================================================================
  // Record addresses
  // ===========================================================================

  // chain records follow the head area
  logic [LINK_ADDR_W-1:0]   record_line;
  logic [LINK_ADDR_W-1:0]   append_line;
  logic [LINK_ADDR_W-1:0]   head_line;
  logic                     record_left;

  assign append_line = ovf_base[ADDR_W-1:6] + LINK_ADDR_W'(HEAD_RECORDS) + LINK_ADDR_W'(record_count);
  assign head_line   = ovf_base[ADDR_W-1:6] + LINK_ADDR_W'(job_set[SET_W-1:WORD_W]);
  assign record_left = 21'(HEAD_RECORDS) + 21'(record_count) < 21'(ovf_records);

  always_comb begin
    orec_addr = '0;
    orec_addr[ADDR_W-1:6] = record_line;
  end

  // ===========================================================================
  // Chain-head macro
  // ===========================================================================

  logic                     own_access;
  logic                     head_ce;
  logic                     head_we;
  logic [SET_W-1:0]         head_addr;
  logic [63:0]              head_wdata;
  logic [63:0]              head_rdata;

  logic [63:0]              loaded_word;
  logic [19:0]              loaded_count;

  // head loaded from the head record just read, and its count if it has one
  assign loaded_word  = orec_rdata[64*load_word +: 64];
  assign loaded_count = load_word[0] ? '0 : loaded_word[COUNT_LO +: 20];

  // The unit takes the macro only in a cycle that the ingress has left free of
  // lane reads, so a lane never sees its read replaced.
  assign bubble_req = state == CLEAR || state == HEAD_READ || state == HEAD_WRITE
                      || state == LOAD_WRITE;
  assign own_access = bubble_req && bank0_free;

  always_comb begin
    head_ce   = head_rd_en || own_access;
    head_we   = own_access && state != HEAD_READ;
    head_addr = head_rd_set;
    if (own_access) begin
      case (state)
        CLEAR:      head_addr = clear_set;
        LOAD_WRITE: head_addr = {load_record, load_word};
        default:    head_addr = job_set;
      endcase
    end
    head_wdata = '0;
    if (state == HEAD_WRITE) begin
      head_wdata[LINK_ADDR_W-1:0] = append_line;
      head_wdata[LK_VALID]        = 1'b1;
    end else if (state == LOAD_WRITE) begin
      head_wdata[LINK_ADDR_W:0]   = loaded_word[LINK_ADDR_W:0];
    end
  end

  lme_sram_256x64 u_heads (
    .clk   (clk),
    .ce    (head_ce),
    .we    (head_we),
    .addr  (head_addr),
    .wdata (head_wdata),
    .rdata (head_rdata)
  );

  // The macro has no reset, so every head reads as empty until the walk that
  // clears them after reset has passed the last set.
  assign head_rd_data    = heads_ready ? head_rdata : '0;
  assign head_rdata_link = head_rdata[LINK_ADDR_W:0];

  // Record to write: a chain record holds the key in slot 0 and the link in
  // slot 1. A head record is the one just read back with the appended set's
  // word replaced and the new count in its even words.
  logic [SLOT_W-1:0]        out_slot;
  logic                     head_record_write;

  assign head_record_write = state == HREC_WRITE_REQ || state == HREC_WRITE_WAIT;

  always_comb begin
    out_slot = '0;
    out_slot[SL_KEY_LO +: KEY_W] = job_req.key;
    out_slot[SL_PBA_LO +: PBA_W] = (job_append || job_req.op == OP_WRITE) ? job_req.pba : record_pba;
    out_slot[SL_VALID]           = job_append || job_req.op != OP_DELETE;

    orec_wdata = '0;
    if (head_record_write) begin
      for (int w = 0; w < HEAD_WORDS; w++) begin
        if (WORD_W'(w) == job_set[WORD_W-1:0]) begin
          orec_wdata[64*w +: LINK_ADDR_W]   = append_line;
          orec_wdata[64*w + LK_VALID]       = 1'b1;
        end else begin
          orec_wdata[64*w +: LINK_ADDR_W+1] = orec_rdata[64*w +: LINK_ADDR_W+1];
        end
        if (w % 2 == 0) begin
          orec_wdata[64*w + COUNT_LO +: 20] = record_count + 20'd1;
        end
      end
    end else begin
      orec_wdata[0 +: SLOT_W]               = out_slot;
      orec_wdata[SLOT_W +: LINK_ADDR_W + 1] = record_next;
    end
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  logic                     work_take;
  logic [2:0]               status;
  logic [PBA_W-1:0]         status_pba;

  assign work_ready = state == IDLE && !load_pending;
  assign work_take  = work_valid && work_ready;
  assign orec_valid = state == READ_REQ || state == WRITE_REQ || state == APPEND_REQ
                      || state == HREC_READ_REQ || state == HREC_WRITE_REQ || state == LOAD_REQ;
  assign orec_write = state == WRITE_REQ || state == APPEND_REQ || state == HREC_WRITE_REQ;
  assign rsp_valid  = state == RESPOND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= CLEAR;
      heads_ready   <= 1'b0;
      clear_set     <= '0;
      record_count  <= '0;
      load_pending  <= 1'b0;
      load_record   <= '0;
      load_word     <= '0;
      record_line   <= '0;
      status        <= ST_MISS;
      status_pba    <= '0;
      done_valid    <= 1'b0;
      done_free     <= 1'b0;
      done_replay   <= 1'b0;
      done_append   <= 1'b0;
      done_error    <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      done_valid    <= 1'b0;
      done_free     <= 1'b0;
      done_replay   <= 1'b0;
      done_append   <= 1'b0;
      done_error    <= 1'b0;
      stat_overflow <= 1'b0;

      // A write of OVF_RECORDS reloads the heads, after the job in progress.
      // A load already running finishes and is then done again from the
      // start.
      if (reload) begin
        load_pending <= 1'b1;
      end

      case (state)

        // head clear
        CLEAR: begin
          if (own_access) begin
            clear_set <= clear_set + 1'b1;
            if (clear_set == '1) begin
              heads_ready <= 1'b1;
              state       <= IDLE;
            end
          end
        end

        // job start
        IDLE: begin
          if (load_pending && !reload) begin
            load_pending <= 1'b0;
            if (21'(ovf_records) > 21'(HEAD_RECORDS)) begin
              record_count <= '0;
              load_record  <= '0;
              load_word    <= '0;
              record_line  <= ovf_base[ADDR_W-1:6];
              state        <= LOAD_REQ;
            end
          end else if (work_take) begin
            record_line <= work.head_word[LINK_ADDR_W-1:0];
            if (work.append) begin
              if (record_left) begin
                state <= HEAD_READ;
              end else begin
                done_valid  <= 1'b1;
                done_append <= 1'b1;
                done_error  <= 1'b1;
              end
            end else if (work.req.op == 2'd3) begin
              status     <= ST_ERROR;
              status_pba <= '0;
              state      <= RESPOND;
            end else if (work.head_word[LK_VALID]) begin
              state <= READ_REQ;
            end else if (work.req.op == OP_WRITE) begin
              done_valid  <= 1'b1;
              done_replay <= 1'b1;
            end else begin
              status     <= ST_MISS;
              status_pba <= '0;
              state      <= RESPOND;
            end
          end
        end

        // walk
        READ_REQ: begin
          if (orec_ready) begin
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (orec_done) begin
            if (orec_err) begin
              status     <= ST_ERROR;
              status_pba <= '0;
              state      <= RESPOND;
            end else begin
              state <= CHECK;
            end
          end
        end

        CHECK: begin
          if (found) begin
            status_pba <= record_pba;
            if (job_req.op == OP_LOOKUP) begin
              status <= ST_HIT;
              state  <= RESPOND;
            end else begin
              status <= job_req.op == OP_WRITE ? ST_REPLACED : ST_DELETED;
              state  <= WRITE_REQ;
            end
          end else if (record_next[LK_VALID]) begin
            record_line <= record_next[LINK_ADDR_W-1:0];
            state       <= READ_REQ;
          end else if (job_req.op == OP_WRITE) begin
            done_valid  <= 1'b1;
            done_replay <= 1'b1;
            state       <= IDLE;
          end else begin
            status     <= ST_MISS;
            status_pba <= '0;
            state      <= RESPOND;
          end
        end

        WRITE_REQ: begin
          if (orec_ready) begin
            state <= WRITE_WAIT;
          end
        end

        // a record write that fails may have landed, so it is sent again
        WRITE_WAIT: begin
          if (orec_done) begin
            state <= orec_err ? WRITE_REQ : RESPOND;
          end
        end

        RESPOND: begin
          if (rsp_ready) begin
            done_valid <= 1'b1;
            done_free  <= 1'b1;
            state      <= IDLE;
          end
        end

        // append
        HEAD_READ: begin
          if (own_access) begin
            state <= HEAD_TAKE;
          end
        end

        HEAD_TAKE: begin
          record_line <= head_line;
          state       <= HREC_READ_REQ;
        end

        // The head record is read first and written back last, so a failed
        // read leaves DRAM as it was. The chain record write and then the
        // head record write are each sent again until OKAY, so the new record
        // is always linked. The macro is written last.
        HREC_READ_REQ: begin
          if (orec_ready) begin
            state <= HREC_READ_WAIT;
          end
        end

        HREC_READ_WAIT: begin
          if (orec_done) begin
            if (orec_err) begin
              done_valid  <= 1'b1;
              done_append <= 1'b1;
              done_error  <= 1'b1;
              state       <= IDLE;
            end else begin
              record_line <= append_line;
              state       <= APPEND_REQ;
            end
          end
        end

        APPEND_REQ: begin
          if (orec_ready) begin
            state <= APPEND_WAIT;
          end
        end

        APPEND_WAIT: begin
          if (orec_done) begin
            if (orec_err) begin
              state <= APPEND_REQ;
            end else begin
              record_line <= head_line;
              state       <= HREC_WRITE_REQ;
            end
          end
        end

        HREC_WRITE_REQ: begin
          if (orec_ready) begin
            state <= HREC_WRITE_WAIT;
          end
        end

        HREC_WRITE_WAIT: begin
          if (orec_done) begin
            state <= orec_err ? HREC_WRITE_REQ : HEAD_WRITE;
          end
        end

        HEAD_WRITE: begin
          if (own_access) begin
            record_count  <= record_count + 1'b1;
            done_valid    <= 1'b1;
            done_append   <= 1'b1;
            stat_overflow <= 1'b1;
            state         <= IDLE;
          end
        end

        // head load, one record at a time, a failed read is sent again
        LOAD_REQ: begin
          if (orec_ready) begin
            state <= LOAD_WAIT;
          end
        end

        LOAD_WAIT: begin
          if (orec_done) begin
            state <= orec_err ? LOAD_REQ : LOAD_WRITE;
          end
        end

        LOAD_WRITE: begin
          if (own_access) begin
            load_word <= load_word + 1'b1;
            if (loaded_count > record_count) begin
              record_count <= loaded_count;
            end
            if (load_word == '1) begin
              load_record <= load_record + 1'b1;
              record_line <= record_line + 1'b1;
              if (load_record == '1) begin
                done_valid <= 1'b1;
                state      <= IDLE;
              end else begin
                state <= LOAD_REQ;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (work_take) begin
      done_entry <= work.entry;
    end
  end

  always_comb begin
    rsp.port = job_req.port;
    rsp.rsp  = make_rsp(job_req.tag, status_pba, status);
  end

  // Record errors reach MEM_ERRORS through the miss unit, which sees every
  // memory response, so this count stays at zero.
  assign stat_error  = 1'b0;
  assign idle        = state == IDLE && !load_pending;
  assign heads_valid = heads_ready && !load_pending
                       && state != LOAD_REQ && state != LOAD_WAIT && state != LOAD_WRITE;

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
    if (reset_seen && rst_n && own_access) begin
      assert (!head_rd_en)
        else $error("lane head read in a cycle given to the overflow unit");
    end
  end
`endif

endmodule
