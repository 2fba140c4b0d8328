// -----------------------------------------------------------------------------
// insert_placed.sv : top mutant 28 beside the insert unit
// -----------------------------------------------------------------------------

module lme_insert_placed_check
  import lme_pkg::*;
  import lme_slice_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3:0]                      state,
  input  logic [3:0]                      limit,
  input  logic                            accept_start,
  input  logic                            accept_step,
  input  logic                            step_reject,
  input  logic                            step_error,
  input  logic                            report_on_path,
  input  logic                            report_free,
  input  logic [3:0]                      depth,
  input  logic [3:0]                      commit_step,
  input  logic [3:0]                      placed,
  input  logic                            complete,
  input  logic [MAX_LIMIT:0][1:0]         source_slot,
  input  logic [1:0]                      free_slot,
  input  bank_write_t                     wr
);

  // state codes of lme_insert
  localparam logic [3:0] IDLE        = 4'd0;
  localparam logic [3:0] STEP_WAIT   = 4'd2;
  localparam logic [3:0] APPEND      = 4'd4;
  localparam logic [3:0] APPEND_WAIT = 4'd5;
  localparam logic [3:0] COMMIT_LAST = 4'd8;
  localparam logic [3:0] COMMIT_WAIT = 4'd9;

  logic [3:0]       placed_mut;
  logic [1:0]       commit_slot_mut;
  logic [SLOTS-1:0] slot_en_mut;
  logic             path_ended;
  logic             init;

  assign path_ended = report_on_path || (!report_free && depth == limit);

  // The mutant clears bit 2 at every start, whatever LIMIT is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed_mut <= '0;
    end else if (state == IDLE && accept_start) begin
      placed_mut <= (limit == 0) ? 4'd0 : {placed_mut[3], 1'b0, placed_mut[1:0]};
    end else if (state == STEP_WAIT && !step_reject && !step_error && accept_step) begin
      if (path_ended) begin
        placed_mut <= depth - 4'd1;
      end else if (report_free) begin
        placed_mut <= depth;
      end
    end
  end

  assign commit_slot_mut = (commit_step == placed_mut && complete) ? free_slot
                                                                   : source_slot[commit_step + 4'd1];
  assign slot_en_mut     = (state == COMMIT_LAST) ? SLOTS'(1) << source_slot[1]
                                                  : SLOTS'(1) << commit_slot_mut;

  // start from a reset
  initial init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // The first two assertions are the claim, on the bank write and on the
  // commit step loaded at the end of an append. The others hold placed equal
  // from the end of a search to the next start.
  always_comb begin
    if (init) begin
      assume (!rst_n);
    end else begin
      assert (wr.slot_en == slot_en_mut);
      assert (state != APPEND_WAIT || placed == placed_mut);
      assert (!complete || placed == placed_mut);
      assert (!(state >= APPEND && state <= COMMIT_WAIT) || placed == placed_mut);
    end
  end

endmodule

bind lme_insert lme_insert_placed_check u_placed_check (.state (state), .*);
