// -----------------------------------------------------------------------------
// insert_free_slot.sv : slice mutant 91 beside the insert unit
// -----------------------------------------------------------------------------

module lme_insert_free_slot_check
  import lme_pkg::*;
  import lme_slice_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3:0]                      state,
  input  logic                            step_reject,
  input  logic                            step_error,
  input  logic                            report_on_path,
  input  logic                            report_free,
  input  logic [3:0]                      depth,
  input  logic [3:0]                      limit,
  input  logic [SLOTS-1:0]                held_valids,
  input  logic [3:0]                      commit_step,
  input  logic [3:0]                      placed,
  input  logic                            complete,
  input  logic [MAX_LIMIT:0][1:0]         source_slot,
  input  logic [1:0]                      free_slot,
  input  bank_write_t                     wr
);

  // state codes of lme_insert
  localparam logic [3:0] STEP_SEND   = 4'd1;
  localparam logic [3:0] STEP_WAIT   = 4'd2;
  localparam logic [3:0] COMMIT_LAST = 4'd8;

  logic [1:0]       first_free;
  logic [1:0]       free_slot_mut;
  logic [1:0]       commit_slot_mut;
  logic [SLOTS-1:0] slot_en_mut;
  logic             init;

  // first empty slot of the held report
  always_comb begin
    first_free = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!held_valids[i]) begin
        first_free = 2'(i);
      end
    end
  end

  // The mutant writes free_slot in every step wait that neither rejects nor
  // fails and whose held report would end the path, accepted or not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot_mut <= '0;
    end else if (state == STEP_WAIT && !step_reject && !step_error
                 && !(report_on_path || (!report_free && depth == limit)) && report_free) begin
      free_slot_mut <= first_free;
    end
  end

  assign commit_slot_mut = (commit_step == placed && complete) ? free_slot_mut
                                                               : source_slot[commit_step + 4'd1];
  assign slot_en_mut     = (state == COMMIT_LAST) ? SLOTS'(1) << source_slot[1]
                                                  : SLOTS'(1) << commit_slot_mut;

  // start from a reset
  initial init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // The first assertion is the claim, on the only output that free_slot
  // reaches. The others hold free_slot equal wherever commit_slot reads it.
  always_comb begin
    if (init) begin
      assume (!rst_n);
    end else begin
      assert (wr.slot_en == slot_en_mut);
      assert (!complete || free_slot == free_slot_mut);
      assert (!(state == STEP_SEND || state == STEP_WAIT) || !complete);
    end
  end

endmodule

bind lme_insert lme_insert_free_slot_check u_free_slot_check (.state (state), .*);
