// -----------------------------------------------------------------------------
// lme_axi_master.sv : slice memory links to one AXI4 master
// -----------------------------------------------------------------------------

module lme_axi_master
  import lme_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // memory links
  input  logic [SLICES-1:0]               mreq_valid,
  input  logic [SLICES-1:0]               mreq_write,
  input  logic [SLICES-1:0][ML_ID_W-1:0]  mreq_id,
  input  logic [SLICES-1:0][ADDR_W-1:0]   mreq_addr,
  input  logic [SLICES-1:0][LINK_W-1:0]   mreq_data,
  input  logic [SLICES-1:0]               mreq_last,
  output logic [SLICES-1:0]               mreq_credit,

  output logic [SLICES-1:0]               mrsp_valid,
  output logic [SLICES-1:0]               mrsp_write,
  output logic [SLICES-1:0][ML_ID_W-1:0]  mrsp_id,
  output logic [SLICES-1:0][LINK_W-1:0]   mrsp_data,
  output logic [SLICES-1:0]               mrsp_err,
  output logic [SLICES-1:0]               mrsp_last,
  input  logic [SLICES-1:0]               mrsp_credit,

  // AXI4 master
  output logic [AXI_ID_W-1:0]             axi_awid,
  output logic [ADDR_W-1:0]               axi_awaddr,
  output logic [7:0]                      axi_awlen,
  output logic [2:0]                      axi_awsize,
  output logic [1:0]                      axi_awburst,
  output logic                            axi_awvalid,
  input  logic                            axi_awready,
  output logic [AXI_DATA_W-1:0]           axi_wdata,
  output logic [AXI_DATA_W/8-1:0]         axi_wstrb,
  output logic                            axi_wlast,
  output logic                            axi_wvalid,
  input  logic                            axi_wready,
  input  logic [AXI_ID_W-1:0]             axi_bid,
  input  logic [1:0]                      axi_bresp,
  input  logic                            axi_bvalid,
  output logic                            axi_bready,
  output logic [AXI_ID_W-1:0]             axi_arid,
  output logic [ADDR_W-1:0]               axi_araddr,
  output logic [7:0]                      axi_arlen,
  output logic [2:0]                      axi_arsize,
  output logic [1:0]                      axi_arburst,
  output logic                            axi_arvalid,
  input  logic                            axi_arready,
  input  logic [AXI_ID_W-1:0]             axi_rid,
  input  logic [AXI_DATA_W-1:0]           axi_rdata,
  input  logic [1:0]                      axi_rresp,
  input  logic                            axi_rlast,
  input  logic                            axi_rvalid,
  output logic                            axi_rready,

  output logic                            idle
);

  localparam int DEPTH      = LINK_CREDITS;
  localparam int PTR_W      = $clog2(DEPTH);
  localparam int COUNT_W    = $clog2(DEPTH + 1);
  localparam int CREDIT_W   = $clog2(LINK_CREDITS + 1);
  localparam int ROW_W      = 1 + ML_ID_W + ADDR_W + LINK_W + 1;
  localparam int ORDER      = 8;
  localparam int ORDER_W    = $clog2(ORDER);
  localparam int CHOICE_W   = AXI_ID_W + ADDR_W;

