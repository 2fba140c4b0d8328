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

  // The tester drives reset directly in test mode. The mux is written as
  // AND-OR so that case analysis on test_mode cuts the rst_in_n arc.
  assign rst_out_n   = (test_mode & rst_in_n) | (!test_mode & stages[2]);

  // Released a cycle ahead of rst_out_n. The second stage is used because the
  // first one can go metastable as rst_in_n rises.
  assign rst_early_n = (test_mode & rst_in_n) | (!test_mode & stages[1]);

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

    assign rst_copy_n = (test_mode & rst_in_n) | (!test_mode & stage);
  end else begin : g_no_copy
    assign rst_copy_n = rst_out_n;
  end

endmodule
