// -----------------------------------------------------------------------------
// scan_slice_tb.sv : scan shift of the placed slice
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_slice_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(.CHAINS(4)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs stay at rest, since every flop takes its scan input
  lme_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    (1'b0),
    .in_data     ('0),
    .in_credit   (),
    .out_valid   (),
    .out_data    (),
    .out_credit  (1'b0),
    .mreq_valid  (),
    .mreq_write  (),
    .mreq_id     (),
    .mreq_addr   (),
    .mreq_data   (),
    .mreq_last   (),
    .mreq_credit (1'b0),
    .mrsp_valid  (1'b0),
    .mrsp_write  (1'b0),
    .mrsp_id     ('0),
    .mrsp_data   ('0),
    .mrsp_err    (1'b0),
    .mrsp_last   (1'b0),
    .mrsp_credit (),
    .cfg_valid   (1'b0),
    .cfg_addr    ('0),
    .cfg_data    ('0),
    .drain       (1'b0),
    .drained     (),
    .stat_addr   ('0),
    .stat_data   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
