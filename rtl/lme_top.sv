// -----------------------------------------------------------------------------
// lme_top.sv : Ouessant-LME logical map engine top level
// -----------------------------------------------------------------------------

module lme_top
  import lme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     hresetn,

  // request and response ports
  input  logic [PORTS-1:0]         req_valid,
  output logic [PORTS-1:0]         req_ready,
  input  logic [PORTS*REQ_W-1:0]   req_data,
  output logic [PORTS-1:0]         rsp_valid,
  input  logic [PORTS-1:0]         rsp_ready,
  output logic [PORTS*RSP_W-1:0]   rsp_data,

  // AXI4 master
  output logic [AXI_ID_W-1:0]      axi_awid,
  output logic [ADDR_W-1:0]        axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic [2:0]               axi_awsize,
  output logic [1:0]               axi_awburst,
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [AXI_DATA_W-1:0]    axi_wdata,
  output logic [AXI_DATA_W/8-1:0]  axi_wstrb,
  output logic                     axi_wlast,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  input  logic [AXI_ID_W-1:0]      axi_bid,
  input  logic [1:0]               axi_bresp,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  output logic [AXI_ID_W-1:0]      axi_arid,
  output logic [ADDR_W-1:0]        axi_araddr,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  input  logic [AXI_ID_W-1:0]      axi_rid,
  input  logic [AXI_DATA_W-1:0]    axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,

  // AHB-Lite slave
  input  logic                     ahb_hsel,
  input  logic [HADDR_W-1:0]       ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [26:0]              scan_in,
  output logic [26:0]              scan_out
);

  localparam int WORD_W      = HADDR_W - 2;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst_core_n;
  logic rst_memory_n;
  logic rst_fabric_n;
  logic rst_fabric_early_n;

  // The memory port takes its own copy of the last stage, which is placed
  // beside the AXI pins. From the synchronizer at the spine's centre the
  // handshake outputs' reset gates missed setup.
  lme_reset_sync #(
    .COPY (1'b1)
  ) u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_core_n),
    .rst_early_n (),
    .rst_copy_n  (rst_memory_n)
  );

  lme_reset_sync u_fabric_reset (
    .clk         (hclk),
    .rst_in_n    (hresetn),
    .test_mode   (test_mode),
    .rst_out_n   (rst_fabric_n),
    .rst_early_n (rst_fabric_early_n),
    .rst_copy_n  ()
  );

  // ---------------------------------------------------------------------------
  // Request ports and steering hash
  // ---------------------------------------------------------------------------
  logic                             open;
  logic [PORTS-1:0]                 port_valid;
  logic [PORTS-1:0]                 port_ready;
  logic [PORTS-1:0][REQ_W-1:0]      port_data;
  logic [PORTS-1:0]                 port_idle;
  logic [PORTS-1:0]                 hash_valid;
  logic [PORTS-1:0][REQ_W-1:0]      hash_data;
  logic [PORTS-1:0][PORT_W-1:0]     hash_slice;
  logic [PORTS-1:0]                 hash_grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    lme_req_port u_port (
      .clk       (clk),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .open      (open),
      .req_valid (req_valid[p]),
      .req_ready (req_ready[p]),
      .req_data  (req_data[REQ_W*p +: REQ_W]),
      .out_valid (port_valid[p]),
      .out_ready (port_ready[p]),
      .out_data  (port_data[p]),
      .idle      (port_idle[p])
    );

    lme_slice_hash u_hash (
      .clk       (clk),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .in_valid  (port_valid[p]),
      .in_ready  (port_ready[p]),
      .in_data   (port_data[p]),
      .out_valid (hash_valid[p]),
      .out_grant (hash_grant[p]),
      .out_data  (hash_data[p]),
      .out_slice (hash_slice[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbars
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                     link_valid;
  logic [SLICES-1:0][PORT_W+REQ_W-1:0]   link_data;
  logic [SLICES-1:0]                     link_credit;
  logic [SLICES-1:0]                     back_valid;
  logic [SLICES-1:0][PORT_W+RSP_W-1:0]   back_data;
  logic [SLICES-1:0]                     back_credit;
  logic [PORTS-1:0][RSP_W-1:0]           rsp_words;
  logic                                  req_xbar_idle;
  logic                                  rsp_xbar_idle;

  lme_req_xbar u_req_xbar (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .in_valid    (hash_valid),
    .in_data     (hash_data),
    .in_slice    (hash_slice),
    .in_grant    (hash_grant),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_credit (link_credit),
    .idle        (req_xbar_idle)
  );

  lme_rsp_xbar u_rsp_xbar (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .link_valid  (back_valid),
    .link_data   (back_data),
    .link_credit (back_credit),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_words),
    .idle        (rsp_xbar_idle)
  );

  assign rsp_data = rsp_words;

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]               mreq_valid;
  logic [SLICES-1:0]               mreq_write;
  logic [SLICES-1:0][ML_ID_W-1:0]  mreq_id;
  logic [SLICES-1:0][ADDR_W-1:0]   mreq_addr;
  logic [SLICES-1:0][LINK_W-1:0]   mreq_data;
  logic [SLICES-1:0]               mreq_last;
  logic [SLICES-1:0]               mreq_credit;
  logic [SLICES-1:0]               mrsp_valid;
  logic [SLICES-1:0]               mrsp_write;
  logic [SLICES-1:0][ML_ID_W-1:0]  mrsp_id;
  logic [SLICES-1:0][LINK_W-1:0]   mrsp_data;
  logic [SLICES-1:0]               mrsp_err;
  logic [SLICES-1:0]               mrsp_last;
  logic [SLICES-1:0]               mrsp_credit;
  logic                            axi_idle;

  lme_axi_master u_axi (
    .clk         (clk),
    .rst_n       (rst_memory_n),
    .scan_en     (scan_en),
    .mreq_valid  (mreq_valid),
    .mreq_write  (mreq_write),
    .mreq_id     (mreq_id),
    .mreq_addr   (mreq_addr),
    .mreq_data   (mreq_data),
    .mreq_last   (mreq_last),
    .mreq_credit (mreq_credit),
    .mrsp_valid  (mrsp_valid),
    .mrsp_write  (mrsp_write),
    .mrsp_id     (mrsp_id),
    .mrsp_data   (mrsp_data),
    .mrsp_err    (mrsp_err),
    .mrsp_last   (mrsp_last),
    .mrsp_credit (mrsp_credit),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .idle        (axi_idle)
  );

  // ---------------------------------------------------------------------------
  // Registers and configuration crossing
  // ---------------------------------------------------------------------------
  logic                        link_ready;
  logic                        acc_valid;
  logic                        acc_write;
  logic [WORD_W-1:0]           acc_addr;
  logic [31:0]                 acc_wdata;
  logic                        acc_done;
  logic [31:0]                 acc_rdata;
  logic [WORD_W-1:0]           seq_addr;
  logic [31:0]                 seq_data;
  logic                        load_valid;
  logic [WORD_W-1:0]           load_addr;
  logic [31:0]                 load_data;
  logic                        clear;
  logic [SLICES-1:0]           cfg_valid;
  logic [2:0]                  cfg_addr;
  logic [31:0]                 cfg_data;
  logic                        drain;
  logic [SLICES-1:0]           slice_drained;
  logic [2:0]                  stat_addr;
  logic [SLICES-1:0][31:0]     stat_data;
  logic                        path_idle;

  lme_ahb_regs #(.LANES(SLICE_LANES)) u_regs (
    .hclk          (hclk),
    .hrst_n        (rst_fabric_n),
    .hrst_early_n  (rst_fabric_early_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .link_ready    (link_ready),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .seq_addr      (seq_addr),
    .seq_data      (seq_data),
    .load_valid    (load_valid),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .clear         (clear)
  );

  assign path_idle = &port_idle & ~|hash_valid & req_xbar_idle & rsp_xbar_idle;

  lme_cfg_cdc u_cdc (
    .hclk          (hclk),
    .hrst_n        (rst_fabric_n),
    .link_ready    (link_ready),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .seq_addr      (seq_addr),
    .seq_data      (seq_data),
    .load_valid    (load_valid),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .clear         (clear),
    .clk           (clk),
    .rst_n         (rst_core_n),
    .core_reset_n  (rst_n),
    .fabric_reset_n(hresetn),
    .test_mode     (test_mode),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .drain         (drain),
    .stat_addr     (stat_addr),
    .stat_data     (stat_data),
    .slice_drained (slice_drained),
    .axi_idle      (axi_idle),
    .path_idle     (path_idle),
    .open          (open)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  lme_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .in_valid    (link_valid[0]),
    .in_data     (link_data[0]),
    .in_credit   (link_credit[0]),
    .out_valid   (back_valid[0]),
    .out_data    (back_data[0]),
    .out_credit  (back_credit[0]),
    .mreq_valid  (mreq_valid[0]),
    .mreq_write  (mreq_write[0]),
    .mreq_id     (mreq_id[0]),
    .mreq_addr   (mreq_addr[0]),
    .mreq_data   (mreq_data[0]),
    .mreq_last   (mreq_last[0]),
    .mreq_credit (mreq_credit[0]),
    .mrsp_valid  (mrsp_valid[0]),
    .mrsp_write  (mrsp_write[0]),
    .mrsp_id     (mrsp_id[0]),
    .mrsp_data   (mrsp_data[0]),
    .mrsp_err    (mrsp_err[0]),
    .mrsp_last   (mrsp_last[0]),
    .mrsp_credit (mrsp_credit[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .drain       (drain),
    .drained     (slice_drained[0]),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  lme_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .in_valid    (link_valid[1]),
    .in_data     (link_data[1]),
    .in_credit   (link_credit[1]),
    .out_valid   (back_valid[1]),
    .out_data    (back_data[1]),
    .out_credit  (back_credit[1]),
    .mreq_valid  (mreq_valid[1]),
    .mreq_write  (mreq_write[1]),
    .mreq_id     (mreq_id[1]),
    .mreq_addr   (mreq_addr[1]),
    .mreq_data   (mreq_data[1]),
    .mreq_last   (mreq_last[1]),
    .mreq_credit (mreq_credit[1]),
    .mrsp_valid  (mrsp_valid[1]),
    .mrsp_write  (mrsp_write[1]),
    .mrsp_id     (mrsp_id[1]),
    .mrsp_data   (mrsp_data[1]),
    .mrsp_err    (mrsp_err[1]),
    .mrsp_last   (mrsp_last[1]),
    .mrsp_credit (mrsp_credit[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .drain       (drain),
    .drained     (slice_drained[1]),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  lme_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .in_valid    (link_valid[2]),
    .in_data     (link_data[2]),
    .in_credit   (link_credit[2]),
    .out_valid   (back_valid[2]),
    .out_data    (back_data[2]),
    .out_credit  (back_credit[2]),
    .mreq_valid  (mreq_valid[2]),
    .mreq_write  (mreq_write[2]),
    .mreq_id     (mreq_id[2]),
    .mreq_addr   (mreq_addr[2]),
    .mreq_data   (mreq_data[2]),
    .mreq_last   (mreq_last[2]),
    .mreq_credit (mreq_credit[2]),
    .mrsp_valid  (mrsp_valid[2]),
    .mrsp_write  (mrsp_write[2]),
    .mrsp_id     (mrsp_id[2]),
    .mrsp_data   (mrsp_data[2]),
    .mrsp_err    (mrsp_err[2]),
    .mrsp_last   (mrsp_last[2]),
    .mrsp_credit (mrsp_credit[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .drain       (drain),
    .drained     (slice_drained[2]),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  lme_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .in_valid    (link_valid[3]),
    .in_data     (link_data[3]),
    .in_credit   (link_credit[3]),
    .out_valid   (back_valid[3]),
    .out_data    (back_data[3]),
    .out_credit  (back_credit[3]),
    .mreq_valid  (mreq_valid[3]),
    .mreq_write  (mreq_write[3]),
    .mreq_id     (mreq_id[3]),
    .mreq_addr   (mreq_addr[3]),
    .mreq_data   (mreq_data[3]),
    .mreq_last   (mreq_last[3]),
    .mreq_credit (mreq_credit[3]),
    .mrsp_valid  (mrsp_valid[3]),
    .mrsp_write  (mrsp_write[3]),
    .mrsp_id     (mrsp_id[3]),
    .mrsp_data   (mrsp_data[3]),
    .mrsp_err    (mrsp_err[3]),
    .mrsp_last   (mrsp_last[3]),
    .mrsp_credit (mrsp_credit[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .drain       (drain),
    .drained     (slice_drained[3]),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  lme_slice u_slice4 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .in_valid    (link_valid[4]),
    .in_data     (link_data[4]),
    .in_credit   (link_credit[4]),
    .out_valid   (back_valid[4]),
    .out_data    (back_data[4]),
    .out_credit  (back_credit[4]),
    .mreq_valid  (mreq_valid[4]),
    .mreq_write  (mreq_write[4]),
    .mreq_id     (mreq_id[4]),
    .mreq_addr   (mreq_addr[4]),
    .mreq_data   (mreq_data[4]),
    .mreq_last   (mreq_last[4]),
    .mreq_credit (mreq_credit[4]),
    .mrsp_valid  (mrsp_valid[4]),
    .mrsp_write  (mrsp_write[4]),
    .mrsp_id     (mrsp_id[4]),
    .mrsp_data   (mrsp_data[4]),
    .mrsp_err    (mrsp_err[4]),
    .mrsp_last   (mrsp_last[4]),
    .mrsp_credit (mrsp_credit[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .drain       (drain),
    .drained     (slice_drained[4]),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  lme_slice u_slice5 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .in_valid    (link_valid[5]),
    .in_data     (link_data[5]),
    .in_credit   (link_credit[5]),
    .out_valid   (back_valid[5]),
    .out_data    (back_data[5]),
    .out_credit  (back_credit[5]),
    .mreq_valid  (mreq_valid[5]),
    .mreq_write  (mreq_write[5]),
    .mreq_id     (mreq_id[5]),
    .mreq_addr   (mreq_addr[5]),
    .mreq_data   (mreq_data[5]),
    .mreq_last   (mreq_last[5]),
    .mreq_credit (mreq_credit[5]),
    .mrsp_valid  (mrsp_valid[5]),
    .mrsp_write  (mrsp_write[5]),
    .mrsp_id     (mrsp_id[5]),
    .mrsp_data   (mrsp_data[5]),
    .mrsp_err    (mrsp_err[5]),
    .mrsp_last   (mrsp_last[5]),
    .mrsp_credit (mrsp_credit[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .drain       (drain),
    .drained     (slice_drained[5]),
    .stat_addr   (stat_addr),
    .stat_data   (stat_data[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  // the flow stitches the top's own chains
  assign scan_out[26:24] = '0;

endmodule
