// -----------------------------------------------------------------------------
// scan_top_tb.sv : scan shift of the placed top with its slices
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_top_tb;

  logic        clk;
  logic [26:0] scan_in;
  logic [26:0] scan_out;

  scan_shift #(.CHAINS(27)) shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The chip's test-clock muxes put the shift clock on both clock pins
  lme_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .req_valid     ('0),
    .req_ready     (),
    .req_data      ('0),
    .rsp_valid     (),
    .rsp_ready     ('0),
    .rsp_data      (),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_awvalid   (),
    .axi_awready   (1'b0),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_wvalid    (),
    .axi_wready    (1'b0),
    .axi_bid       ('0),
    .axi_bresp     ('0),
    .axi_bvalid    (1'b0),
    .axi_bready    (),
    .axi_arid      (),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_rid       ('0),
    .axi_rdata     ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
