// -----------------------------------------------------------------------------
// lme_req_xbar.sv : request crossbar from ports to slices
// -----------------------------------------------------------------------------

module lme_req_xbar
  import lme_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [PORTS-1:0]                        in_valid,
  input  logic [PORTS-1:0][REQ_W-1:0]             in_data,
  input  logic [PORTS-1:0][PORT_W-1:0]            in_slice,
  output logic [PORTS-1:0]                        in_grant,

  output logic [SLICES-1:0]                       link_valid,
  output logic [SLICES-1:0][PORT_W+REQ_W-1:0]     link_data,
  input  logic [SLICES-1:0]                       link_credit,

  output logic                                    idle
);

  localparam int CREDIT_W = $clog2(LINK_CREDITS + 1);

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
        else $error("lme_req_xbar: reset unknown after it has acted");
    end
  end
`endif

  // first request above the last grant, else the lowest
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request,
                                                   input logic [PORTS-1:0] last);
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] pool;
    upper = request & ~(last | (last - 1'b1));
    pool  = (upper != '0) ? upper : request;
    return pool & (~pool + 1'b1);
  endfunction

  logic [SLICES-1:0][PORTS-1:0] grant;
  logic [SLICES-1:0]            slice_idle;

  // ---------------------------------------------------------------------------
  // One arbiter, credit counter and output register a slice
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [PORTS-1:0]           request;
    logic [PORTS-1:0]           last_q;
    logic [CREDIT_W-1:0]        credits_q;
    logic                       send;
    logic                       valid_q;
    logic [PORT_W+REQ_W-1:0]    data_q;
    logic [PORT_W+REQ_W-1:0]    selected;
    logic                       data_clk;

    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign request[p] = in_valid[p] & (in_slice[p] == PORT_W'(s));
    end

    assign grant[s] = (credits_q != '0) ? round_robin(request, last_q) : '0;
    assign send     = |grant[s];

    always_comb begin
      selected = '0;
      for (int p = 0; p < PORTS; p++) begin
        selected |= {PORT_W+REQ_W{grant[s][p]}} & {PORT_W'(p), in_data[p]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q    <= '0;
        credits_q <= CREDIT_W'(LINK_CREDITS);
        valid_q   <= 1'b0;
      end else begin
        if (send) begin
          last_q <= grant[s];
        end
        credits_q <= credits_q - CREDIT_W'(send) + CREDIT_W'(link_credit[s]);
        valid_q   <= send;
      end
    end

    lme_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (send),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= selected;
    end

    assign link_valid[s] = valid_q;
    assign link_data[s]  = data_q;
    assign slice_idle[s] = !valid_q & (credits_q == CREDIT_W'(LINK_CREDITS));

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(link_credit[s] && credits_q == CREDIT_W'(LINK_CREDITS)))
          else $error("lme_req_xbar: credit returned above the limit on slice %0d", s);
      end
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // Grants back to the hash stages
  // ---------------------------------------------------------------------------
  always_comb begin
    in_grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      in_grant |= grant[s];
    end
  end

  assign idle = &slice_idle;

endmodule
