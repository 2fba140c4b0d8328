// -----------------------------------------------------------------------------
// lme_rsp_xbar.sv : response crossbar from slices to ports
// -----------------------------------------------------------------------------

module lme_rsp_xbar
  import lme_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [SLICES-1:0]                   link_valid,
  input  logic [SLICES-1:0][PORT_W+RSP_W-1:0] link_data,
  output logic [SLICES-1:0]                   link_credit,

  output logic [PORTS-1:0]                    rsp_valid,
  input  logic [PORTS-1:0]                    rsp_ready,
  output logic [PORTS-1:0][RSP_W-1:0]         rsp_data,

  output logic                                idle
);

  localparam int DEPTH   = LINK_CREDITS;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ROW_W   = PORT_W + RSP_W;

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
        else $error("lme_rsp_xbar: reset unknown after it has acted");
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

  logic [SLICES-1:0]              head_valid;
  logic [SLICES-1:0][ROW_W-1:0]   head;
  logic [SLICES-1:0][PORT_W-1:0]  head_port;
  logic [SLICES-1:0]              pop;
  logic [PORTS-1:0][SLICES-1:0]   grant;
  logic [SLICES-1:0]              queue_empty;
  logic [PORTS-1:0]               port_empty;

  // ---------------------------------------------------------------------------
  // Receiving queue of each slice
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [DEPTH-1:0][ROW_W-1:0]   rows;
    logic [PTR_W-1:0]              write_ptr;
    logic [PTR_W-1:0]              read_ptr;
    logic [COUNT_W-1:0]            count;
    logic                          credit_q;
    logic [PORT_W-1:0]             port_q;
    logic [PTR_W-1:0]              read_next;
    logic [PORT_W-1:0]             port_next;
    logic [PORT_W-1:0]             port_stay;
    logic [PORT_W-1:0]             port_popped;

    for (genvar r = 0; r < DEPTH; r++) begin : g_row
      logic [ROW_W-1:0] row_q;
      logic             row_clk;

      lme_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (link_valid[s] && write_ptr == PTR_W'(r)),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= link_data[s];
      end

      assign rows[r] = row_q;
    end

    // The head's port number is kept in its own register, so the port
    // arbiters start from a flop rather than from the row multiplexer. Both
    // candidates for the next head are ready before the pop is known, which
    // leaves a 2:1 multiplexer after the arbiters.
    assign read_next   = read_ptr + PTR_W'(pop[s]);
    assign port_stay   = (count == '0) ? link_data[s][RSP_W +: PORT_W] : port_q;
    assign port_popped = (count == COUNT_W'(1)) ? link_data[s][RSP_W +: PORT_W]
                                                : rows[read_ptr + 1'b1][RSP_W +: PORT_W];
    assign port_next   = pop[s] ? port_popped : port_stay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
        credit_q  <= 1'b0;
        port_q    <= '0;
      end else begin
        if (link_valid[s]) begin
          write_ptr <= write_ptr + 1'b1;
        end
        read_ptr <= read_next;
        count    <= count + COUNT_W'(link_valid[s]) - COUNT_W'(pop[s]);
        credit_q <= pop[s];
        port_q   <= port_next;
      end
    end

    assign head_valid[s]  = (count != '0);
    assign head_port[s]   = port_q;
    assign head[s]        = rows[read_ptr];
    assign link_credit[s] = credit_q;
    assign queue_empty[s] = (count == '0);

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(link_valid[s] && count == COUNT_W'(DEPTH) && !pop[s]))
          else $error("lme_rsp_xbar: queue of slice %0d overrun", s);
      end
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // Port arbiters and output registers
  // ---------------------------------------------------------------------------
  // A skid behind each port register keeps rsp_ready out of the arbiters.
  // It fills only while the port is stalled, so the latency is unchanged.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [SLICES-1:0] request;
    logic [SLICES-1:0] last_q;
    logic              push;
    logic              free;
    logic              space_q;
    logic              skid_q;
    logic              skid_next;
    logic              valid_q;
    logic              main_load;
    logic              spare_load;
    logic [RSP_W-1:0]  data_q;
    logic [RSP_W-1:0]  spare_q;
    logic [RSP_W-1:0]  selected;
    logic              data_clk;
    logic              spare_clk;

    for (genvar s = 0; s < SLICES; s++) begin : g_request
      assign request[s] = head_valid[s] & (head_port[s] == PORT_W'(p));
    end

    assign grant[p]   = space_q ? round_robin(request, last_q) : '0;
    assign push       = |grant[p];
    assign free       = !valid_q | rsp_ready[p];
    assign skid_next  = !free & (skid_q | push);
    assign main_load  = free & (skid_q | push);
    assign spare_load = push & !free;

    always_comb begin
      selected = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected |= {RSP_W{grant[p][s]}} & head[s][RSP_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q  <= '0;
        valid_q <= 1'b0;
        skid_q  <= 1'b0;
        space_q <= 1'b0;
      end else begin
        if (push) begin
          last_q <= grant[p];
        end
        valid_q <= !free | skid_q | push;
        skid_q  <= skid_next;
        space_q <= !skid_next;
      end
    end

    lme_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (main_load),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    lme_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (spare_load),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= skid_q ? spare_q : selected;
    end

    always_ff @(posedge spare_clk) begin
      spare_q <= selected;
    end

    assign rsp_valid[p]  = valid_q & rst_n;
    assign rsp_data[p]   = data_q;
    assign port_empty[p] = !valid_q;
  end

  always_comb begin
    pop = '0;
    for (int p = 0; p < PORTS; p++) begin
      pop |= grant[p];
    end
  end

  assign idle = &queue_empty & &port_empty;

endmodule
