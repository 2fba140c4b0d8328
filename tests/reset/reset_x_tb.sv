// -----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs of the placed top after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD   = 0.909;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  RESET_CYCLES  = 20;
  localparam int  RUN_CYCLES    = 300;

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;

  logic [5:0] req_ready;
  logic [5:0] rsp_valid;
  logic       axi_awvalid;
  logic       axi_wlast;
  logic       axi_wvalid;
  logic       axi_bready;
  logic       axi_arvalid;
  logic       axi_rready;
  logic       ahb_hreadyout;
  logic       ahb_hresp;

  // hclk starts late so that the two clocks keep no fixed phase
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2) hclk = ~hclk;
  end

  // Idle ports: no requests, every ready high, no AHB transfer
  lme_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .req_valid     ('0),
    .req_ready     (req_ready),
    .req_data      ('0),
    .rsp_valid     (rsp_valid),
    .rsp_ready     ('1),
    .rsp_data      (),
    .axi_awid      (),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_bid       ('0),
    .axi_bresp     ('0),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_arid      (),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_rid       ('0),
    .axi_rdata     ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  localparam int OUTPUTS = 20;

  string names [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    unknown_cycles [OUTPUTS];
  int    cycle = 0;

  function automatic logic [OUTPUTS-1:0] controls();
    return {ahb_hresp, ahb_hreadyout, axi_rready, axi_arvalid, axi_bready,
            axi_wvalid, axi_wlast, axi_awvalid, rsp_valid, req_ready};
  endfunction

  initial begin
    for (int port = 0; port < 6; port++) begin
      names[port]     = $sformatf("req_ready[%0d]", port);
      names[port + 6] = $sformatf("rsp_valid[%0d]", port);
    end
    names[12] = "axi_awvalid";
    names[13] = "axi_wlast";
    names[14] = "axi_wvalid";
    names[15] = "axi_bready";
    names[16] = "axi_arvalid";
    names[17] = "axi_rready";
    names[18] = "ahb_hreadyout";
    names[19] = "ahb_hresp";
    foreach (first_unknown[index]) begin
      first_unknown[index]  = -1;
      unknown_cycles[index] = 0;
    end
  end

  // Sampled at each core edge, ahead of the flops' output delay. The core
  // clock is the faster one, so the fabric outputs are seen at least as often.
  always @(posedge clk) begin
    logic [OUTPUTS-1:0] values;
    values = controls();
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
    end
    cycle++;
  end

  // ===========================================================================
  // Reset and verdict
  // ===========================================================================

  initial begin
    automatic int failed = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    $display("reset: both resets released, checking from core cycle %0d", cycle);

    repeat (RUN_CYCLES) @(negedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] >= 0) begin
        failed++;
        $display("reset: %s unknown from cycle %0d, %0d of %0d cycles",
                 names[index], first_unknown[index], unknown_cycles[index], RUN_CYCLES);
      end
    end

    if (failed == 0) begin
      $display("RESET PASS %0d control outputs known for %0d cycles after reset", OUTPUTS, RUN_CYCLES);
    end else begin
      $display("RESET FAIL %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
      $fatal(1, "reset: %0d outputs unknown", failed);
    end
    $finish;
  end

endmodule
