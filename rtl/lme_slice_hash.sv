// -----------------------------------------------------------------------------
// lme_slice_hash.sv : steering hash stage of one request port
// -----------------------------------------------------------------------------

module lme_slice_hash
  import lme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [REQ_W-1:0]  in_data,

  output logic              out_valid,
  input  logic              out_grant,
  output logic [REQ_W-1:0]  out_data,
  output logic [PORT_W-1:0] out_slice
);

  logic              ready_q;
  logic              main_valid;
  logic              skid_valid;
  logic [REQ_W-1:0]  main_data;
  logic [PORT_W-1:0] main_slice;
  logic [REQ_W-1:0]  skid_data;
  logic [PORT_W-1:0] skid_slice;
  logic [PORT_W-1:0] in_slice;
  logic              accept;
  logic              main_free;
  logic              main_load;
  logic              skid_load;
  logic              main_valid_next;
  logic              skid_valid_next;
  logic              main_clk;
  logic              skid_clk;

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  // The skid keeps the crossbar grant out of the port register's load
  // enable. It fills only when the crossbar holds this stage, so an
  // uncontended request still leaves at edge 1.
  assign in_ready  = ready_q;
  assign accept    = in_valid & ready_q;
  assign main_free = !main_valid | out_grant;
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
      ready_q    <= !skid_valid_next;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Request and slice number
  // ---------------------------------------------------------------------------
  assign in_slice = slice_of(req_key(in_data));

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
    main_data  <= skid_valid ? skid_data : in_data;
    main_slice <= skid_valid ? skid_slice : in_slice;
  end

  always_ff @(posedge skid_clk) begin
    skid_data  <= in_data;
    skid_slice <= in_slice;
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;
  assign out_slice = main_slice;

endmodule
