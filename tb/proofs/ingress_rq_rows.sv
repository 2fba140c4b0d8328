// -----------------------------------------------------------------------------
// ingress_rq_rows.sv : top mutant 102 beside the slice ingress
// -----------------------------------------------------------------------------

module lme_ingress_rq_rows_check
  import lme_pkg::*;
  import lme_slice_pkg::*;
#(
  parameter int INCOMING = 2,
  parameter int RQ_DEPTH = 8,
  parameter int MUTATED  = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  rsp_entry_t           rq_rows [RQ_DEPTH],
  input  logic [2:0]           rq_head,
  input  logic [2:0]           rq_tail,
  input  logic [3:0]           rq_count,
  input  logic [INCOMING-1:0]  push,
  input  rsp_entry_t           incoming [INCOMING],
  input  logic                 send,
  input  logic                 bypass
);

  rsp_entry_t          rq_rows_mut [RQ_DEPTH];
  logic [RQ_DEPTH-1:0] fresh;
  logic                init;

  // mutant rows, whose write from place MUTATED goes on through reset
  always_ff @(posedge clk) begin
    logic [2:0] position;
    position = rq_tail;
    for (int k = 0; k < INCOMING; k++) begin
      if (push[k]) begin
        if (rst_n || k == MUTATED) begin
          rq_rows_mut[position] <= incoming[k];
        end
        position = position + 1'b1;
      end
    end
  end

  // rows written since the reset
  always_ff @(posedge clk) begin
    logic [2:0] position;
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      position = rq_tail;
      for (int k = 0; k < INCOMING; k++) begin
        if (push[k]) begin
          fresh[position] <= 1'b1;
          position = position + 1'b1;
        end
      end
    end
  end

  // start from a reset
  initial init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // The first assertion is the claim. The others bound the rows that the
  // queue can read to those written since the reset, which the induction needs.
  always_comb begin
    if (init) begin
      assume (!rst_n);
    end else begin
      assert (!(send && !bypass) || rq_rows_mut[rq_head] == rq_rows[rq_head]);
      assert (rq_tail == rq_head + rq_count[2:0]);
      for (int i = 0; i < RQ_DEPTH; i++) begin
        assert (!fresh[i] || rq_rows_mut[i] == rq_rows[i]);
        assert (!({1'b0, 3'(3'(i) - rq_head)} < rq_count) || fresh[i]);
      end
    end
  end

endmodule

bind lme_ingress lme_ingress_rq_rows_check #(
  .INCOMING (INCOMING),
  .RQ_DEPTH (RQ_DEPTH)
) u_rq_rows_check (.*);
