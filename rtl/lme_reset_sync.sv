// -----------------------------------------------------------------------------
// lme_reset_sync.sv : reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------

module lme_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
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

  // the tester drives reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : stages[2];

endmodule