`ifndef SYNTHESIS
  // Simulation can start with every flop random and rst_n high until the
  // first edge has cleared the synchronizer, so checks wait for a reset.
  // The flag has an initial value, so it is set by a plain always block.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (!$isunknown(rst_n))
        else $error("lme_axi_master: reset unknown after it has acted");
    end
  end
`endif

  // first request above the last grant, else the lowest
  function automatic logic [SLICES-1:0] round_robin(input logic [SLICES-1:0] request,
                                                    input logic [SLICES-1:0] last);
    logic [SLICES-1:0] upper;
    logic [SLICES-1:0] pool;
    upper = request & ~(last | (last - 1'b1));
    pool  = (upper != '0) ? upper : request;
    return pool & (~pool + 1'b1);
  endfunction

  // ===========================================================================
  // Request side
  // ===========================================================================

  logic [SLICES-1:0]              head_valid;
  logic [SLICES-1:0]              head_write;
  logic [SLICES-1:0][ML_ID_W-1:0] head_id;
  logic [SLICES-1:0][ADDR_W-1:0]  head_addr;
  logic [SLICES-1:0][LINK_W-1:0]  head_data;
  logic [SLICES-1:0]              head_last;
  logic [SLICES-1:0]              pop;
  logic [SLICES-1:0]              queue_empty;

  // ---------------------------------------------------------------------------
  // Receiving queue of each link
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [DEPTH-1:0][ROW_W-1:0] rows;
    logic [PTR_W-1:0]            write_ptr;
    logic [PTR_W-1:0]            read_ptr;
    logic [COUNT_W-1:0]          count;
    logic                        credit_q;
    logic [ROW_W-1:0]            incoming;
    logic [ROW_W-1:0]            row_after;
    logic                        write_q;
    logic                        last_q;
    logic [1:0]                  control_stay;
    logic [1:0]                  control_popped;
    logic [1:0]                  control_next;

    assign incoming = {mreq_write[s], mreq_id[s], mreq_addr[s], mreq_data[s], mreq_last[s]};

    for (genvar r = 0; r < DEPTH; r++) begin : g_row
      logic [ROW_W-1:0] row_q;
      logic             row_clk;

      lme_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (mreq_valid[s] && write_ptr == PTR_W'(r)),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= incoming;
      end

      assign rows[r] = row_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
        credit_q  <= 1'b0;
      end else begin
        if (mreq_valid[s]) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (pop[s]) begin
          read_ptr <= read_ptr + 1'b1;
        end
        count    <= count + COUNT_W'(mreq_valid[s]) - COUNT_W'(pop[s]);
        credit_q <= pop[s];
      end
    end

    // The head's write and last bits are kept in registers, so the arbiters
    // and the W channel start from flops rather than from the row
    // multiplexer. Both candidates are ready before the pop is known.
    assign row_after      = rows[read_ptr + 1'b1];
    assign control_stay   = (count == '0) ? {incoming[ROW_W-1], incoming[0]} : {write_q, last_q};
    assign control_popped = (count == COUNT_W'(1)) ? {incoming[ROW_W-1], incoming[0]}
                                                   : {row_after[ROW_W-1], row_after[0]};
    assign control_next   = pop[s] ? control_popped : control_stay;

    always_ff @(posedge clk) begin
      {write_q, last_q} <= control_next;
    end

    assign head_valid[s] = (count != '0);
    assign head_write[s] = write_q;
    assign head_last[s]  = last_q;
    assign {head_id[s], head_addr[s], head_data[s]} = rows[read_ptr][ROW_W-2:1];
    assign mreq_credit[s] = credit_q;
    assign queue_empty[s] = (count == '0);

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(mreq_valid[s] && count == COUNT_W'(DEPTH) && !pop[s]))
          else $error("lme_axi_master: link queue of slice %0d overrun", s);
      end
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // Read address channel
  // ---------------------------------------------------------------------------
  // The AR, AW and W registers each have a skid, so an AXI ready only steers
  // its own channel registers and never reaches the arbiters or the queues.
  logic [SLICES-1:0]      ar_request;
  logic [SLICES-1:0]      ar_last_q;
  logic [SLICES-1:0]      ar_grant;
  logic [CHOICE_W-1:0]    ar_selected;
  logic                   ar_push;
  logic                   ar_free;
  logic                   ar_space_q;
  logic                   ar_skid_q;
  logic                   ar_skid_next;
  logic                   arvalid_q;
  logic [CHOICE_W-1:0]    ar_main_q;
  logic [CHOICE_W-1:0]    ar_spare_q;

  assign ar_request   = head_valid & ~head_write;
  assign ar_grant     = ar_space_q ? round_robin(ar_request, ar_last_q) : '0;
  assign ar_push      = |ar_grant;
  assign ar_free      = !arvalid_q | axi_arready;
  assign ar_skid_next = !ar_free & (ar_skid_q | ar_push);

  always_comb begin
    ar_selected = '0;
    for (int s = 0; s < SLICES; s++) begin
      ar_selected |= {CHOICE_W{ar_grant[s]}} & {PORT_W'(s), head_id[s], head_addr[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q  <= 1'b0;
      ar_skid_q  <= 1'b0;
      ar_space_q <= 1'b0;
      ar_last_q  <= '0;
    end else begin
      arvalid_q  <= !ar_free | ar_skid_q | ar_push;
      ar_skid_q  <= ar_skid_next;
      ar_space_q <= !ar_skid_next;
      if (ar_push) begin
        ar_last_q <= ar_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free && (ar_skid_q || ar_push)) begin
      ar_main_q <= ar_skid_q ? ar_spare_q : ar_selected;
    end
    if (ar_push && !ar_free) begin
      ar_spare_q <= ar_selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Write address channel and write order
  // ---------------------------------------------------------------------------
  // A write stays at the head of its link queue after its address is sent,
  // because the W channel still needs its four transfers from there.
  logic [SLICES-1:0]                aw_request;
  logic [SLICES-1:0]                aw_last_q;
  logic [SLICES-1:0]                aw_grant;
  logic [SLICES-1:0]                aw_sent_q;
  logic [CHOICE_W-1:0]              aw_selected;
  logic                             aw_push;
  logic                             aw_free;
  logic                             aw_space_q;
  logic                             aw_skid_q;
  logic                             aw_skid_next;
  logic                             awvalid_q;
  logic [CHOICE_W-1:0]              aw_main_q;
  logic [CHOICE_W-1:0]              aw_spare_q;
  logic [ORDER-1:0][PORT_W-1:0]     order;
  logic [ORDER_W-1:0]               order_write;
  logic [ORDER_W-1:0]               order_read;
  logic [ORDER_W:0]                 order_count;
  logic                             order_pop;
  logic [SLICES-1:0]                w_select;
  logic [SLICES-1:0]                w_select_after;
  logic [SLICES-1:0]                w_select_next;

  assign aw_request   = head_valid & head_write & ~aw_sent_q;
  assign aw_grant     = aw_space_q ? round_robin(aw_request, aw_last_q) : '0;
  assign aw_push      = |aw_grant;
  assign aw_free      = !awvalid_q | axi_awready;
  assign aw_skid_next = !aw_free & (aw_skid_q | aw_push);

  always_comb begin
    aw_selected = '0;
    for (int s = 0; s < SLICES; s++) begin
      aw_selected |= {CHOICE_W{aw_grant[s]}} & {PORT_W'(s), head_id[s], head_addr[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q  <= 1'b0;
      aw_skid_q  <= 1'b0;
      aw_space_q <= 1'b0;
      aw_last_q  <= '0;
    end else begin
      awvalid_q  <= !aw_free | aw_skid_q | aw_push;
      aw_skid_q  <= aw_skid_next;
      aw_space_q <= !aw_skid_next;
      if (aw_push) begin
        aw_last_q <= aw_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_free && (aw_skid_q || aw_push)) begin
      aw_main_q <= aw_skid_q ? aw_spare_q : aw_selected;
    end
    if (aw_push && !aw_free) begin
      aw_spare_q <= aw_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (aw_push) begin
        order[order_write] <= aw_selected[CHOICE_W-1 -: PORT_W];
        order_write        <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + (ORDER_W+1)'(aw_push) - (ORDER_W+1)'(order_pop);
    end
  end

  // The slice at the head of the write order is kept one-hot in a register,
  // so the W channel does not start from the order queue's multiplexer.
  always_comb begin
    w_select_after = '0;
    for (int s = 0; s < SLICES; s++) begin
      w_select_after[s] = (order_count == (ORDER_W+1)'(1)) ? aw_grant[s]
                                                          : order[order_read + 1'b1] == PORT_W'(s);
    end
    if (order_pop) begin
      w_select_next = w_select_after;
    end else begin
      w_select_next = (order_count == '0) ? aw_grant : w_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_select <= '0;
    end else begin
      w_select <= w_select_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data channel and beat assembly
  // ---------------------------------------------------------------------------
  // Slot 0 (or 2) waits in the assembly register and goes out in bits
  // [127:0] of the beat together with the next transfer.
  logic                   w_pending;
  logic                   w_head_valid;
  logic [LINK_W-1:0]      w_head_data;
  logic                   w_head_last;
  logic                   w_take;
  logic                   w_push;
  logic                   w_free;
  logic                   w_space_q;
  logic                   w_skid_q;
  logic                   w_skid_next;
  logic                   w_half_q;
  logic                   wvalid_q;
  logic                   wlast_q;
  logic                   w_spare_last_q;
  logic [LINK_W-1:0]      assembly_q;
  logic [AXI_DATA_W-1:0]  wdata_q;
  logic [AXI_DATA_W-1:0]  w_spare_q;
  logic                   w_main_load;
  logic                   w_spare_load;
  logic                   assembly_clk;
  logic                   wdata_clk;
  logic                   wspare_clk;

  assign w_pending = (order_count != '0);

  always_comb begin
    w_head_valid = 1'b0;
    w_head_data  = '0;
    w_head_last  = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      w_head_valid |= w_select[s] & head_valid[s];
      w_head_data  |= {LINK_W{w_select[s]}} & head_data[s];
      w_head_last  |= w_select[s] & head_last[s];
    end
  end

  assign w_take       = w_pending & w_head_valid & (!w_half_q | w_space_q);
  assign w_push       = w_take & w_half_q;
  assign order_pop    = w_push & w_head_last;
  assign w_free       = !wvalid_q | axi_wready;
  assign w_skid_next  = !w_free & (w_skid_q | w_push);
  assign w_main_load  = w_free & (w_skid_q | w_push);
  assign w_spare_load = w_push & !w_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_half_q  <= 1'b0;
      wvalid_q  <= 1'b0;
      w_skid_q  <= 1'b0;
      w_space_q <= 1'b0;
      aw_sent_q <= '0;
    end else begin
      if (w_take) begin
        w_half_q <= !w_half_q;
      end
      wvalid_q  <= !w_free | w_skid_q | w_push;
      w_skid_q  <= w_skid_next;
      w_space_q <= !w_skid_next;
      for (int s = 0; s < SLICES; s++) begin
        if (aw_grant[s]) begin
          aw_sent_q[s] <= 1'b1;
        end else if (order_pop && w_select[s]) begin
          aw_sent_q[s] <= 1'b0;
        end
      end
    end
  end

  // wlast is a one-bit control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wlast_q <= 1'b0;
    end else if (w_main_load) begin
      wlast_q <= w_skid_q ? w_spare_last_q : w_head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (w_spare_load) begin
      w_spare_last_q <= w_head_last;
    end
  end

  lme_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (w_take & !w_half_q),
    .scan_en   (scan_en),
    .gated_clk (assembly_clk)
  );

  lme_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (w_main_load),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  lme_clock_gate u_wspare_gate (
    .clk       (clk),
    .enable    (w_spare_load),
    .scan_en   (scan_en),
    .gated_clk (wspare_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly_q <= w_head_data;
  end

  always_ff @(posedge wdata_clk) begin
    wdata_q <= w_skid_q ? w_spare_q : {w_head_data, assembly_q};
  end

  always_ff @(posedge wspare_clk) begin
    w_spare_q <= {w_head_data, assembly_q};
  end

  // ---------------------------------------------------------------------------
  // Queue pops
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pop[s] = ar_grant[s] | (w_take && w_select[s]);
    end
  end

  // ===========================================================================
  // Response side
  // ===========================================================================

  logic [SLICES-1:0]                 send_r;
  logic [SLICES-1:0]                 send_b;
  logic [SLICES-1:0][CREDIT_W-1:0]   credits;
  logic [SLICES-1:0][CREDIT_W-1:0]   credits_next;
  logic [SLICES-1:0]                 credit_left;
  logic                              send_r_any;
  logic                              send_b_any;

  // ---------------------------------------------------------------------------
  // Read data hold register
  // ---------------------------------------------------------------------------
  // rready is raised one cycle early when the upper half is sure to leave at
  // the next edge, so a new beat can land while the old one finishes.
  logic                   rready_q;
  logic                   r_accept;
  logic                   r_valid_q;
  logic                   r_half_q;
  logic [SLICES-1:0]      r_slice_q;
  logic [ML_ID_W-1:0]     r_id_q;
  logic                   r_err_q;
  logic                   r_last_q;
  logic [AXI_DATA_W-1:0]  r_data_q;
  logic                   r_valid_next;
  logic                   r_half_next;
  logic                   r_credit_next;
  logic                   rdata_clk;

  assign r_accept = axi_rvalid & rready_q;

  always_comb begin
    r_valid_next = r_valid_q;
    r_half_next  = r_half_q;
    if (r_accept) begin
      r_valid_next = 1'b1;
      r_half_next  = 1'b0;
    end else if (send_r_any && r_half_q) begin
      r_valid_next = 1'b0;
      r_half_next  = 1'b0;
    end else if (send_r_any) begin
      r_half_next  = 1'b1;
    end
  end

  // one-hot slice number, so the credit test is an AND-OR of flags that
  // each slice works out on its own
  always_comb begin
    r_credit_next = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      r_credit_next |= r_slice_q[s] & credit_left[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q  <= 1'b0;
      r_valid_q <= 1'b0;
      r_half_q  <= 1'b0;
    end else begin
      rready_q  <= !r_valid_next | (r_half_next & r_credit_next);
      r_valid_q <= r_valid_next;
      r_half_q  <= r_half_next;
    end
  end

  // The whole beat loads through the clock gate. With an enable mux in front
  // of the ID and flag registers, hold padding of the short axi_rid paths sat
  // behind the mux, on the late axi_rvalid path as well.
  lme_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (r_accept),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      r_slice_q[s] <= axi_rid[AXI_ID_W-1 -: PORT_W] == PORT_W'(s);
    end
    r_id_q   <= axi_rid[ML_ID_W-1:0];
    r_err_q  <= (axi_rresp == 2'b10) | (axi_rresp == 2'b11);
    r_last_q <= axi_rlast;
    r_data_q <= axi_rdata;
  end

  // ---------------------------------------------------------------------------
  // Write response hold register
  // ---------------------------------------------------------------------------
  logic                bready_q;
  logic                b_accept;
  logic                b_valid_q;
  logic                b_valid_next;
  logic [SLICES-1:0]   b_slice_q;
  logic [ML_ID_W-1:0]  b_id_q;
  logic                b_err_q;

  assign b_accept     = axi_bvalid & bready_q;
  assign b_valid_next = b_accept | (b_valid_q & !send_b_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q  <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q  <= !b_valid_next;
      b_valid_q <= b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (b_accept) begin
      for (int s = 0; s < SLICES; s++) begin
        b_slice_q[s] <= axi_bid[AXI_ID_W-1 -: PORT_W] == PORT_W'(s);
      end
      b_id_q    <= axi_bid[ML_ID_W-1:0];
      b_err_q   <= (axi_bresp == 2'b10) | (axi_bresp == 2'b11);
    end
  end

  // ---------------------------------------------------------------------------
  // Slice output registers and credits
  // ---------------------------------------------------------------------------
  // A write response may go first only at a beat boundary, so the upper half
  // of a read beat always follows its lower half when a credit allows.
  for (genvar s = 0; s < SLICES; s++) begin : g_link
    logic                r_here;
    logic                b_here;
    logic                valid_q;
    logic                write_q;
    logic [ML_ID_W-1:0]  id_q;
    logic                err_q;
    logic                last_q;
    logic [LINK_W-1:0]   data_q;
    logic [CREDIT_W-1:0] credits_q;
    logic                data_clk;

    assign r_here    = r_valid_q && r_slice_q[s] && credits_q != '0;
    assign b_here    = b_valid_q && b_slice_q[s] && credits_q != '0;
    assign send_b[s] = b_here & !(r_here & r_half_q);
    assign send_r[s] = r_here & !send_b[s];

    assign credits_next[s] = credits_q - CREDIT_W'(send_r[s] | send_b[s]) + CREDIT_W'(mrsp_credit[s]);
    assign credits[s]      = credits_q;
    assign credit_left[s]  = mrsp_credit[s] || credits_q > CREDIT_W'(1)
                             || (credits_q == CREDIT_W'(1) && !(send_r[s] | send_b[s]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q <= CREDIT_W'(LINK_CREDITS);
        valid_q   <= 1'b0;
      end else begin
        credits_q <= credits_next[s];
        valid_q   <= send_r[s] | send_b[s];
      end
    end

    always_ff @(posedge clk) begin
      if (send_r[s] | send_b[s]) begin
        write_q <= send_b[s];
        id_q    <= send_b[s] ? b_id_q : r_id_q;
        err_q   <= send_b[s] ? b_err_q : r_err_q;
        last_q  <= send_b[s] | (r_last_q & r_half_q);
      end
    end

    lme_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (send_r[s]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= r_half_q ? r_data_q[AXI_DATA_W-1:LINK_W] : r_data_q[LINK_W-1:0];
    end

    assign mrsp_valid[s] = valid_q;
    assign mrsp_write[s] = write_q;
    assign mrsp_id[s]    = id_q;
    assign mrsp_err[s]   = err_q;
    assign mrsp_last[s]  = last_q;
    assign mrsp_data[s]  = data_q;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(mrsp_credit[s] && credits_q == CREDIT_W'(LINK_CREDITS)))
          else $error("lme_axi_master: credit returned above the limit on slice %0d", s);
      end
    end
`endif
  end

  assign send_r_any = |send_r;
  assign send_b_any = |send_b;

  // ===========================================================================
  // Outstanding transactions and outputs
  // ===========================================================================

  logic [AXI_ID_W:0] reads_q;
  logic [AXI_ID_W:0] writes_q;
  logic              ar_done_q;
  logic              aw_done_q;
  logic              r_done_q;
  logic              b_done_q;

  // handshakes are counted one cycle late to keep the inputs off the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_done_q <= 1'b0;
      aw_done_q <= 1'b0;
      r_done_q  <= 1'b0;
      b_done_q  <= 1'b0;
      reads_q   <= '0;
      writes_q  <= '0;
    end else begin
      ar_done_q <= arvalid_q & axi_arready;
      aw_done_q <= awvalid_q & axi_awready;
      r_done_q  <= r_accept & axi_rlast;
      b_done_q  <= b_accept;
      reads_q   <= reads_q + (AXI_ID_W+1)'(ar_done_q) - (AXI_ID_W+1)'(r_done_q);
      writes_q  <= writes_q + (AXI_ID_W+1)'(aw_done_q) - (AXI_ID_W+1)'(b_done_q);
    end
  end

  always_comb begin
    idle = &queue_empty & !arvalid_q & !awvalid_q & !wvalid_q & (order_count == '0)
         & !r_valid_q & !b_valid_q & !ar_done_q & !aw_done_q
         & (reads_q == '0) & (writes_q == '0);
    for (int s = 0; s < SLICES; s++) begin
      idle &= !mrsp_valid[s] & (credits[s] == CREDIT_W'(LINK_CREDITS));
    end
  end

  // valid and ready fall with the reset, before the next edge
  assign axi_awvalid = awvalid_q & rst_n;
  assign axi_wvalid  = wvalid_q & rst_n;
  assign axi_arvalid = arvalid_q & rst_n;
  assign axi_rready  = rready_q & rst_n;
  assign axi_bready  = bready_q & rst_n;

  assign axi_awid    = aw_main_q[CHOICE_W-1 -: AXI_ID_W];
  assign axi_awaddr  = aw_main_q[ADDR_W-1:0];
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wdata   = wdata_q;
  assign axi_wstrb   = '1;
  assign axi_wlast   = wlast_q;
  assign axi_arid    = ar_main_q[CHOICE_W-1 -: AXI_ID_W];
  assign axi_araddr  = ar_main_q[ADDR_W-1:0];
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(r_accept && r_valid_q && !(send_r_any && r_half_q)))
        else $error("lme_axi_master: read beat accepted while the hold register is busy");
      assert (!(r_accept && axi_rid[AXI_ID_W-1 -: PORT_W] >= PORT_W'(SLICES)))
        else $error("lme_axi_master: read data for slice %0d", axi_rid[AXI_ID_W-1 -: PORT_W]);
      assert (!(b_accept && axi_bid[AXI_ID_W-1 -: PORT_W] >= PORT_W'(SLICES)))
        else $error("lme_axi_master: write response for slice %0d", axi_bid[AXI_ID_W-1 -: PORT_W]);
      assert (!(aw_push && order_count == (ORDER_W+1)'(ORDER)))
        else $error("lme_axi_master: write order queue overrun");
    end
  end
`endif

endmodule
