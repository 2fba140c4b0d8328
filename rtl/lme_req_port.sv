// -----------------------------------------------------------------------------
// lme_req_port.sv : request port register and skid buffer
// -----------------------------------------------------------------------------

module lme_req_port
  import lme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [REQ_W-1:0] out_data,

  output logic             idle
);

  logic             ready_q;
  logic             main_valid;
  logic             skid_valid;
  logic [REQ_W-1:0] main_data;
  logic [REQ_W-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  // ready_q is low whenever the skid holds a request, so accept and
  // skid_valid are never high together.
  assign req_ready = ready_q & rst_n;
  assign accept    = req_valid & ready_q;
  assign main_free = !main_valid | out_ready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & !main_free;

  assign main_valid_next = main_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = !main_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= !skid_valid_next & open;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register and skid
  // ---------------------------------------------------------------------------
  lme_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  lme_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : req_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= req_data;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;
  assign idle      = !main_valid & !skid_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(accept && skid_valid))
        else $error("lme_req_port: request accepted while the skid is full");
    end
  end
`endif

endmodule
