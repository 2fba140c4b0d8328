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
  output logic                stat_overflow,
  output logic                stat_error
);

  // ===========================================================================
  // States
  // ===========================================================================

  typedef enum logic [3:0] {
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
    APPEND_REQ,
    APPEND_WAIT,
    HEAD_WRITE
  } state_t;

  state_t                   state;
  logic                     heads_ready;
  logic [SET_W-1:0]         clear_set;
  logic [19:0]              record_count;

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
  // Chain-head macro
  // ===========================================================================

  logic                     own_access;
  logic                     head_ce;
  logic                     head_we;
  logic [SET_W-1:0]         head_addr;
  logic [63:0]              head_wdata;
  logic [63:0]              head_rdata;
  logic [LINK_ADDR_W-1:0]   record_line;

  // The unit takes the macro only in a cycle that the ingress has left free of
  // lane reads, so a lane never sees its read replaced.
  assign bubble_req = state == CLEAR || state == HEAD_READ || state == HEAD_WRITE;
  assign own_access = bubble_req && bank0_free;

  always_comb begin
    head_ce   = head_rd_en || own_access;
    head_we   = own_access && state != HEAD_READ;
    head_addr = head_rd_set;
    if (own_access) begin
      head_addr = state == CLEAR ? clear_set : job_set;
    end
    head_wdata = '0;
    if (state == HEAD_WRITE) begin
      head_wdata[LINK_ADDR_W-1:0] = record_line;
      head_wdata[LK_VALID]        = 1'b1;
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

  // ===========================================================================
  // Record address
  // ===========================================================================

  logic [LINK_ADDR_W-1:0]   append_line;

  assign append_line = ovf_base[ADDR_W-1:6] + LINK_ADDR_W'(record_count);

  always_comb begin
    orec_addr = '0;
    orec_addr[ADDR_W-1:6] = record_line;
  end

  // record to write: slot 0 with the key, slot 1 with the link
  logic [SLOT_W-1:0]        out_slot;

  always_comb begin
    out_slot = '0;
    out_slot[SL_KEY_LO +: KEY_W] = job_req.key;
    out_slot[SL_PBA_LO +: PBA_W] = (job_append || job_req.op == OP_WRITE) ? job_req.pba : record_pba;
    out_slot[SL_VALID]           = job_append || job_req.op != OP_DELETE;

    orec_wdata = '0;
    orec_wdata[0 +: SLOT_W]               = out_slot;
    orec_wdata[SLOT_W +: LINK_ADDR_W + 1] = record_next;
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  logic                     work_take;
  logic [2:0]               status;
  logic [PBA_W-1:0]         status_pba;

  assign work_ready = state == IDLE;
  assign work_take  = work_valid && work_ready;
  assign orec_valid = state == READ_REQ || state == WRITE_REQ || state == APPEND_REQ;
  assign orec_write = state != READ_REQ;
  assign rsp_valid  = state == RESPOND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= CLEAR;
      heads_ready   <= 1'b0;
      clear_set     <= '0;
      record_count  <= '0;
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
          if (work_take) begin
            record_line <= work.head_word[LINK_ADDR_W-1:0];
            if (work.append) begin
              if (record_count < ovf_records) begin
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

        WRITE_WAIT: begin
          if (orec_done) begin
            if (orec_err) begin
              status     <= ST_ERROR;
              status_pba <= '0;
            end
            state <= RESPOND;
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
          record_line <= append_line;
          state       <= APPEND_REQ;
        end

        APPEND_REQ: begin
          if (orec_ready) begin
            state <= APPEND_WAIT;
          end
        end

        APPEND_WAIT: begin
          if (orec_done) begin
            if (orec_err) begin
              done_valid  <= 1'b1;
              done_append <= 1'b1;
              done_error  <= 1'b1;
              state       <= IDLE;
            end else begin
              state <= HEAD_WRITE;
            end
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
  assign stat_error = 1'b0;
  assign idle       = state == IDLE;

  // ===========================================================================
  // Checks
  // ===========================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && own_access) begin
      assert (!head_rd_en)
        else $error("lane head read in a cycle given to the overflow unit");
    end
  end
`endif

endmodule
