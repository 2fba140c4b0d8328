// -----------------------------------------------------------------------------
// lme_bucket_cache.sv : two cache banks, write queue and drain walk
// -----------------------------------------------------------------------------

module lme_bucket_cache
  import lme_pkg::*;
  import lme_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [ADDR_W-1:0]             t1_base,
  input  logic [ADDR_W-1:0]             t2_base,

  // reads: bank 0 from the issue register, bank 1 from the stage after it
  input  logic                          bank0_rd_en,
  input  logic [SET_W-1:0]              bank0_rd_set,
  input  logic                          bank1_rd_en,
  input  logic [SET_W-1:0]              bank1_rd_set,
  output logic [1:0][BUCKET_W-1:0]      rd_data,
  output logic [1:0][31:0]              rd_tag,

  // writes from the lane decisions, accepted every cycle
  input  logic                          lane_wr_valid,
  input  bank_write_t                   lane_wr,

  // writes from the insert unit
  input  logic                          ins_wr_valid,
  input  bank_write_t                   ins_wr,
  output logic                          ins_wr_ready,

  // fill landings from the miss unit
  input  logic                          land_valid,
  input  bank_write_t                   land_write,
  output logic                          land_ready,

  // a performed write that frees its entry
  output logic                          free_valid,
  output logic [ENTRY_W-1:0]            free_entry,

  output logic                          bubble_req,
  output logic                          init_done,
  output logic                          queue_empty,

  // drain walk
  input  logic                          walk_start,
  input  logic                          walk_enable,
  output logic                          walk_done,
  output logic                          wb_valid,
  output logic [ADDR_W-1:0]             wb_addr,
  output logic [BUCKET_W-1:0]           wb_data,
  input  logic                          wb_accept
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_W     = 3;

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------
  // Lane and insert writes change one slot each, so a row keeps one slot word
  // and the slot enables. Only the defined bits of the slot and tag words are
  // kept (key, PBA and valid; tag, valid and dirty), the rest are zero.
  localparam int ROW_SLOT_W = SL_VALID + 1;
  localparam int ROW_TAG_W  = TG_DIRTY + 1;

  typedef struct packed {
    logic                  bank;
    logic [SET_W-1:0]      set;
    logic [SLOTS-1:0]      slot_en;
    logic [ROW_SLOT_W-1:0] slot_word;
    logic                  tag_en;
    logic [ROW_TAG_W-1:0]  tag_word;
    logic                  free_en;
    logic [ENTRY_W-1:0]    free_entry;
  } queue_row_t;

  function automatic queue_row_t pack_row(input bank_write_t write);
    queue_row_t row;
    row.bank       = write.bank;
    row.set        = write.set;
    row.slot_en    = write.slot_en;
    row.slot_word  = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (write.slot_en[i]) begin
        row.slot_word = row.slot_word | write.slot_data[i][ROW_SLOT_W-1:0];
      end
    end
    row.tag_en     = write.tag_en;
    row.tag_word   = write.tag_word[ROW_TAG_W-1:0];
    row.free_en    = write.free_en;
    row.free_entry = write.free_entry;
    return row;
  endfunction

  queue_row_t [QUEUE_DEPTH-1:0] rows;
  logic [QUEUE_W-1:0]           head;
  logic [QUEUE_W-1:0]           tail;
  logic [QUEUE_W:0]             count;
  logic                         ins_push;
  logic                         pop;
  logic [QUEUE_DEPTH-1:0]       row_load;
  logic [QUEUE_DEPTH-1:0]       row_clk;
  queue_row_t [QUEUE_DEPTH-1:0] row_next;
  queue_row_t                   head_row;

  // the lanes may still push up to five writes after the bubble request rises
  assign ins_wr_ready = (count < 2);
  assign ins_push     = ins_wr_valid && ins_wr_ready;
  assign head_row     = rows[head];
  assign queue_empty  = (count == 0);

  always_comb begin
    row_load = '0;
    row_next = rows;
    if (lane_wr_valid) begin
      row_load[tail] = 1'b1;
      row_next[tail] = pack_row(lane_wr);
    end
    if (ins_push) begin
      row_load[tail + QUEUE_W'(lane_wr_valid)] = 1'b1;
      row_next[tail + QUEUE_W'(lane_wr_valid)] = pack_row(ins_wr);
    end
  end

  for (genvar r = 0; r < QUEUE_DEPTH; r++) begin : g_row
    lme_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load[r]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[r])
    );

    queue_row_t row;

    always_ff @(posedge row_clk[r]) begin
      row <= row_next[r];
    end

    assign rows[r] = row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      tail  <= tail + QUEUE_W'(lane_wr_valid) + QUEUE_W'(ins_push);
      head  <= head + QUEUE_W'(pop);
      count <= count + (QUEUE_W+1)'(lane_wr_valid) + (QUEUE_W+1)'(ins_push) - (QUEUE_W+1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag clear after reset
  // ---------------------------------------------------------------------------
  logic [SET_W:0] init_set;

  assign init_done = init_set[SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= '0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain walk
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_CHECK,
    WALK_SEND,
    WALK_CLEAN,
    WALK_NEXT
  } walk_state_t;

  walk_state_t       walk_state;
  logic              written;
  logic              walk_bank;
  logic [SET_W-1:0]  walk_set;
  logic              walk_active;
  logic              walk_read;
  logic              walk_write;
  logic [31:0]       walk_tag;
  logic [ADDR_W-1:0] walk_base;

  assign walk_active = (walk_state != WALK_IDLE);
  assign walk_base   = walk_bank ? t2_base : t1_base;

  // The macro output is good only in the cycle after an enabled edge, so the
  // set is read again in the check cycle and in every cycle that the
  // write-back waits. The output then stays valid without a holding register.
  assign walk_read   = (walk_state == WALK_READ) || (walk_state == WALK_CHECK)
                       || (walk_state == WALK_SEND);
  assign walk_write  = (walk_state == WALK_CLEAN);
  assign wb_valid    = (walk_state == WALK_SEND);
  assign wb_data     = rd_data[walk_bank];

  // Lane and insert writes set the dirty bit and fills land clean, so a slice
  // whose banks took no such write since its last walk started has nothing
  // to write back and skips the walk. A write during or after a walk clears
  // walk_done, and the next walk writes back what it dirtied.
  logic cache_write;

  assign cache_write = lane_wr_valid || ins_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (cache_write) begin
      written <= 1'b1;
    end else if (walk_state == WALK_IDLE && walk_start && walk_enable && !walk_done) begin
      written <= 1'b0;
    end else if (walk_state == WALK_NEXT && !walk_enable && !(walk_set == '1 && walk_bank)) begin
      written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_bank  <= 1'b0;
      walk_set   <= '0;
      walk_done  <= 1'b0;
      walk_tag   <= '0;
      wb_addr    <= '0;
    end else begin
      if (!walk_enable || cache_write) begin
        walk_done <= 1'b0;
      end

      case (walk_state)
        WALK_IDLE: begin
          if (walk_start && walk_enable && !walk_done) begin
            if (written) begin
              walk_state <= WALK_READ;
              walk_bank  <= 1'b0;
              walk_set   <= '0;
            end else if (!cache_write) begin
              walk_done  <= 1'b1;
            end
          end
        end

        WALK_READ: begin
          walk_state <= WALK_CHECK;
        end

        WALK_CHECK: begin
          walk_tag <= rd_tag[walk_bank];
          wb_addr  <= walk_base + {{(ADDR_W-IDX_W-6){1'b0}}, rd_tag[walk_bank][CTAG_W-1:0], walk_set, 6'b0};
          if (rd_tag[walk_bank][TG_VALID] && rd_tag[walk_bank][TG_DIRTY]) begin
            walk_state <= WALK_SEND;
          end else begin
            walk_state <= WALK_NEXT;
          end
        end

        WALK_SEND: begin
          if (wb_accept) begin
            walk_state <= WALK_CLEAN;
          end
        end

        WALK_CLEAN: begin
          walk_state <= WALK_NEXT;
        end

        default: begin
          walk_set <= walk_set + 1'b1;
          if (walk_set == '1) begin
            walk_bank <= ~walk_bank;
          end
          if (walk_set == '1 && walk_bank) begin
            walk_state <= WALK_IDLE;
            walk_done  <= walk_enable && !written && !cache_write;
          end else if (!walk_enable) begin
            walk_state <= WALK_IDLE;
          end else begin
            walk_state <= WALK_READ;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bank port selection
  // ---------------------------------------------------------------------------
  logic [1:0]                    bank_free;
  logic [1:0]                    queue_write;
  logic [1:0]                    land_write_en;
  logic [1:0]                    macro_ce;
  logic [1:0]                    tag_we;
  logic [1:0][SLOTS-1:0]         slot_we;
  logic [1:0][SET_W-1:0]         macro_set;
  logic [SLOTS-1:0][SLOT_W-1:0]  slot_wdata;
  logic [1:0][31:0]              tag_wdata;

  assign bank_free[0] = !bank0_rd_en;
  assign bank_free[1] = !bank1_rd_en;

  always_comb begin
    queue_write   = '0;
    land_write_en = '0;
    pop           = 1'b0;
    land_ready    = 1'b0;

    if (init_done && !walk_active && count != 0 && bank_free[head_row.bank]) begin
      queue_write[head_row.bank] = 1'b1;
      pop                        = 1'b1;
    end

    // one bank write an edge, so both banks of a slot share one write bus
    if (init_done && !walk_active && land_valid && bank_free[land_write.bank]
        && !(|queue_write)) begin
      land_write_en[land_write.bank] = 1'b1;
      land_ready                     = 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_wdata[i] = (|queue_write) ? SLOT_W'(head_row.slot_word) : land_write.slot_data[i];
    end
  end

  assign free_valid = pop && head_row.free_en;
  assign free_entry = head_row.free_entry;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      macro_ce[b]   = 1'b0;
      tag_we[b]     = 1'b0;
      slot_we[b]    = '0;
      macro_set[b]  = (b == 0) ? bank0_rd_set : bank1_rd_set;
      tag_wdata[b]  = '0;

      if (!init_done) begin
        macro_ce[b]  = 1'b1;
        tag_we[b]    = 1'b1;
        macro_set[b] = init_set[SET_W-1:0];
      end else if (walk_active) begin
        if (walk_bank == b[0] && (walk_read || walk_write)) begin
          macro_ce[b]          = 1'b1;
          tag_we[b]            = walk_write;
          macro_set[b]         = walk_set;
          tag_wdata[b]         = walk_tag;
          tag_wdata[b][TG_DIRTY] = 1'b0;
        end
      end else if (queue_write[b]) begin
        macro_ce[b]  = 1'b1;
        tag_we[b]    = head_row.tag_en;
        slot_we[b]   = head_row.slot_en;
        macro_set[b] = head_row.set;
        tag_wdata[b] = 32'(head_row.tag_word);
      end else if (land_write_en[b]) begin
        macro_ce[b]   = 1'b1;
        tag_we[b]     = land_write.tag_en;
        slot_we[b]    = land_write.slot_en;
        macro_set[b]  = land_write.set;
        tag_wdata[b]  = land_write.tag_word;
      end else begin
        macro_ce[b]   = (b == 0) ? bank0_rd_en : bank1_rd_en;
      end
    end
  end

  assign bubble_req = (count != 0) || land_valid || walk_active || !init_done;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      lme_sram_256x128 u_slot (
        .clk   (clk),
        .ce    (macro_ce[b]),
        .we    (slot_we[b][i]),
        .addr  (macro_set[b]),
        .wdata (slot_wdata[i]),
        .rdata (rd_data[b][SLOT_W*i +: SLOT_W])
      );
    end

    lme_sram_256x32 u_tag (
      .clk   (clk),
      .ce    (macro_ce[b]),
      .we    (tag_we[b]),
      .addr  (macro_set[b]),
      .wdata (tag_wdata[b]),
      .rdata (rd_tag[b])
    );
  end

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
      assert (int'(count) + int'(lane_wr_valid) + int'(ins_push) <= QUEUE_DEPTH)
        else $error("bank write queue overflow");
    end
  end
`endif

endmodule
