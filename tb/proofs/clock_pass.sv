// -----------------------------------------------------------------------------
// clock_pass.sv : clock gate that passes the clock
// -----------------------------------------------------------------------------

// The miss unit's gated registers hold data alone, which none of the checked
// signals reads, so its proof runs on one clock with the gates left open.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
