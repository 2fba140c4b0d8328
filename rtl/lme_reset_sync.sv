// -----------------------------------------------------------------------------
// lme_reset_sync.sv : reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------

module lme_reset_sync #(
  parameter bit COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_early_n,
  output logic rst_copy_n
);

  logic [2:0] stages;

  // released on the third rising edge after rst_in_n rises
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // The tester drives reset directly in test mode. Each output is the AND
  // of two kept nets, one for each mode, so that case analysis on test_mode
  // cuts the rst_in_n arc in the netlist too: synthesis left to itself built
  // the choice as one OA222 with a consensus term, through which rst_in_n
  // still reached every register behind the synchronizer with test_mode at 0.
  (* keep *) logic test_reset_n;
  (* keep *) logic func_reset_n;
  (* keep *) logic func_early_n;

  assign test_reset_n = !(test_mode & !rst_in_n);
  assign func_reset_n = test_mode | stages[2];
  assign func_early_n = test_mode | stages[1];
  assign rst_out_n    = test_reset_n & func_reset_n;

  // Released a cycle ahead of rst_out_n. The second stage is used because the
  // first one can go metastable as rst_in_n rises.
  assign rst_early_n = test_reset_n & func_early_n;

  // A second last stage for a group of loads far from this one. It samples
  // the same second stage, so it equals stages[2] in every cycle and releases
  // on the same edge as rst_out_n.
  if (COPY) begin : g_copy
    logic stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= 1'b0;
      end else begin
        stage <= stages[1];
      end
    end

    (* keep *) logic func_copy_n;

    assign func_copy_n = test_mode | stage;
    assign rst_copy_n  = test_reset_n & func_copy_n;
  end else begin : g_no_copy
    assign rst_copy_n = rst_out_n;
  end

endmodule
