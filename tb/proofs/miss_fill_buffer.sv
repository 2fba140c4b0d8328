// -----------------------------------------------------------------------------
// miss_fill_buffer.sv : top mutant 105 beside the miss unit
// -----------------------------------------------------------------------------

module lme_miss_fill_buffer_check
  import lme_pkg::*;
  import lme_slice_pkg::*;
#(
  parameter int SENDERS = 13,
  parameter int MUTATED = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [FILL_ENTRIES*3-1:0]  state_word,
  input  logic                       start,
  input  logic [SENDERS-1:0]         grant,
  input  logic [1:0]                 buffer_index,
  input  logic [1:0]                 fill_buffer [FILL_ENTRIES],
  input  logic [FILL_ENTRIES-1:0]    response_fill,
  input  logic [FILL_ENTRIES-1:0]    land_first,
  input  logic [3:0]                 read_buffer,
  input  logic [3:0]                 land_first_buffer,
  input  logic                       pick_valid,
  input  logic [SENDERS-1:0]         pick_select,
  input  logic                       pick_write,
  input  logic                       mreq_valid,
  input  logic                       mreq_write,
  input  logic [ML_ID_W-1:0]         mreq_id,
  input  logic                       mrsp_valid,
  input  logic                       mrsp_write,
  input  logic [ML_ID_W-1:0]         mrsp_id,
  input  logic                       mrsp_last,
  input  logic                       response_valid,
  input  logic                       response_write,
  input  logic [ML_ID_W-1:0]         response_id,
  input  logic                       response_last
);

  // fill_state_t codes of lme_miss
  localparam logic [2:0] FILL_FREE   = 3'd0;
  localparam logic [2:0] FILL_QUEUED = 3'd1;
  localparam logic [2:0] FILL_READ   = 3'd2;

  logic [2:0]              fill_code [FILL_ENTRIES];
  logic [1:0]              fill_buffer_mut [FILL_ENTRIES];
  logic [3:0]              read_buffer_mut;
  logic [3:0]              land_first_buffer_mut;
  logic [FILL_ENTRIES-1:0] read_open;
  logic                    init;

  always_comb begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      fill_code[f] = state_word[3*f +: 3];
    end
  end

  // mutant buffer numbers, entry MUTATED loaded on every grant
  always_ff @(posedge clk) begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (grant[f] && (start || f == MUTATED)) begin
        fill_buffer_mut[f] <= buffer_index;
      end
    end
  end

  // the two readers of fill_buffer
  always_comb begin
    read_buffer_mut       = '0;
    land_first_buffer_mut = '0;
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (response_fill[f]) begin
        read_buffer_mut[fill_buffer_mut[f]] = 1'b1;
      end
      if (land_first[f]) begin
        land_first_buffer_mut[fill_buffer_mut[f]] = 1'b1;
      end
    end
  end

  // reads sent and not yet answered in full
  always_ff @(posedge clk) begin
    for (int f = 0; f < FILL_ENTRIES; f++) begin
      if (!rst_n) begin
        read_open[f] <= 1'b0;
      end else if (mreq_valid && !mreq_write && mreq_id == ML_ID_W'(f)) begin
        read_open[f] <= 1'b1;
      end else if (mrsp_valid && !mrsp_write && mrsp_id == ML_ID_W'(f) && mrsp_last) begin
        read_open[f] <= 1'b0;
      end
    end
  end

  // start from a reset
  initial init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // A read response is taken to come only for a read that the unit has sent,
  // up to its last transfer, because the memory port routes responses by ID
  // and the fabric is reset with rst_n. The two assertions on the readers are
  // the claim. The others tie the fill states to the reads in flight, which
  // the induction needs.
  always_comb begin
    if (init) begin
      assume (!rst_n);
    end
    if (mrsp_valid && !mrsp_write && mrsp_id < ML_ID_W'(FILL_ENTRIES)) begin
      assume (read_open[mrsp_id[2:0]]);
    end
    if (!init) begin
      assert (read_buffer_mut == read_buffer);
      assert (land_first_buffer_mut == land_first_buffer);
      assert ((pick_select & (pick_select - 1'b1)) == '0);
      assert (!pick_valid || pick_select != '0);
      assert (!(pick_valid && pick_select[FILL_ENTRIES-1:0] != '0) || !pick_write);
      for (int f = 0; f < FILL_ENTRIES; f++) begin
        assert (fill_code[f] == FILL_FREE || fill_code[f] == FILL_QUEUED
                || fill_buffer_mut[f] == fill_buffer[f]);
        assert (!read_open[f] || fill_code[f] == FILL_READ);
        assert (!(pick_valid && pick_select[f]) || fill_code[f] == FILL_READ);
        assert (!(pick_valid && pick_select[f]) || !read_open[f]);
        assert (!(pick_valid && pick_select[f])
                || !(response_valid && !response_write && response_id == ML_ID_W'(f)));
        assert (!(mreq_valid && !mreq_write && mreq_id == ML_ID_W'(f)) || fill_code[f] == FILL_READ);
        assert (!(mreq_valid && !mreq_write && mreq_id == ML_ID_W'(f)) || !read_open[f]);
        assert (!(mreq_valid && !mreq_write && mreq_id == ML_ID_W'(f))
                || !(response_valid && !response_write && response_id == ML_ID_W'(f)));
        assert (!(response_valid && !response_write && response_id == ML_ID_W'(f))
                || fill_code[f] == FILL_READ);
        assert (!(response_valid && !response_write && response_id == ML_ID_W'(f) && response_last)
                || !read_open[f]);
      end
    end
  end

endmodule

bind lme_miss lme_miss_fill_buffer_check #(
  .SENDERS (SENDERS)
) u_fill_buffer_check (
  .state_word ({fill_state[7], fill_state[6], fill_state[5], fill_state[4],
                fill_state[3], fill_state[2], fill_state[1], fill_state[0]}),
  .*
);
