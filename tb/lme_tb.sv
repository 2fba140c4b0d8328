// -----------------------------------------------------------------------------
// lme_tb.sv : self-checking top-level testbench of lme_top
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lme_tb;

  import lme_pkg::*;
  import lme_tb_pkg::*;
  import lme_ref_pkg::*;

  localparam real    HCLK_PERIOD_NS = 2.5;
  localparam int     READY_HOLD     = 30;
  localparam int     FAIL_LIMIT     = 20;
  localparam longint STALL_CYCLES   = 20000;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  real         period_ns = 0.909;
  string       test_name = "workload";
  logic [63:0] seed      = 64'd1;
  longint      max_cycles = 200000;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns)  clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // hclk starts at an offset so that the two clocks keep no fixed phase
  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Design under test and its neighbours
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]       req_valid = '0;
  logic [PORTS-1:0]       req_ready;
  logic [PORTS*REQ_W-1:0] req_data  = '0;
  logic [PORTS-1:0]       rsp_valid;
  logic [PORTS-1:0]       rsp_ready = '1;
  logic [PORTS*RSP_W-1:0] rsp_data;

  logic [AXI_ID_W-1:0]    axi_awid;
  logic [ADDR_W-1:0]      axi_awaddr;
  logic [7:0]             axi_awlen;
  logic [2:0]             axi_awsize;
  logic [1:0]             axi_awburst;
  logic                   axi_awvalid;
  logic                   axi_awready;
  logic [AXI_DATA_W-1:0]  axi_wdata;
  logic [31:0]            axi_wstrb;
  logic                   axi_wlast;
  logic                   axi_wvalid;
  logic                   axi_wready;
  logic [AXI_ID_W-1:0]    axi_bid;
  logic [1:0]             axi_bresp;
  logic                   axi_bvalid;
  logic                   axi_bready;
  logic [AXI_ID_W-1:0]    axi_arid;
  logic [ADDR_W-1:0]      axi_araddr;
  logic [7:0]             axi_arlen;
  logic [2:0]             axi_arsize;
  logic [1:0]             axi_arburst;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [AXI_ID_W-1:0]    axi_rid;
  logic [AXI_DATA_W-1:0]  axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   axi_rlast;
  logic                   axi_rvalid;
  logic                   axi_rready;

  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  logic                   scan_en   = 1'b0;
  logic                   test_mode = 1'b0;
  logic [26:0]            scan_in   = '0;
  logic [26:0]            scan_out;

  lme_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  lme_axi_dram u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  lme_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  lme_ref_model model = new();
  lme_rng       rng   = new(64'd1);

  int           failures = 0;
  longint       cycle    = 0;
  bit           checks_on    = 1'b0;
  bit           drain_closed = 1'b0;
  longint       ready_after  = 0;
  longint       last_progress = 0;

  // configuration as programmed
  int           cfg_bits    = 8;
  int           cfg_limit   = 4;
  int           cfg_records [SLICES];

  // request queues, one ring a port, head presented on the port
  localparam int    QUEUE_DEPTH = 256;
  logic [REQ_W-1:0] ring [PORTS][QUEUE_DEPTH];
  int               ring_head  [PORTS];
  int               ring_count [PORTS];
  int               key_use [logic [63:0]];
  int               port_outstanding [PORTS];
  int               latency_expected [int];
  longint           accepted_count = 0;
  longint           answered_count = 0;
  longint           status_count [8] = '{default: 0};
  longint           window_count   = 0;
  bit               window_on      = 1'b0;
  int               rsp_ready_percent = 100;

  // response stability across back-pressure
  bit               rsp_stalled [PORTS];
  logic [RSP_W-1:0] rsp_held    [PORTS];

  // random traffic
  bit           gen_on    = 1'b0;
  int           gen_left  = 0;
  int           gen_depth = 2;
  int           gen_weight [4] = '{30, 40, 25, 5};
  logic [63:0]  pool [$];

  // rotating workload
  bit           stream_on = 1'b0;
  localparam int STREAM_KEYS = 48;
  logic [63:0]  stream_keys [PORTS*STREAM_KEYS];
  int           stream_next [PORTS];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic int total_failures();
    return failures + model.failures + u_dram.faults + u_ahb.faults;
  endfunction

  function automatic void finish_run();
    string counts;
    counts = "";
    for (int status = 0; status <= int'(ST_ERROR); status++) begin
      counts = {counts, $sformatf(" %s %0d", status_name(3'(status)), status_count[status])};
    end
    $display("TB %s: %0d core cycles, %0d requests, %0d responses, %0d AHB transfers",
             test_name, cycle, accepted_count, answered_count, u_ahb.transfers);
    $display("TB responses:%s", counts);
    $display("TB model: %0d keys with requests in flight together, %0d of them with two WRITEs or more",
             model.shared_groups, model.write_races);
    $display("TB memory: %0d write responses, %0d reads soon after a write landed, %0d errors injected, %0d malformed records",
             u_dram.write_responses, u_dram.reread_after_write, u_dram.errors_injected, u_dram.malformed_records);
    $display("FIGURE cycles %0d", cycle);
    if (total_failures() == 0) $display("BENCH PASS");
    else begin
      $display("TB %0d errors", total_failures());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("TB ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  // Port queues live in plain arrays and change only inside these functions,
  // because Verilator 5.046 misplaces push_back on an array of queues in a loop.
  function automatic logic [REQ_W-1:0] queued(input int port, input int position);
    return ring[port][(ring_head[port] + position) % QUEUE_DEPTH];
  endfunction

  function automatic void enqueue(input int port, input logic [REQ_W-1:0] word);
    if (ring_count[port] == QUEUE_DEPTH) begin
      fail($sformatf("port %0d queue overflow", port));
      return;
    end
    ring[port][(ring_head[port] + ring_count[port]) % QUEUE_DEPTH] = word;
    ring_count[port] = ring_count[port] + 1;
  endfunction

  function automatic bit tag_free(input int port, input logic [15:0] tag);
    if (model.tag_busy(port, tag)) return 1'b0;
    for (int i = 0; i < ring_count[port]; i++) begin
      if (req_tag(queued(port, i)) == tag) return 1'b0;
    end
    return 1'b1;
  endfunction

  // returns the tag, so that a test can name the request
  function automatic logic [15:0] push(input int port, input logic [63:0] key,
                                       input logic [1:0] op, input logic [43:0] pba);
    logic [15:0] tag;
    logic [63:0] word;
    do begin
      word = rng.next();
      tag  = word[15:0];
    end while (!tag_free(port, tag));
    enqueue(port, make_request(key, pba, op, tag, word[17:16]));
    if (!key_use.exists(key)) key_use[key] = 0;
    key_use[key]++;
    return tag;
  endfunction

  function automatic logic [43:0] random_pba();
    logic [63:0] word;
    word = rng.next();
    return word[43:0];
  endfunction

  function automatic bit key_free(input logic [63:0] key);
    return (!key_use.exists(key) || key_use[key] == 0) && model.known(key);
  endfunction

  function automatic logic [1:0] random_op();
    int total;
    int draw;
    total = gen_weight[0] + gen_weight[1] + gen_weight[2] + gen_weight[3];
    draw  = int'(rng.below(total));
    for (int op = 0; op < 4; op++) begin
      if (draw < gen_weight[op]) return 2'(op);
      draw -= gen_weight[op];
    end
    return OP_LOOKUP;
  endfunction

  // one random request from the pool, on a key with nothing in flight
  function automatic bit generate_one(input int port);
    logic [63:0] key;
    logic [1:0]  op;
    for (int attempt = 0; attempt < 8; attempt++) begin
      key = pool[rng.below(pool.size())];
      if (!key_free(key)) continue;
      op = random_op();
      void'(push(port, key, op, random_pba()));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // after a core reset only the requests still queued hold their keys
  function automatic void recount_keys();
    key_use.delete();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < ring_count[p]; i++) begin
        logic [63:0] key;
        key = req_key(queued(p, i));
        if (!key_use.exists(key)) key_use[key] = 0;
        key_use[key]++;
      end
      port_outstanding[p] = 0;
      rsp_stalled[p]      = 1'b0;
    end
    latency_expected.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Core-clock checks, driving and monitoring
  // ---------------------------------------------------------------------------
  function automatic void check_outputs();
    if ($isunknown({req_ready, rsp_valid, axi_awvalid, axi_wvalid, axi_arvalid,
                    axi_bready, axi_rready})) begin
      fail("a ready or valid output is unknown");
    end
    if (!rst_n) begin
      if (req_ready != '0 || rsp_valid != '0) begin
        fail($sformatf("req_ready %b rsp_valid %b during core reset", req_ready, rsp_valid));
      end
      if ({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} != '0) begin
        fail("an AXI valid or ready is high during core reset");
      end
    end else if (cycle < ready_after && req_ready != '0) begin
      fail($sformatf("req_ready %b before the configuration can have landed", req_ready));
    end
    if (drain_closed && req_ready != '0) begin
      fail($sformatf("req_ready %b while DRAIN is set", req_ready));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p] && port_outstanding[p] == 0) begin
        fail($sformatf("rsp_valid on port %0d with no request outstanding", p));
      end
      if (rsp_stalled[p] && (!rsp_valid[p] || rsp_data[RSP_W*p +: RSP_W] != rsp_held[p])) begin
        fail($sformatf("port %0d response dropped or changed under back-pressure", p));
      end
      rsp_stalled[p] = rsp_valid[p] && !rsp_ready[p];
      rsp_held[p]    = rsp_data[RSP_W*p +: RSP_W];
    end
  endfunction

  function automatic void take_response(input int port);
    request_t    request;
    logic [63:0] word;
    int          id;
    word = rsp_data[RSP_W*port +: RSP_W];
    if (!model.respond(port, word, cycle, request)) return;
    answered_count++;
    status_count[word[RS_STATUS_LO +: 3]]++;
    last_progress = cycle;
    if (window_on) window_count++;
    port_outstanding[port]--;
    if (key_use.exists(request.key)) key_use[request.key]--;
    id = port * 65536 + int'(request.tag);
    if (latency_expected.exists(id)) begin
      if (cycle - request.accepted != longint'(latency_expected[id])) begin
        fail($sformatf("port %0d %s of key %h took %0d cycles, expected exactly %0d", port,
                       op_name(request.op), request.key, cycle - request.accepted, latency_expected[id]));
      end
      latency_expected.delete(id);
    end
  endfunction

  function automatic void take_request(input int port);
    model.accept(port, queued(port, 0), cycle);
    ring_head[port]  = (ring_head[port] + 1) % QUEUE_DEPTH;
    ring_count[port] = ring_count[port] - 1;
    port_outstanding[port]++;
    accepted_count++;
  endfunction

  logic [PORTS-1:0]       next_valid;
  logic [PORTS*REQ_W-1:0] next_data;
  logic [PORTS-1:0]       next_ready;

  always @(posedge clk) begin
    cycle++;
    if (checks_on) check_outputs();

    // nothing counts before the first reset has acted
    for (int p = 0; p < PORTS && checks_on; p++) begin
      if (rsp_valid[p] && rsp_ready[p]) take_response(p);
      if (req_valid[p] && req_ready[p]) begin
        if (ring_count[p] == 0) fail($sformatf("port %0d took a request nobody sent", p));
        else take_request(p);
      end
    end

    // traffic
    for (int p = 0; p < PORTS; p++) begin
      if (stream_on) begin
        while (ring_count[p] < 4) begin
          void'(push(p, stream_keys[p * STREAM_KEYS + stream_next[p] % STREAM_KEYS], OP_LOOKUP, random_pba()));
          stream_next[p]++;
        end
      end
      while (gen_on && gen_left > 0 && ring_count[p] < gen_depth) begin
        if (!generate_one(p)) break;
        gen_left--;
      end
    end

    next_valid = '0;
    next_data  = req_data;
    for (int p = 0; p < PORTS; p++) begin
      next_valid[p] = ring_count[p] != 0;
      if (ring_count[p] != 0) next_data[REQ_W*p +: REQ_W] = queued(p, 0);
      next_ready[p] = rng.chance(rsp_ready_percent);
    end
    req_valid <= #(DRIVE_NS) next_valid;
    req_data  <= #(DRIVE_NS) next_data;
    rsp_ready <= #(DRIVE_NS) next_ready;

    // watchdogs
    if (model.idle()) last_progress = cycle;
    if (cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no response for %0d cycles with %0d requests outstanding", STALL_CYCLES,
                     model.pending.num()));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      finish_run();
    end
    if (total_failures() >= FAIL_LIMIT) finish_run();
  end

  // Inputs move DRIVE_NS after each edge. Outputs must hold still across
  // that change, since none may depend on an input through logic.
  localparam int CORE_OUT_W = PORTS * (RSP_W + 2) + 5;
  localparam int AXI_OUT_W  = 2 * (AXI_ID_W + ADDR_W + 8 + 3 + 2) + AXI_DATA_W + 32 + 1;

  logic [CORE_OUT_W-1:0] core_outputs;
  logic [AXI_OUT_W-1:0]  axi_outputs;
  logic [33:0]           fabric_outputs;

  assign core_outputs   = {req_ready, rsp_valid, rsp_data, axi_awvalid, axi_wvalid, axi_arvalid,
                           axi_bready, axi_rready};
  assign axi_outputs    = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_wdata,
                           axi_wstrb, axi_wlast, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
  assign fabric_outputs = {ahb_hrdata, ahb_hreadyout, ahb_hresp};

  always @(posedge clk) begin
    logic [$bits(core_outputs)-1:0] core_before;
    logic [$bits(axi_outputs)-1:0]  axi_before;
    #(DRIVE_NS / 2);
    core_before = core_outputs;
    axi_before  = axi_outputs;
    #(DRIVE_NS);
    if (checks_on && rst_n && (core_outputs != core_before || axi_outputs != axi_before)) begin
      fail("a core-clock output changed with an input between clock edges");
    end
  end

  always @(posedge hclk) begin
    logic [$bits(fabric_outputs)-1:0] fabric_before;
    #(DRIVE_NS / 2);
    fabric_before = fabric_outputs;
    #(DRIVE_NS);
    if (checks_on && hresetn && fabric_outputs != fabric_before) begin
      fail("an AHB output changed with an input between clock edges");
    end
  end

  // ready and valid outputs fall with the reset input, not at the next edge
  always @(negedge rst_n) begin
    #0.001;
    if (checks_on && ({req_ready, rsp_valid} != '0
                      || {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} != '0)) begin
      fail("a ready or valid output is still high just after rst_n fell");
    end
  end

  always @(negedge hresetn) begin
    #0.001;
    if (checks_on && ahb_hreadyout !== 1'b0) fail("HREADYOUT still high just after hresetn fell");
  end

  always @(posedge hclk) begin
    if (checks_on) begin
      if (!hresetn && ahb_hreadyout !== 1'b0) fail("HREADYOUT high during fabric reset");
      if (hresetn && ahb_hresp !== 1'b0) fail("HRESP not OKAY");
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    u_ahb.read(addr, data);
    if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  // sub-table and record areas: one gigabyte apart, above 4 GB for most slices
  function automatic logic [39:0] region_base(input int slice, input int region);
    return (40'(1 + 3 * slice + region) << 30) | (40'((slice + 1) * (region + 1)) << 12);
  endfunction

  function automatic logic [31:0] config_value(input int slice, input int n);
    logic [39:0] base;
    base = region_base(slice, n / 2);
    case (n)
      0, 2, 4: return {base[31:6], 6'b0};
      1, 3, 5: return {24'b0, base[39:32]};
      default: return 32'(cfg_records[slice]);
    endcase
  endfunction

  task automatic wait_configured();
    logic [31:0] status;
    do begin
      reg_read(REG_STATUS, status);
    end while (!status[1]);
  endtask

  task automatic configure(input int bits, input int limit, input int records_all, input int records_slice0);
    cfg_bits  = bits;
    cfg_limit = limit;
    foreach (cfg_records[s]) cfg_records[s] = records_all;
    cfg_records[0] = records_slice0;

    reg_write(REG_TABLE, 32'(bits) | (32'(limit) << 8));
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 7; n++) reg_write(slice_reg(s, n), config_value(s, n));
    end
    reg_write(REG_CONTROL, 32'd0);
    wait_configured();

    model.configure(bits);
    foreach (cfg_records[s]) model.records[s] = cfg_records[s];
    u_dram.bits      = bits;
    u_dram.layout_on = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      u_dram.set_region(s, 0, region_base(s, 0), 64 * (longint'(1) << bits));
      u_dram.set_region(s, 1, region_base(s, 1), 64 * (longint'(1) << bits));
      u_dram.set_region(s, 2, region_base(s, 2), 64 * longint'(cfg_records[s]));
    end
  endtask

  task automatic check_configuration(input string when);
    reg_expect(REG_TABLE, 32'(cfg_bits) | (32'(cfg_limit) << 8), {"TABLE ", when});
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 7; n++) begin
        reg_expect(slice_reg(s, n), config_value(s, n), $sformatf("slice %0d register %0d %s", s, n, when));
      end
    end
  endtask

  task automatic check_statistics(input bit with_errors);
    logic [31:0] value [8];
    longint      total [8] = '{default: 0};
    for (int s = 0; s < SLICES; s++) begin
      longint fills_low;
      longint fills_high;
      for (int c = 0; c < 8; c++) begin
        reg_read(stat_reg(s, c), value[c]);
        total[c] += longint'(value[c]);
      end
      if (value[STAT_LOOKUPS] > 32'(model.lookups[s])
          || value[STAT_LOOKUPS] < 32'(model.lookups[s] - (with_errors ? model.lookup_errors[s] : 0))) begin
        fail($sformatf("slice %0d LOOKUPS %0d, model %0d (%0d with ERROR)", s, value[STAT_LOOKUPS],
                       model.lookups[s], model.lookup_errors[s]));
      end
      if (value[STAT_HITS] != 32'(model.hits[s])) begin
        fail($sformatf("slice %0d HITS %0d, model %0d", s, value[STAT_HITS], model.hits[s]));
      end
      if (value[STAT_WRITES] != 32'(model.writes[s])) begin
        fail($sformatf("slice %0d WRITES %0d, model %0d", s, value[STAT_WRITES], model.writes[s]));
      end
      if (value[STAT_DELETES] != 32'(model.deletes[s])) begin
        fail($sformatf("slice %0d DELETES %0d, model %0d", s, value[STAT_DELETES], model.deletes[s]));
      end
      if (longint'(value[STAT_DISPLACEMENTS]) > longint'(cfg_limit) * model.inserts[s]) begin
        fail($sformatf("slice %0d DISPLACEMENTS %0d above LIMIT times %0d insertions", s,
                       value[STAT_DISPLACEMENTS], model.inserts[s]));
      end
      if (value[STAT_OVERFLOWS] != 32'(model.overflowed[s])) begin
        fail($sformatf("slice %0d OVERFLOWS %0d, model %0d OVERFLOWED", s, value[STAT_OVERFLOWS],
                       model.overflowed[s]));
      end
      if (value[STAT_MEM_ERRORS] != 32'(u_dram.reads_failed[s] + u_dram.writes_failed[s])) begin
        fail($sformatf("slice %0d MEM_ERRORS %0d, memory gave %0d", s, value[STAT_MEM_ERRORS],
                       u_dram.reads_failed[s] + u_dram.writes_failed[s]));
      end
      fills_low  = u_dram.reads_ok[s];
      fills_high = u_dram.reads_ok[s] + u_dram.reads_failed[s];
      if (longint'(value[STAT_FILLS]) < fills_low || longint'(value[STAT_FILLS]) > fills_high) begin
        fail($sformatf("slice %0d FILLS %0d, memory served %0d reads (%0d failed)", s, value[STAT_FILLS],
                       fills_high, u_dram.reads_failed[s]));
      end
    end
    $display("TB statistics: LOOKUPS %0d HITS %0d WRITES %0d DELETES %0d DISPLACEMENTS %0d OVERFLOWS %0d MEM_ERRORS %0d FILLS %0d",
             total[0], total[1], total[2], total[3], total[4], total[5], total[6], total[7]);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Both resets assert between edges with every port presenting a request.
  task automatic reset_both(input bit core_first);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    model.abandon();
    model.clear_table();
    u_dram.clear_memory();
    u_dram.clear_counts();
    u_dram.layout_on = 1'b0;
    recount_keys();
    repeat (6) @(posedge hclk);
    checks_on = 1'b1;
    if (core_first) begin
      @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      ready_after = cycle + READY_HOLD;
      repeat (20) @(posedge hclk);
    end
    #(HCLK_PERIOD_NS * 0.3);
    hresetn = 1'b1;
    if (!core_first) begin
      @(posedge clk);
      #(period_ns * 0.6);
      rst_n = 1'b1;
      ready_after = cycle + READY_HOLD;
    end
  endtask

  // core reset alone; the memory fabric goes with it
  task automatic reset_core(input bit keep_table);
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1'b0;
    model.abandon();
    if (!keep_table) begin
      model.clear_table();
      u_dram.clear_memory();
    end
    u_dram.clear_counts();
    recount_keys();
    repeat (8) @(posedge clk);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    ready_after = cycle + READY_HOLD;
  endtask

  task automatic reset_fabric();
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.45);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.3);
    hresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------------
  function automatic bit queues_empty();
    foreach (ring_count[p]) if (ring_count[p] != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle();
    while (!(queues_empty() && model.idle() && !gen_on && !stream_on)) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  task automatic run_random(input int count, input int depth);
    gen_depth = depth;
    gen_left  = count;
    gen_on    = 1'b1;
    while (gen_left > 0) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();
  endtask

  task automatic set_weights(input int lookup, input int write, input int delete, input int reserved);
    gen_weight = '{lookup, write, delete, reserved};
  endtask

  // every pool key once, spread over the ports, at most `depth` queued a port
  task automatic sweep(input logic [1:0] op, input int depth);
    int port;
    port = 0;
    foreach (pool[i]) begin
      if (!model.known(pool[i])) continue;
      while (!key_free(pool[i])) @(posedge clk);
      while (ring_count[port] >= depth) @(posedge clk);
      void'(push(port, pool[i], op, random_pba()));
      port = (port + 1) % PORTS;
    end
    wait_idle();
  endtask

  function automatic void make_pool(input int count, input int slice,
                                    input logic [23:0] t1_mask, input logic [23:0] t1_value,
                                    input logic [23:0] t2_mask, input logic [23:0] t2_value);
    bit taken [logic [63:0]];
    pool.delete();
    while (pool.size() < count) begin
      logic [63:0] key;
      key = find_key(rng, slice, t1_mask, t1_value, t2_mask, t2_value);
      if (taken.exists(key)) continue;
      taken[key] = 1'b1;
      pool.push_back(key);
    end
  endfunction

  // two requests on one key from two ports, on consecutive cycles
  task automatic race(input logic [63:0] key, input logic [1:0] first_op, input logic [1:0] second_op);
    int first_port;
    int second_port;
    first_port  = int'(rng.below(PORTS));
    second_port = (first_port + 1 + int'(rng.below(PORTS - 1))) % PORTS;
    while (!key_free(key) || ring_count[first_port] != 0 || ring_count[second_port] != 0) begin
      @(posedge clk);
    end
    void'(push(first_port, key, first_op, random_pba()));
    @(posedge clk);
    void'(push(second_port, key, second_op, random_pba()));
  endtask

  // ---------------------------------------------------------------------------
  // Drain and the table in DRAM
  // ---------------------------------------------------------------------------
  task automatic drain();
    logic [31:0] status;
    reg_write(REG_CONTROL, 32'd1);
    repeat (4) @(posedge clk);
    drain_closed = 1'b1;
    do begin
      reg_read(REG_STATUS, status);
    end while (!status[0]);
    if (!model.idle()) fail($sformatf("DRAINED with %0d requests unanswered", model.pending.num()));
    repeat (4) @(posedge clk);
    if (u_dram.busy() || {axi_awvalid, axi_wvalid, axi_arvalid} != '0) fail("AXI port busy while DRAINED");
  endtask

  // DRAINED may take the slices' walk of their empty caches after a reset
  task automatic wait_drained(input int reads);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      reg_read(REG_STATUS, status);
      if (status == 32'h0000_0003) begin
        $display("TB DRAINED read back after %0d STATUS reads", i + 1);
        return;
      end
    end
    fail($sformatf("STATUS reads %h after %0d reads, expected DRAINED and CONFIGURED", status, reads));
  endtask

  task automatic open_ports();
    drain_closed = 1'b0;
    reg_write(REG_CONTROL, 32'd0);
  endtask

  // Every key the model holds is in exactly one valid slot of its own buckets
  // or of a record, and no other key is. Returns the keys found in records.
  task automatic scan_table(output logic [63:0] chained [$]);
    int           seen [logic [63:0]];
    logic [511:0] line_data;
    chained.delete();
    foreach (u_dram.store[line]) begin
      logic [39:0] addr;
      int          region;
      int          slots;
      addr   = 40'(line) << 6;
      region = -1;
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < 3; r++) begin
          if (addr >= region_base(s, r)
              && longint'(addr - region_base(s, r)) < u_dram.region_size[s][r]) begin
            region = r;
          end
        end
      end
      if (region < 0) continue;
      line_data = u_dram.store[line];
      slots = (region == 2) ? 1 : SLOTS;
      for (int n = 0; n < slots; n++) begin
        logic [127:0] slot;
        logic [63:0]  key;
        slot = line_data[128*n +: 128];
        if (!slot[SL_VALID]) continue;
        key = slot[63:0];
        if (region == 2) chained.push_back(key);
        if (!model.known(key)) continue;
        if (!seen.exists(key)) seen[key] = 0;
        seen[key]++;
        if (!model.holds(key)) begin
          fail($sformatf("DRAM %h holds key %h that the model does not", addr, key));
        end else if (slot[SL_PBA_LO +: PBA_W] != model.stored[key]) begin
          fail($sformatf("DRAM %h holds key %h with PBA %h, model %h", addr, key,
                         slot[SL_PBA_LO +: PBA_W], model.stored[key]));
        end
      end
    end
    foreach (model.stored[key]) begin
      if (!seen.exists(key) || seen[key] != 1) begin
        fail($sformatf("key %h stored %0d times in DRAM", key, seen.exists(key) ? seen[key] : 0));
      end
    end
    $display("TB table scan: %0d keys, %0d in records", model.stored.num(), chained.size());
  endtask

  // Chain heads live only in the slice, so keys in records are not checked
  // after a core reset.
  task automatic drain_and_reset();
    logic [63:0] chained [$];
    drain();
    scan_table(chained);
    reset_core(1'b1);
    foreach (chained[i]) model.forget(chained[i]);
    wait_configured();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    logic [31:0] capability;
    longint      start;
    configure(8, 4, 1024, 1024);
    reg_read(REG_CAPABILITY, capability);
    $display("FIGURE lanes %0d", capability[3:0]);

    // port p's i-th key lives on slice (p + i) mod 6
    for (int p = 0; p < PORTS; p++) begin
      stream_next[p] = 0;
      for (int i = 0; i < STREAM_KEYS; i++) begin
        stream_keys[p * STREAM_KEYS + i] = find_key(rng, (p + i) % SLICES, '0, '0, '0, '0);
      end
    end

    // warm-up writes cache every bucket
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < STREAM_KEYS; i++) void'(push(p, stream_keys[p * STREAM_KEYS + i], OP_WRITE, random_pba()));
    end
    wait_idle();

    stream_on = 1'b1;
    repeat (300) @(posedge clk);
    window_count = 0;
    window_on    = 1'b1;
    start        = cycle;
    repeat (2000) @(posedge clk);
    window_on = 1'b0;
    $display("FIGURE lookups_per_kcycle %0d", window_count * 1000 / (cycle - start));
    stream_on = 1'b0;
    wait_idle();
  endtask

  task automatic run_random_keys();
    longint start;
    configure(8, 4, 1024, 1024);
    make_pool(288, -1, '0, '0, '0, '0);
    sweep(OP_WRITE, 4);

    set_weights(100, 0, 0, 0);
    gen_depth = 4;
    gen_left  = 1 << 30;
    gen_on    = 1'b1;
    repeat (300) @(posedge clk);
    window_count = 0;
    window_on    = 1'b1;
    start        = cycle;
    repeat (2000) @(posedge clk);
    window_on = 1'b0;
    gen_on    = 1'b0;
    $display("FIGURE random_lookups_per_kcycle %0d", window_count * 1000 / (cycle - start));
    wait_idle();
  endtask

  // buckets 0 to 7 of each sub-table only, so they fill and overflow
  task automatic run_mixed();
    logic [63:0] chained [$];
    configure(8, 2, 512, 3);
    make_pool(480, -1, 24'hF8, '0, 24'hF8, '0);
    rsp_ready_percent    = 70;
    u_dram.ready_percent = 70;
    set_weights(30, 55, 10, 5);
    run_random(2500, 2);
    check_statistics(1'b0);
    drain();
    scan_table(chained);
    open_ports();
    sweep(OP_LOOKUP, 2);
    check_statistics(1'b0);
  endtask

  task automatic run_races();
    logic [63:0] chained [$];
    logic [63:0] key;

    // full buckets: four of each sub-table a slice
    configure(8, 8, 512, 512);
    make_pool(216, -1, 24'hFC, '0, 24'hFC, '0);
    u_dram.ready_percent = 80;
    set_weights(15, 55, 30, 0);
    gen_depth = 1;
    gen_left  = 600;
    gen_on    = 1'b1;
    for (int i = 0; i < 80; i++) begin
      key = pool[rng.below(pool.size())];
      case (rng.below(5))
        0, 1:    race(key, OP_WRITE, OP_WRITE);
        2:       race(key, OP_WRITE, OP_DELETE);
        3:       race(key, OP_DELETE, OP_WRITE);
        default: race(key, OP_DELETE, OP_LOOKUP);
      endcase
      repeat (int'(rng.below(6))) @(posedge clk);
    end

    // deletes on the bucket that a write must displace from
    for (int i = 0; i < 60; i++) begin
      logic [63:0] absent;
      logic [63:0] present;
      place_t      where;
      int          port;
      absent  = pool[rng.below(pool.size())];
      present = '0;
      if (!key_free(absent) || model.holds(absent)) continue;
      where = model.place(absent);
      foreach (pool[j]) begin
        if (model.holds(pool[j]) && key_free(pool[j]) && model.place(pool[j]).slice == where.slice
            && model.place(pool[j]).index[0] == where.index[0]) present = pool[j];
      end
      if (present == '0) continue;
      port = int'(rng.below(PORTS));
      void'(push(port, absent, OP_WRITE, random_pba()));
      void'(push((port + 1) % PORTS, present, OP_DELETE, random_pba()));
      repeat (int'(rng.below(20))) @(posedge clk);
    end

    // one key, one port: order of acceptance
    for (int i = 0; i < 20; i++) begin
      int port;
      key  = pool[rng.below(pool.size())];
      port = int'(rng.below(PORTS));
      while (!key_free(key) || ring_count[port] != 0) @(posedge clk);
      void'(push(port, key, OP_WRITE, random_pba()));
      void'(push(port, key, OP_LOOKUP, random_pba()));
      void'(push(port, key, OP_DELETE, random_pba()));
      void'(push(port, key, OP_LOOKUP, random_pba()));
      void'(push(port, key, OP_WRITE, random_pba()));
    end
    while (gen_left > 0) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();
    sweep(OP_LOOKUP, 2);
    check_statistics(1'b0);
    drain();
    scan_table(chained);

    // set aliasing at BITS = 16: four buckets of one set in each of two sets
    reg_write(REG_TABLE, 32'd16 | (32'd4 << 8));
    reset_core(1'b0);
    wait_configured();
    open_ports();
    cfg_bits  = 16;
    cfg_limit = 4;
    model.configure(16);
    u_dram.bits = 16;
    for (int s = 0; s < SLICES; s++) begin
      u_dram.set_region(s, 0, region_base(s, 0), 64 * (longint'(1) << 16));
      u_dram.set_region(s, 1, region_base(s, 1), 64 * (longint'(1) << 16));
    end
    begin
      logic [63:0] aliases [$];
      bit          index_taken [longint];
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 0; set < 2; set++) begin
          int found;
          found = 0;
          while (found < 4) begin
            longint id;
            key = find_key(rng, s, 24'hFF, set ? 24'h9C : 24'h21, '0, '0);
            id  = (longint'(s) << 24) | longint'(index_mask(hash_t1(key), 5'd16));
            if (index_taken.exists(id)) continue;
            index_taken[id] = 1'b1;
            aliases.push_back(key);
            found++;
          end
        end
      end
      pool = aliases;
    end
    set_weights(35, 40, 25, 0);
    gen_depth = 1;
    gen_left  = 500;
    gen_on    = 1'b1;
    for (int i = 0; i < 30; i++) begin
      race(pool[rng.below(pool.size())], OP_WRITE, OP_WRITE);
      repeat (int'(rng.below(10))) @(posedge clk);
    end
    while (gen_left > 0) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();
    sweep(OP_LOOKUP, 2);
    drain();
    scan_table(chained);
  endtask

  // aliasing buckets re-missed while their write responses are held back
  task automatic run_held_bresp();
    logic [63:0] chained [$];
    bit          index_taken [longint];
    configure(16, 4, 512, 512);
    pool.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int set = 0; set < 2; set++) begin
        int found;
        found = 0;
        while (found < 5) begin
          logic [63:0] key;
          longint      id;
          key = find_key(rng, s, 24'hFF, set ? 24'h47 : 24'hB2, '0, '0);
          id  = (longint'(s) << 24) | longint'(index_mask(hash_t1(key), 5'd16));
          if (index_taken.exists(id)) continue;
          index_taken[id] = 1'b1;
          pool.push_back(key);
          found++;
        end
      end
    end
    u_dram.hold_cycles   = 400;
    u_dram.ready_percent = 80;
    set_weights(30, 50, 20, 0);
    gen_depth = 1;
    gen_left  = 400;
    gen_on    = 1'b1;
    for (int i = 0; i < 10; i++) begin
      race(pool[rng.below(pool.size())], OP_WRITE, OP_WRITE);
      repeat (int'(rng.below(40))) @(posedge clk);
    end
    while (gen_left > 0) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();
    sweep(OP_LOOKUP, 2);
    u_dram.hold_cycles = 0;
    drain();
    scan_table(chained);
    check_statistics(1'b0);
  endtask

  // errors after a drain and core reset, so every step fetches its bucket
  task automatic run_mem_errors();
    logic [63:0] chained [$];
    logic [63:0] keys [$];
    configure(8, 2, 512, 512);
    make_pool(480, -1, 24'hF8, '0, 24'hF8, '0);
    set_weights(10, 85, 5, 0);
    run_random(500, 2);
    u_dram.ready_percent = 70;

    // A drain and core reset leave every bucket cold, so displacement steps
    // fetch their buckets while errors are injected.
    for (int round = 0; round < 2; round++) begin
      drain_and_reset();
      open_ports();
      model.allow_errors(cycle, longint'(1) << 62);
      u_dram.inject = 1'b1;

      // first WRITEs of absent keys, while the buckets are still cold
      keys = pool;
      pool.delete();
      foreach (keys[i]) if (!model.holds(keys[i])) pool.push_back(keys[i]);
      set_weights(0, 100, 0, 0);
      run_random(60, 1);
      pool = keys;

      set_weights(15, 70, 15, 0);
      run_random(240, 2);
      drain();
      u_dram.inject = 1'b0;
      model.error_until = cycle;
      scan_table(chained);
      check_statistics(1'b1);
      open_ports();
    end

    sweep(OP_LOOKUP, 2);
    drain();
    scan_table(chained);
    if (u_dram.first_error_cycle < 0) fail("no memory error was injected");
  endtask

  task automatic run_resets();
    configure(16, 4, 512, 512);
    make_pool(150, -1, '0, '0, '0, '0);
    set_weights(40, 40, 20, 0);

    // fabric reset alone, then a read in the first cycle after it
    gen_depth = 2;
    gen_left  = 1 << 30;
    gen_on    = 1'b1;
    repeat (400) @(posedge clk);
    reset_fabric();
    reg_expect(REG_TABLE, 32'(cfg_bits) | (32'(cfg_limit) << 8), "TABLE after hresetn");
    check_configuration("after hresetn");
    repeat (200) @(posedge clk);

    // core reset alone with fills in flight; requests wait on every port
    reset_core(1'b0);
    reg_expect(REG_TABLE, 32'(cfg_bits) | (32'(cfg_limit) << 8), "TABLE after rst_n");
    check_configuration("after rst_n");
    repeat (600) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();
    check_statistics(1'b0);

    // both resets, the core released first: every register back to its reset value
    reset_both(1'b1);
    reg_expect(REG_TABLE, 32'h0000_0408, "TABLE after both resets");
    reg_expect(REG_CONTROL, 32'd0, "CONTROL after both resets");
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 7; n++) begin
        reg_expect(slice_reg(s, n), 32'd0, $sformatf("slice %0d register %0d after both resets", s, n));
      end
    end
    wait_configured();
    reg_expect(REG_STATUS, 32'h0000_0002, "STATUS after both resets");
    configure(16, 4, 512, 512);
    gen_left = 300;
    gen_on   = 1'b1;
    while (gen_left > 0) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();
  endtask

  task automatic run_drain_reset();
    logic [63:0] chained [$];
    configure(12, 4, 512, 512);
    make_pool(300, -1, '0, '0, '0, '0);
    rsp_ready_percent = 80;
    set_weights(30, 50, 20, 0);
    run_random(800, 2);

    // a request on every port while drained, and across the core reset
    drain();
    scan_table(chained);
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] key;
      do key = pool[rng.below(pool.size())]; while (!key_free(key));
      void'(push(p, key, OP_LOOKUP, random_pba()));
    end
    repeat (50) @(posedge clk);
    reset_core(1'b1);
    foreach (chained[i]) model.forget(chained[i]);
    wait_configured();
    reg_expect(REG_CONTROL, 32'd1, "CONTROL after rst_n");
    wait_drained(300);
    check_configuration("after rst_n");
    repeat (50) @(posedge clk);
    open_ports();

    run_random(800, 2);
    sweep(OP_LOOKUP, 2);
    check_statistics(1'b0);
    drain();
    scan_table(chained);
  endtask

  task automatic run_bulk_writes();
    logic [63:0] chained [$];
    longint      start;
    configure(8, 8, 1024, 1024);
    make_pool(1200, -1, 24'hE0, '0, 24'hE0, '0);
    start = cycle;
    sweep(OP_WRITE, 16);
    $display("FIGURE bulk_writes_per_kcycle %0d", longint'(pool.size()) * 1000 / (last_progress - start));
    check_statistics(1'b0);
    drain();
    scan_table(chained);
  endtask

  // isolated hits: four keys fill bucket 1, the fifth goes to bucket 2
  task automatic run_latency();
    logic [63:0] keys [SLICES][5];
    logic [15:0] tag;
    configure(8, 4, 64, 64);
    for (int s = 0; s < SLICES; s++) begin
      logic [23:0] index;
      index = 24'(rng.below(256));
      for (int k = 0; k < 5; k++) keys[s][k] = find_key(rng, s, 24'hFF, index, '0, '0);
      for (int k = 0; k < 5; k++) begin
        void'(push(s, keys[s][k], OP_WRITE, random_pba()));
        wait_idle();
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 5; k++) begin
        int port;
        port = (s + k) % PORTS;
        tag  = push(port, keys[s][k], OP_LOOKUP, random_pba());
        latency_expected[port * 65536 + int'(tag)] = (k < 4) ? 13 : 14;
        wait_idle();
      end
    end
    if (latency_expected.num() != 0) fail("a latency check was never reached");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unmapped [$] = '{12'h010, 12'h0FC, 12'h11C, 12'h1C0, 12'h1FC, 12'h2C0, 12'h3FC, 12'hFFC};

    // reset values, after the reset at the start of the run
    reg_read(REG_CAPABILITY, data);
    if (!(data[3:0] inside {4'd1, 4'd2}) || data[7:4] != 4'd6 || data[15:8] != 8'd32
        || data[19:16] != 4'd8 || data[31:20] != '0) begin
      fail($sformatf("CAPABILITY reads %h", data));
    end
    reg_expect(REG_CONTROL, 32'd0, "CONTROL reset");
    reg_expect(REG_TABLE, 32'h0000_0408, "TABLE reset");
    wait_configured();
    reg_expect(REG_STATUS, 32'h0000_0002, "STATUS reset");
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 7; n++) reg_expect(slice_reg(s, n), 32'd0, $sformatf("slice %0d register %0d reset", s, n));
      for (int c = 0; c < 8; c++) reg_expect(stat_reg(s, c), 32'd0, $sformatf("slice %0d counter %0d reset", s, c));
    end

    // writable bits
    reg_write(REG_TABLE, 32'hFFFF_FFFF);
    reg_read(REG_TABLE, data);
    if (data != 32'h0000_0818 && data != 32'h0000_0F1F) fail($sformatf("TABLE after all ones reads %h", data));
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 7; n++) reg_write(slice_reg(s, n), 32'hFFFF_FFFF);
      for (int n = 0; n < 7; n++) begin
        reg_expect(slice_reg(s, n), (n == 6) ? 32'h000F_FFFF : (n % 2 == 0) ? 32'hFFFF_FFC0 : 32'h0000_00FF,
                   $sformatf("slice %0d register %0d all ones", s, n));
      end
    end

    // a distinct value in every register finds each address decoded
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 7; n++) reg_write(slice_reg(s, n), 32'h1234_5678 ^ (32'(s * 7 + n) * 32'h0009_3A41));
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 7; n++) begin
        logic [31:0] written;
        logic [31:0] mask;
        written = 32'h1234_5678 ^ (32'(s * 7 + n) * 32'h0009_3A41);
        mask    = (n == 6) ? 32'h000F_FFFF : (n % 2 == 0) ? 32'hFFFF_FFC0 : 32'h0000_00FF;
        reg_expect(slice_reg(s, n), written & mask, $sformatf("slice %0d register %0d pattern", s, n));
      end
    end

    // the table size and limit clamp
    reg_write(REG_TABLE, 32'h0000_0903);
    reg_read(REG_TABLE, data);
    if (data != 32'h0000_0808 && data != 32'h0000_0903) fail($sformatf("TABLE clamped reads %h", data));

    // writes that must change nothing
    reg_write(REG_TABLE, 32'h0000_0610);
    u_ahb.stray_write(REG_TABLE, 32'h0000_0314, 1'b0, 2'b10);
    u_ahb.stray_write(REG_TABLE, 32'h0000_0314, 1'b1, 2'b00);
    reg_expect(REG_TABLE, 32'h0000_0610, "TABLE after writes to another slave and IDLE");
    reg_write(REG_CAPABILITY, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(stat_reg(3, 2), 32'hFFFF_FFFF);
    reg_read(REG_CAPABILITY, data);
    if (data[7:4] != 4'd6) fail("CAPABILITY changed by a write");
    reg_expect(stat_reg(3, 2), 32'd0, "WRITES counter after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end

    // drain and CONTROL
    reg_write(REG_CONTROL, 32'd1);
    reg_expect(REG_CONTROL, 32'd1, "CONTROL set");
    do reg_read(REG_STATUS, data); while (!data[0]);
    reg_expect(REG_STATUS, 32'h0000_0003, "STATUS drained");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'd0, "CONTROL cleared");

    // statistics against the model
    configure(8, 2, 256, 256);
    make_pool(240, -1, 24'hF0, '0, 24'hF0, '0);
    rsp_ready_percent = 85;
    set_weights(35, 40, 20, 5);
    run_random(1200, 2);
    check_statistics(1'b0);
    check_configuration("after traffic");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    rng = new(seed);
    foreach (port_outstanding[p]) begin
      ring_head[p]        = 0;
      ring_count[p]       = 0;
      port_outstanding[p] = 0;
      rsp_stalled[p]      = 1'b0;
      rsp_held[p]         = '0;
      stream_next[p]      = 0;
    end
    foreach (cfg_records[s]) cfg_records[s] = 0;
    $display("TB run %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    reset_both(1'b0);

    case (test_name)
      "workload":    run_workload();
      "random_keys": run_random_keys();
      "mixed":       run_mixed();
      "r1_races":    run_races();
      "held_bresp":  run_held_bresp();
      "mem_errors":  run_mem_errors();
      "resets":      run_resets();
      "drain_reset": run_drain_reset();
      "bulk_writes": run_bulk_writes();
      "latency":     run_latency();
      "registers":   run_registers();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
