// -----------------------------------------------------------------------------
// sram_free.sv : context macro whose read data is free
// -----------------------------------------------------------------------------

module lme_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  (* anyseq *) logic [63:0] free_word;

  assign rdata = free_word;

endmodule
