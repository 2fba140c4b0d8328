// -----------------------------------------------------------------------------
// fakeram7_128x64.sv : model of the 128 x 64 SRAM macro
// -----------------------------------------------------------------------------

module fakeram7_128x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [6:0]     addr_in,
  input  logic [63:0]    wd_in,
  output logic [63:0]    rd_out
);

  logic [63:0] memory [128];
  logic        read_known = 1'b1;

  // Read data is good only in the cycle after an enabled edge, as in the
  // kit's model. Verilator has no X, so it gets random bits instead, and a
  // design that uses the output later sees garbage.
  function automatic logic [63:0] unknown_word();
`ifdef VERILATOR
    return {$urandom, $urandom};
`else
    return 'x;
`endif
  endfunction

  always @(posedge clk) begin
    if (!ce_in) begin
      if (read_known) rd_out <= unknown_word();
      read_known <= 1'b0;
    end else if ($isunknown({we_in, addr_in})) begin
      // an unknown address or enable may write anywhere
      foreach (memory[i]) memory[i] <= 'x;
      rd_out     <= 'x;
      read_known <= 1'b0;
    end else begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out     <= memory[addr_in];
      read_known <= 1'b1;
    end
  end

endmodule
