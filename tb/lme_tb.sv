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

  // cycle and status of the last response of each port and tag
  longint           answered_at     [int];
  logic [2:0]       answered_status [int];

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
    if (!model.known(key)) return 1'b0;
    if (!key_use.exists(key)) return 1'b1;
    return key_use[key] == 0;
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
    answered_at[id]     = cycle;
    answered_status[id] = word[RS_STATUS_LO +: 3];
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

  // read data rate
  // Read beats and write responses share a slice's link credits. A beat
  // taken after eight cycles with neither finds every credit back. Unless a
  // write response comes in with it or just behind it, rready must then be
  // high again two edges later, for one beat every two cycles.
  localparam int R_QUIET = 8;

  longint link_last_taken = -100;
  longint r_check_at      = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_last_taken = -100;
      r_check_at      = -1;
    end else begin
      if (checks_on && cycle == r_check_at && !axi_rready) begin
        fail("axi_rready low two cycles after a read beat taken with every credit free");
      end
      if (axi_rvalid && axi_rready && cycle - link_last_taken > R_QUIET) r_check_at = cycle + 2;
      if (axi_bvalid && axi_bready) r_check_at = -1;
      if ((axi_rvalid && axi_rready) || (axi_bvalid && axi_bready)) link_last_taken = cycle;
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

  // HREADYOUT is high from the fall of hresetn, so that a shared bus never stalls
  always @(negedge hresetn) begin
    #0.001;
    if (checks_on && ahb_hreadyout !== 1'b1) fail("HREADYOUT not high just after hresetn fell");
  end

  always @(posedge hclk) begin
    if (checks_on) begin
      if (!hresetn && ahb_hreadyout !== 1'b1) fail("HREADYOUT low during fabric reset");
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
    foreach (cfg_records[s]) model.records[s] = (cfg_records[s] > HEAD_RECORDS) ? cfg_records[s] - HEAD_RECORDS : 0;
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
  function automatic void core_reset_taken(input bit keep_table);
    model.abandon();
    if (!keep_table) begin
      model.clear_table();
      u_dram.clear_memory();
    end
    u_dram.clear_counts();
    recount_keys();
  endfunction

  task automatic reset_core(input bit keep_table);
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1'b0;
    core_reset_taken(keep_table);
    repeat (8) @(posedge clk);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    ready_after = cycle + READY_HOLD;
  endtask

  // A core reset pulse of 50 ps just after an hclk edge and just before a
  // clk edge. The synchronized reset then ends within 2.5 ns, between two
  // hclk edges, so the fabric side sees it only as CONFIGURED falling.
  real last_clk_rise = 0.0;

  always @(posedge clk) last_clk_rise = $realtime;

  task automatic reset_core_short();
    real phase;
    do begin
      @(posedge hclk);
      phase = last_clk_rise + period_ns - $realtime;
    end while (phase < 0.15 || phase > 0.6);
    #(phase - 0.1);
    rst_n = 1'b0;
    core_reset_taken(1'b0);
    #0.05;
    rst_n = 1'b1;
    ready_after = cycle + READY_HOLD;
  endtask

  // In test mode rst_n drives the core directly, so every part of it leaves
  // reset at the first edge after the pin rises. The AXI readies then rise
  // at that edge, their hold registers being empty. test_mode falls only
  // after the synchronizers have released too, or the core would go back
  // into reset.
  task automatic reset_core_test_mode();
    @(posedge clk);
    #(period_ns * 0.35);
    test_mode = 1'b1;
    rst_n     = 1'b0;
    core_reset_taken(1'b0);
    repeat (8) @(posedge clk);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    ready_after = cycle + READY_HOLD;
    @(posedge clk);
    #(DRIVE_NS);
    if (axi_rready !== 1'b1 || axi_bready !== 1'b1) begin
      fail($sformatf("test mode: rready %b bready %b after the first edge out of reset",
                     axi_rready, axi_bready));
    end
    repeat (6) @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b0;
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
    longint      start;
    reg_write(REG_CONTROL, 32'd1);
    repeat (4) @(posedge clk);
    drain_closed = 1'b1;
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while (!status[0] && cycle - start < STALL_CYCLES);
    if (!status[0]) begin
      fail($sformatf("DRAINED still 0 after %0d cycles", STALL_CYCLES));
      finish_run();
    end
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
  // or of a record reached from its set's head, and no other key is.
  task automatic scan_table();
    int           seen [logic [63:0]];
    int           in_chains;
    logic [511:0] line_data;
    in_chains = 0;
    foreach (u_dram.store[line]) begin
      logic [39:0] addr;
      int          region;
      addr   = 40'(line) << 6;
      region = -1;
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < 2; r++) begin
          if (addr >= region_base(s, r)
              && longint'(addr - region_base(s, r)) < u_dram.region_size[s][r]) begin
            region = r;
          end
        end
      end
      if (region < 0) continue;
      line_data = u_dram.store[line];
      for (int n = 0; n < SLOTS; n++) begin
        if (line_data[128*n + SL_VALID]) count_slot(addr, line_data[128*n +: 128], seen);
      end
    end

    // chains from the head area
    for (int s = 0; s < SLICES; s++) begin
      if (cfg_records[s] <= HEAD_RECORDS) continue;
      for (int k = 0; k < HEAD_RECORDS; k++) begin
        logic [511:0] heads;
        heads = u_dram.peek(region_base(s, 2) + 40'(64 * k));
        for (int h = 0; h < 8; h++) begin
          int          set;
          int          walked;
          logic [34:0] link;
          set  = 8 * k + h;
          link = heads[128 * (h / 2) + 64 * (h % 2) +: 35];
          walked = 0;
          while (link[34]) begin
            logic [39:0]  addr;
            logic [511:0] record;
            int           r;
            addr = {link[33:0], 6'b0};
            r    = u_dram.record_number(s, addr);
            if (r < HEAD_RECORDS || walked > cfg_records[s]) begin
              fail($sformatf("chain of slice %0d set %0d reaches %h, not a chain record, or loops", s, set, addr));
              break;
            end
            record = u_dram.peek(addr);
            if (record[SL_VALID]) begin
              place_t where;
              where = model.place(record[63:0]);
              if (where.slice != s || int'(where.index[0][7:0]) != set) begin
                fail($sformatf("record %h in the chain of slice %0d set %0d holds key %h of slice %0d set %0d",
                               addr, s, set, record[63:0], where.slice, where.index[0][7:0]));
              end
              count_slot(addr, record[127:0], seen);
              in_chains++;
            end
            link = record[128 +: 35];
            walked++;
          end
        end
      end
    end

    foreach (model.stored[key]) begin
      if (!seen.exists(key)) fail($sformatf("key %h is not in DRAM", key));
      else if (seen[key] != 1) fail($sformatf("key %h stored %0d times in DRAM", key, seen[key]));
    end
    $display("TB table scan: %0d keys, %0d in chains", model.stored.num(), in_chains);
  endtask

  function automatic void count_slot(input logic [39:0] addr, input logic [127:0] slot, ref int seen [logic [63:0]]);
    logic [63:0] key;
    key = slot[63:0];
    if (!model.known(key)) return;
    if (!seen.exists(key)) seen[key] = 0;
    seen[key]++;
    if (!model.holds(key)) begin
      fail($sformatf("DRAM %h holds key %h that the model does not", addr, key));
    end else if (slot[SL_PBA_LO +: PBA_W] != model.stored[key]) begin
      fail($sformatf("DRAM %h holds key %h with PBA %h, model %h", addr, key, slot[SL_PBA_LO +: PBA_W],
                     model.stored[key]));
    end
  endfunction

  // keys in chains survive, because the slices read their heads back
  task automatic drain_and_reset();
    drain();
    scan_table();
    reset_core(1'b1);
    wait_configured();
  endtask

  // After a core reset without a completed drain the table is initialised
  // again, and every slice must read the zeroed head area once more.
  task automatic reload_heads();
    for (int s = 0; s < SLICES; s++) reg_write(slice_reg(s, 6), config_value(s, 6));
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
    configure(8, 2, 512, 35);
    make_pool(480, -1, 24'hF8, '0, 24'hF8, '0);
    rsp_ready_percent    = 70;
    u_dram.ready_percent = 70;
    set_weights(30, 55, 10, 5);
    run_random(1800, 2);

    // DRAIN cleared while the walks write back, then traffic that misses
    reg_write(REG_CONTROL, 32'd1);
    repeat (40) @(posedge clk);
    open_ports();
    run_random(400, 2);

    check_statistics(1'b0);
    drain();
    scan_table();
    open_ports();
    sweep(OP_LOOKUP, 2);
    check_statistics(1'b0);
  endtask

  task automatic run_races();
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
    scan_table();

    // Set aliasing at BITS = 16, four buckets of one set in each of two sets.
    // The table is initialised only after the resend, so the slices first
    // load the old heads and must load the zeroed ones after OVF_RECORDS.
    reg_write(REG_TABLE, 32'd16 | (32'd4 << 8));
    reset_core(1'b1);
    wait_configured();
    model.clear_table();
    u_dram.clear_memory();
    reload_heads();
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
    scan_table();
  endtask

  // aliasing buckets re-missed while their write responses are held back
  task automatic run_held_bresp();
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
    scan_table();
    check_statistics(1'b0);
  endtask

  // errors after a drain and core reset, so every step fetches its bucket
  task automatic run_mem_errors();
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
      scan_table();
      check_statistics(1'b1);
      open_ports();
    end

    sweep(OP_LOOKUP, 2);
    drain();
    scan_table();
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
    reload_heads();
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

    // resend on CONFIGURED low (Ouessant-LME specification, 3.7)
    reset_core_short();
    begin
      logic [31:0] status;
      int          reads;
      reads = 0;
      do begin
        reg_read(REG_STATUS, status);
        reads++;
      end while (!status[1] && reads < 200);
      if (!status[1]) begin
        fail("CONFIGURED still 0 after 200 STATUS reads following a short rst_n");
        finish_run();
      end
    end
    reload_heads();
    check_configuration("after a short rst_n");
    gen_left = 200;
    gen_on   = 1'b1;
    while (gen_left > 0) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();

    // core reset in test mode, with traffic before and after
    gen_left = 1 << 30;
    gen_on   = 1'b1;
    repeat (300) @(posedge clk);
    reset_core_test_mode();
    reload_heads();
    check_configuration("after rst_n in test mode");
    repeat (400) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();

    cases_fabric_rules();
    case_unseen_reset();
  endtask

  // Unseen reset: in test mode rst_n drives the core directly, and a pulse
  // across one clk edge and no hclk edge resets the core while the fabric
  // side never samples it. Only CONFIGURED low can then start the resend,
  // which must end with CONFIGURED 1 and the configuration read back.
  task automatic case_unseen_reset();
    real phase;
    wait_idle();
    @(posedge clk);
    #(DRIVE_NS);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    do begin
      @(posedge hclk);
      phase = last_clk_rise + period_ns - $realtime;
    end while (phase < 0.5 || phase > 1.5);
    #(phase - 0.2);
    rst_n = 1'b0;
    core_reset_taken(1'b0);
    #0.5;
    rst_n = 1'b1;
    ready_after = cycle + READY_HOLD;
    repeat (10) @(posedge hclk);
    #(DRIVE_NS);
    test_mode = 1'b0;
    wait_configured();
    reload_heads();
    check_configuration("after a core reset that the fabric side did not see");
    gen_left = 200;
    gen_on   = 1'b1;
    while (gen_left > 0) @(posedge clk);
    gen_on = 1'b0;
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Cases of the reset, AHB and crossing rules (run in test=resets)
  // ---------------------------------------------------------------------------
  // BEGIN fabric-rule cases
  // ---------------------------------------------------------------------------
  // AHB port monitor
  // ---------------------------------------------------------------------------
  // HREADYOUT is also HREADY on this bus, so an address phase is taken at
  // every edge with HREADYOUT high. fabric_edges counts the hclk edges since
  // hresetn rose, 0 for an edge with hresetn low.
  int fabric_edges        = 0;
  bit ahb_waiting         = 1'b0;
  int ahb_taken_edge      = 0;
  int ahb_wait_count      = 0;
  bit ahb_status_read     = 1'b0;
  bit ahb_reset_seen      = 1'b0;
  int idle_waits          = 0;
  int reset_waits         = 0;
  int status_unconfigured = 0;

  always @(negedge hresetn) begin
    fabric_edges   = 0;
    ahb_reset_seen = 1'b1;
  end

  always @(posedge hclk) begin
    int this_edge;
    if (hresetn && fabric_edges < 1000) fabric_edges++;
    this_edge = hresetn ? fabric_edges : 0;

    // wait states only in a NONSEQ or SEQ data phase, two at most after an
    // address phase taken in reset
    if (checks_on && hresetn && ahb_hreadyout !== 1'b1) begin
      ahb_wait_count++;
      if (!ahb_waiting) idle_waits++;
      else if (ahb_taken_edge == 0 && ahb_wait_count > 2) reset_waits++;
    end

    // STATUS is answered only while the core is configured
    if (checks_on && hresetn && ahb_hreadyout === 1'b1 && ahb_waiting && ahb_status_read
        && ahb_taken_edge > 0 && !ahb_reset_seen && ahb_hrdata[1] !== 1'b1) begin
      status_unconfigured++;
    end

    if (ahb_hreadyout === 1'b1) begin
      ahb_waiting     = ahb_hsel && ahb_htrans[1];
      ahb_taken_edge  = this_edge;
      ahb_wait_count  = 0;
      ahb_status_read = !ahb_hwrite && ahb_haddr == REG_STATUS;
      ahb_reset_seen  = 1'b0;
    end
  end

  function automatic logic [31:0] table_value(input int limit);
    return 32'(cfg_bits) | (32'(limit) << 8);
  endfunction

  // Delays a reset pulse that would fall within 10 ps of a clock edge, or
  // while the bench checks that outputs hold still after the edge, since a
  // reset clears them at once.
  task automatic clear_of_checks(input real last_rise, input real period);
    real phase;
    phase = $realtime - last_rise;
    while (phase >= period) phase -= period;
    if (phase < 0.01 || phase > period - 0.01) #0.02;
    else if (phase > DRIVE_NS / 2.0 - 0.01 && phase < 1.5 * DRIVE_NS + 0.01) #(1.5 * DRIVE_NS + 0.02 - phase);
  endtask

  // ---------------------------------------------------------------------------
  // Transfers around a fabric reset
  // ---------------------------------------------------------------------------
  // Reset idle and Release idle: IDLE with HSEL high through 20 reset cycles
  // and the 8 cycles after hresetn rises
  task automatic case_reset_idle();
    int low_in_reset;
    int low_after;
    @(posedge hclk);
    u_ahb.idle(1'b1);
    #(HCLK_PERIOD_NS * 0.45 - DRIVE_NS);
    hresetn = 1'b0;
    low_in_reset = 0;
    repeat (20) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1) low_in_reset++;
    end
    #(HCLK_PERIOD_NS * 0.3);
    hresetn = 1'b1;
    low_after = 0;
    repeat (8) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1) low_after++;
    end
    u_ahb.idle(1'b0);
    if (low_in_reset != 0) begin
      fail($sformatf("case Reset idle: HREADYOUT low at %0d of 20 hclk edges with hresetn low and IDLE transfers, it must be high in reset (AHB, interface 7.1)",
                     low_in_reset));
    end
    if (low_after != 0) begin
      fail($sformatf("case Release idle: HREADYOUT low at %0d of the 8 hclk edges after hresetn rose, in data phases of IDLE transfers, which get a zero-wait OKAY (AHB, interface 7.1)",
                     low_after));
    end
    check_configuration("after case Reset idle");
  endtask

  // Reset transfer: a TABLE write taken at the last edge before hresetn
  // rises, which AHB does not allow. It ends after two wait states at most
  // and has no effect. hresetn rises around the write, which would otherwise
  // wait for ever on a block that holds HREADYOUT low in reset.
  task automatic case_reset_transfer();
    int waits;
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.45);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    waits = u_ahb.wait_states;
    fork
      reg_write(REG_TABLE, table_value(5));
      begin
        @(posedge hclk);
        #(HCLK_PERIOD_NS * 0.3);
        hresetn = 1'b1;
      end
    join
    if (u_ahb.wait_states - waits > 2) begin
      fail($sformatf("case Reset transfer: TABLE write taken with hresetn low had %0d wait states, at most 2 allowed (interface 7.1)",
                     u_ahb.wait_states - waits));
    end
    reg_expect(REG_TABLE, table_value(cfg_limit),
               "case Reset transfer: TABLE, after a write taken with hresetn low that must have no effect,");
  endtask

  // Release transfer: a TABLE write taken at the given edge after hresetn
  // rose is held until the logic is ready and served
  task automatic release_write(input int edge_number, input int limit);
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.45);
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.3);
    hresetn = 1'b1;
    repeat (edge_number - 1) @(posedge hclk);
    reg_write(REG_TABLE, table_value(limit));
    reg_expect(REG_TABLE, table_value(limit),
               $sformatf("case Release transfer: TABLE, after a write taken at edge %0d after hresetn rose,", edge_number));
    reg_write(REG_TABLE, table_value(cfg_limit));
  endtask

  task automatic case_release_transfers();
    release_write(1, 6);
    release_write(2, 7);
    release_write(3, 3);
    check_configuration("after case Release transfer");
  endtask

  // Fabric pulse: hresetn pulses of 50 ps to 4 ns during traffic, each at a
  // later point of a STATUS read or of a TABLE write to LIMIT 3. A cut write
  // may have landed in the core or not, so TABLE may hold either LIMIT.
  task automatic case_fabric_pulses();
    real widths [5];
    widths = '{0.05, 0.3, 1.0, 2.5, 4.0};
    gen_left = 1 << 30;
    gen_on   = 1'b1;
    for (int i = 0; i < 10; i++) begin
      logic [31:0] word;
      real         start;
      real         offset;
      @(posedge hclk);
      start = $realtime;
      fork
        if (i % 2) reg_write(REG_TABLE, table_value(3));
        else reg_read(REG_STATUS, word);
        begin
          #(0.2 + 2.3 * i);
          clear_of_checks(start, HCLK_PERIOD_NS);
          offset = $realtime - start;
          hresetn = 1'b0;
          #(widths[i % 5]);
          hresetn = 1'b1;
        end
      join
      reg_read(REG_TABLE, word);
      if (word != table_value(cfg_limit) && !(i % 2 && word == table_value(3))) begin
        fail($sformatf("case Fabric pulse: TABLE reads %h after an hresetn pulse of %0.2f ns %0.1f ns into a %s",
                       word, widths[i % 5], offset, i % 2 ? "TABLE write" : "STATUS read"));
      end
      reg_write(REG_TABLE, table_value(cfg_limit));
      check_configuration($sformatf("after an hresetn pulse of %0.2f ns", widths[i % 5]));
    end
    gen_on = 1'b0;
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Short core resets against the crossing
  // ---------------------------------------------------------------------------
  real pulse_width   = 0.0;
  real pulse_offset  = 0.0;
  bit  region_watch  = 1'b0;
  int  region_misses = 0;

  always @(posedge clk) begin
    longint offset;
    if (region_watch && rst_n && axi_arvalid && axi_arready
        && u_dram.region_of(axi_arid, axi_araddr, offset) < 0) begin
      if (region_misses == 0) begin
        fail($sformatf("case Resend pulse: slice %0d reads %h, outside every region configured for it, after an rst_n pulse of %0.3f ns %0.1f ns into the resend, so an access from before the reset was carried out after it (interface 8.2)",
                       axi_arid[AXI_ID_W-1 -: PORT_W], axi_araddr, pulse_width, pulse_offset));
      end
      region_misses++;
    end
  end

  // The read-rate check is cleared by hand, because it sees a reset only
  // when rst_n is low at a clk edge.
  task automatic pulse_core(input real width);
    clear_of_checks(last_clk_rise, period_ns);
    pulse_width = width;
    rst_n = 1'b0;
    core_reset_taken(1'b0);
    r_check_at      = -1;
    link_last_taken = -100;
    #(width);
    rst_n = 1'b1;
    ready_after = cycle + READY_HOLD;
  endtask

  // one STATUS read, which waits for the resend
  task automatic read_configured(input string name, input real limit_ns, output real taken);
    logic [31:0] status;
    real         start;
    start = $realtime;
    reg_read(REG_STATUS, status);
    taken = $realtime - start;
    if (status !== 32'h0000_0002) begin
      fail($sformatf("%s: STATUS reads %h, expected CONFIGURED alone", name, status));
    end
    if (limit_ns > 0.0 && taken > limit_ns) begin
      fail($sformatf("%s: CONFIGURED read 1 only after %0.1f ns, limit %0.1f ns", name, taken, limit_ns));
    end
  endtask

  real resend_ns = 0.0;

  task automatic measure_resend();
    @(posedge clk);
    #(period_ns * 0.35);
    pulse_core(period_ns);
    read_configured("resend", 0.0, resend_ns);
    $display("TB resend after a core reset: %0.1f ns", resend_ns);
  endtask

  // Read pulse: a short core reset at each offset from the start of a STATUS
  // or FILLS read. A read that ends before a resend could have ended was
  // answered by the core before the reset, so FILLS cannot have fallen.
  task automatic case_read_pulses(input real step);
    real         widths [3];
    real         span;
    real         taken;
    logic [31:0] word;
    int          trial;
    widths = '{0.3, period_ns, 2.0 * period_ns};

    // an undisturbed read sets the span
    @(posedge hclk);
    span = $realtime;
    reg_read(REG_STATUS, word);
    span = $realtime - span + HCLK_PERIOD_NS;

    for (trial = 0; trial * step < span; trial++) begin
      logic [11:0] addr;
      logic [31:0] previous;
      real         offset;
      real         pulse_at;
      real         done_at;
      offset = trial * step;
      read_configured("case Read pulse", 3.0 * resend_ns, taken);
      addr = trial % 2 ? stat_reg(0, STAT_FILLS) : REG_STATUS;
      if (trial % 2) reg_read(addr, previous);
      @(posedge hclk);
      fork
        begin
          reg_read(addr, word);
          done_at = $realtime;
        end
        begin
          #(offset);
          pulse_at = $realtime;
          pulse_core(widths[trial % 3]);
        end
      join
      if (!(trial % 2) && word !== 32'h0000_0002) begin
        fail($sformatf("case Read pulse: STATUS read with an rst_n pulse of %0.3f ns %0.1f ns after its start returned %h, expected 00000002, as STATUS is answered only once the configuration is sent again (interface 8.2)",
                       widths[trial % 3], offset, word));
      end
      if (trial % 2 && done_at - pulse_at < resend_ns / 2.0 && word < previous) begin
        fail($sformatf("case Read pulse: FILLS read with an rst_n pulse of %0.3f ns %0.1f ns after its start returned %0d %0.1f ns after the pulse, the core had counted %0d before it and a counter falls only by a core reset (interface 7.3, 8.2)",
                       widths[trial % 3], offset, word, done_at - pulse_at, previous));
      end
    end
    read_configured("case Read pulse", 3.0 * resend_ns, taken);
    $display("TB case Read pulse: %0d reads, an rst_n pulse every %0.2f ns of a %0.1f ns span", trial, step, span);
    check_configuration("after case Read pulse");
    reload_heads();
  endtask

  // Resend pulse: each rst_n pulse lands a step further into the resend
  // started by the one before
  task automatic case_resend_pulses(input real step);
    real widths [6];
    real taken;
    int  pulses;
    widths = '{0.05, 0.3, 0.6, period_ns, 2.0 * period_ns, 3.0 * period_ns};
    region_misses = 0;
    region_watch  = 1'b1;
    for (pulses = 0; pulses * step < resend_ns + 20.0; pulses++) begin
      pulse_offset = pulses * step;
      #(pulse_offset);
      pulse_core(widths[pulses % 6]);
    end
    read_configured("case Resend pulse", 3.0 * resend_ns, taken);
    region_watch = 1'b0;
    if (region_misses != 0) begin
      fail($sformatf("case Resend pulse: %0d AXI reads outside the configured regions in %0d rst_n pulses (interface 8.2)",
                     region_misses, pulses));
    end
    $display("TB case Resend pulse: %0d rst_n pulses, %0.1f ns apart in the resend", pulses, step);
    check_configuration("after case Resend pulse");
    reload_heads();
  endtask

  // ---------------------------------------------------------------------------
  // Short fabric resets at the end of a resend and under held writes
  // ---------------------------------------------------------------------------
  // With hresetn alone the core keeps its configuration and its ports stay
  // open (interface 8.2). open_watch counts the clk edges at which a port is
  // closed while no request is presented and the core is not in reset.
  bit open_watch  = 1'b0;
  int open_misses = 0;

  always @(posedge clk) begin
    if (open_watch && rst_n && req_ready !== '1) open_misses++;
  end

  // Reads back every register after one hresetn pulse: STATUS waits for the
  // reload, TABLE holds table_value(limit) or, after a cut TABLE write, the
  // written LIMIT, and the ports stayed open.
  task automatic check_after_fabric_pulse(input string name, input real width, input real offset,
                                          input int cut_limit);
    logic [31:0] word;
    real         taken;
    read_configured(name, 0.0, taken);
    reg_read(REG_TABLE, word);
    if (word !== table_value(cfg_limit) && !(cut_limit >= 0 && word === table_value(cut_limit))) begin
      fail($sformatf("%s: TABLE reads %h after an hresetn pulse of %0.2f ns at %0.2f ns, expected %h%s (interface 8.2)",
                     name, word, width, offset, table_value(cfg_limit),
                     cut_limit >= 0 ? $sformatf(" or the cut write's %h", table_value(cut_limit)) : ""));
    end
    if (cut_limit >= 0) begin
      reg_write(REG_TABLE, table_value(cfg_limit));
    end
    reg_expect(REG_CONTROL, 32'd0, $sformatf("%s: CONTROL after an hresetn pulse of %0.2f ns at %0.2f ns", name, width, offset));
    check_configuration($sformatf("in case %s, after an hresetn pulse of %0.2f ns at %0.2f ns", name, width, offset));
    if (open_misses != 0) begin
      fail($sformatf("%s: req_ready low at %0d clk edges after an hresetn pulse of %0.2f ns at %0.2f ns, while the core must keep running on its configuration (interface 8.2)",
                     name, open_misses, width, offset));
    end
  endtask

  // Landed pulse: an rst_n pulse makes the block send its configuration
  // again, and every req_ready rises once it has landed. An hresetn pulse of
  // 0.2 to 1.5 ns then starts 0.1 to 0.3 ns after the first to fourth hclk
  // edge from there, while the fabric side may still wait for the
  // acknowledge of the last access of the resend.
  task automatic case_landed_pulses();
    real widths [4];
    widths = '{0.2, 0.5, 1.0, 1.5};
    for (int trial = 0; trial < 16; trial++) begin
      real width;
      real offset;
      real opened;
      width = widths[trial % 4];
      @(posedge clk);
      #(period_ns * 0.35);
      pulse_core(period_ns);
      do @(posedge clk); while (req_ready !== '1);
      opened = $realtime;
      open_misses = 0;
      open_watch  = 1'b1;
      repeat (trial / 4 + 1) @(posedge hclk);
      #(0.1 + 0.1 * (trial % 3));
      clear_of_checks(last_clk_rise, period_ns);
      offset  = $realtime - opened;
      hresetn = 1'b0;
      #(width);
      hresetn = 1'b1;
      check_after_fabric_pulse("Landed pulse", width, offset, -1);
      open_watch = 1'b0;
    end
    $display("TB case Landed pulse: 16 hresetn pulses after the ports opened at the end of a resend");
    reload_heads();
  endtask

  // Write pulse: a register write held in the crossing is cut by an hresetn
  // pulse of 0.2 to 1.5 ns, 0.2 ns and then every 0.7 ns further from the
  // write's address phase, past its end. Odd trials write TABLE with LIMIT
  // 3, which may have landed before the pulse or not; even trials write a
  // slice register with the value it holds.
  task automatic case_write_pulses();
    real widths [4];
    real span;
    int  trial;
    widths = '{0.2, 0.5, 1.0, 1.5};

    // an undisturbed TABLE write sets the span
    @(posedge hclk);
    span = $realtime;
    reg_write(REG_TABLE, table_value(cfg_limit));
    span = $realtime - span + HCLK_PERIOD_NS;

    for (trial = 0; 0.2 + 0.7 * trial < span; trial++) begin
      real width;
      real start;
      real offset;
      int  s;
      int  n;
      width = widths[trial % 4];
      s     = (trial / 2) % SLICES;
      n     = (trial / 2) % 6;
      open_misses = 0;
      open_watch  = 1'b1;
      @(posedge hclk);
      start = $realtime;
      fork
        if (trial % 2) reg_write(REG_TABLE, table_value(3));
        else reg_write(slice_reg(s, n), config_value(s, n));
        begin
          #(0.2 + 0.7 * trial);
          clear_of_checks(start, HCLK_PERIOD_NS);
          offset  = $realtime - start;
          hresetn = 1'b0;
          #(width);
          hresetn = 1'b1;
        end
      join
      check_after_fabric_pulse("Write pulse", width, offset, trial % 2 ? 3 : -1);
      open_watch = 1'b0;
    end
    $display("TB case Write pulse: %0d hresetn pulses across register writes of a %0.1f ns span", trial, span);
  endtask

  task automatic cases_fabric_rules();
    case_reset_idle();
    case_reset_transfer();
    case_release_transfers();
    case_fabric_pulses();
    measure_resend();
    case_read_pulses(0.5);
    case_resend_pulses(8.0);
    case_landed_pulses();
    case_write_pulses();

    if (idle_waits != 0) begin
      fail($sformatf("%0d hclk edges in the run with HREADYOUT low outside the data phase of a NONSEQ or SEQ transfer (interface 7.1)", idle_waits));
    end
    if (reset_waits != 0) begin
      fail($sformatf("%0d wait states in the run beyond the two allowed to a transfer taken with hresetn low (interface 7.1)", reset_waits));
    end
    if (status_unconfigured != 0) begin
      fail($sformatf("%0d STATUS reads in the run completed with CONFIGURED 0 (interface 8.2)", status_unconfigured));
    end
  endtask
  // END fabric-rule cases

  task automatic run_drain_reset();
    configure(12, 4, 512, 512);
    case_s3();
    make_pool(300, -1, '0, '0, '0, '0);
    rsp_ready_percent = 80;
    set_weights(30, 50, 20, 0);
    run_random(800, 2);

    // a request on every port while drained, and across the core reset
    drain();
    scan_table();
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] key;
      do key = pool[rng.below(pool.size())]; while (!key_free(key));
      void'(push(p, key, OP_LOOKUP, random_pba()));
    end
    repeat (50) @(posedge clk);
    reset_core(1'b1);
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
    scan_table();
  endtask

  task automatic run_bulk_writes();
    longint      start;
    configure(8, 8, 1024, 1024);
    make_pool(1200, -1, 24'hE0, '0, 24'hE0, '0);
    start = cycle;
    sweep(OP_WRITE, 16);
    $display("FIGURE bulk_writes_per_kcycle %0d", longint'(pool.size()) * 1000 / (last_progress - start));
    check_statistics(1'b0);
    drain();
    scan_table();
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
  // Directed cases
  // ---------------------------------------------------------------------------
  // A set number is the low byte of a bucket index, so buckets whose indices
  // differ only above bit 7 compete for one cache set.
  int  case_slice = 0;
  bit  set_taken [SLICES][2][256];
  int  full_index [SLICES] = '{default: -1};

  function automatic int index_of(input logic [63:0] key, input int table_number);
    place_t where;
    where = place_of(key, cfg_bits);
    return int'(where.index[table_number]);
  endfunction

  // a bucket on a set of the case slice that no case has used yet
  function automatic int fresh_index(input int table_number);
    int set;
    do set = int'(rng.below(256)); while (set_taken[case_slice][table_number][set]);
    set_taken[case_slice][table_number][set] = 1'b1;
    return set | (int'(rng.below(1 << (cfg_bits - 8))) << 8);
  endfunction

  function automatic int same_set(input int index, input int step);
    return index ^ (step << 8);
  endfunction

  // a key of the case slice with the given indices; -1 leaves a table free
  function automatic logic [63:0] case_key(input int t1, input int t2);
    logic [23:0] mask;
    mask = 24'((1 << cfg_bits) - 1);
    return find_key(rng, case_slice, (t1 < 0) ? '0 : mask, 24'((t1 < 0) ? 0 : t1),
                    (t2 < 0) ? '0 : mask, 24'((t2 < 0) ? 0 : t2));
  endfunction

  function automatic longint line_of(input int table_number, input int index);
    return longint'((region_base(case_slice, table_number) + 40'(64 * index)) >> 6);
  endfunction

  function automatic int writes_to(input int table_number, input int index);
    longint line;
    line = line_of(table_number, index);
    if (u_dram.writes_of.exists(line)) return u_dram.writes_of[line];
    return 0;
  endfunction

  function automatic int reads_from(input int table_number, input int index);
    longint line;
    line = line_of(table_number, index);
    if (u_dram.reads_of.exists(line)) return u_dram.reads_of[line];
    return 0;
  endfunction

  task automatic read_counter(input int counter, output longint value);
    logic [31:0] data;
    reg_read(stat_reg(case_slice, counter), data);
    value = longint'(data);
  endtask

  task automatic expect_rise(input int counter, input longint earlier, input longint rise, input string name);
    longint after;
    read_counter(counter, after);
    if (after - earlier != rise) begin
      fail($sformatf("%s: counter %0d of slice %0d rose by %0d, expected %0d", name, counter, case_slice,
                     after - earlier, rise));
    end
  endtask

  function automatic longint answer_cycle(input int id);
    if (answered_at.exists(id)) return answered_at[id];
    return -1;
  endfunction

  // 7 stands for no response
  function automatic logic [2:0] answer_status(input int id);
    if (answered_status.exists(id)) return answered_status[id];
    return 3'd7;
  endfunction

  // a WRITE whose buckets were both full moved at least one key
  task automatic expect_displaced(input longint earlier, input string name);
    longint after;
    read_counter(STAT_DISPLACEMENTS, after);
    if (after <= earlier) fail($sformatf("%s: DISPLACEMENTS of slice %0d did not rise", name, case_slice));
  endtask

  function automatic void expect_order(input int first, input int second, input string name);
    if (answer_cycle(first) < 0 || answer_cycle(second) <= answer_cycle(first)) begin
      fail($sformatf("%s: responses at cycles %0d and %0d, not in the expected order", name,
                     answer_cycle(first), answer_cycle(second)));
    end
  endfunction

  function automatic void expect_status(input int id, input logic [2:0] status, input string name);
    if (answer_status(id) != status) begin
      fail($sformatf("%s: status %s, expected %s", name, status_name(answer_status(id)), status_name(status)));
    end
  endfunction

  // requests of a batch go round the ports, two queued a port at most
  task automatic send_all(input logic [63:0] keys [$], input logic [1:0] op);
    int port;
    port = int'(rng.below(PORTS));
    foreach (keys[i]) begin
      while (ring_count[port] >= 2) @(posedge clk);
      void'(push(port, keys[i], op, random_pba()));
      port = (port + 1) % PORTS;
    end
    wait_idle();
  endtask

  task automatic send_one(input logic [63:0] key, input logic [1:0] op);
    void'(push(int'(rng.below(PORTS)), key, op, random_pba()));
    wait_idle();
  endtask

  // pushes a bucket out of its set by a LOOKUP of another bucket of the set
  task automatic evict(input int table_number, input int index, input int step);
    if (table_number == 0) send_one(case_key(same_set(index, step), fresh_index(1)), OP_LOOKUP);
    else send_one(case_key(fresh_index(0), same_set(index, step)), OP_LOOKUP);
  endtask

  // four keys in one table-1 bucket of the slice, so that keys sent there
  // afterwards go to their table-2 bucket
  task automatic fill_full_bucket();
    logic [63:0] keys [$];
    if (full_index[case_slice] >= 0) return;
    full_index[case_slice] = fresh_index(0);
    repeat (SLOTS) keys.push_back(case_key(full_index[case_slice], -1));
    send_all(keys, OP_WRITE);
  endtask

  // four keys in table-2 bucket `index`, through the full table-1 bucket
  function automatic void add_table2_fillers(ref logic [63:0] keys [$], input int index);
    repeat (SLOTS) keys.push_back(case_key(full_index[case_slice], index));
  endfunction

  // S3: first WRITEs of two keys whose buckets share both cache sets
  task automatic case_s3();
    for (int round = 0; round < 3; round++) begin
      int          t1;
      int          t2;
      logic [63:0] x;
      logic [63:0] y;
      case_slice = round;
      t1 = fresh_index(0);
      t2 = fresh_index(1);
      x  = case_key(t1, t2);
      y  = case_key(same_set(t1, 1 + round), same_set(t2, 1 + round));
      void'(push(0, x, OP_WRITE, random_pba()));
      @(posedge clk);
      void'(push(1, y, OP_WRITE, random_pba()));
      wait_idle();
      send_one(x, OP_LOOKUP);
      send_one(y, OP_LOOKUP);
    end
  endtask

  // M1 and P6: two LOOKUPs on two uncached buckets of one set, whose fills
  // return `gap` cycles apart, fill each bucket once
  task automatic case_one_set_lookups(input int gap, input string name);
    int          a;
    int          b;
    logic [63:0] x;
    logic [63:0] y;
    longint      fills;
    a = fresh_index(0);
    b = same_set(a, 1);
    x = case_key(a, fresh_index(1));
    y = case_key(b, fresh_index(1));
    send_one(x, OP_WRITE);
    send_one(y, OP_WRITE);
    evict(0, a, 2);
    read_counter(STAT_FILLS, fills);
    u_dram.read_extra[line_of(0, b)] = gap;
    void'(push(0, x, OP_LOOKUP, '0));
    @(posedge clk);
    void'(push(1, y, OP_LOOKUP, '0));
    wait_idle();
    expect_rise(STAT_FILLS, fills, 2, name);
  endtask

  // Far tag: at BITS 24, buckets A and B of one set whose indices differ only
  // in bit 22, the top bit of the cache tag. LOOKUP x waits on A's fill, and
  // LOOKUP y a cycle later must not take A for B.
  task automatic case_far_tag();
    int          a;
    int          b;
    logic [63:0] x;
    logic [63:0] y;
    a = fresh_index(0);
    b = a ^ (1 << 22);
    x = case_key(a, -1);
    y = case_key(b, -1);
    send_one(x, OP_WRITE);
    send_one(y, OP_WRITE);
    send_one(case_key(same_set(a, 2), -1), OP_LOOKUP);
    u_dram.read_extra[line_of(0, a)] = 20;
    void'(push(0, x, OP_LOOKUP, '0));
    @(posedge clk);
    void'(push(1, y, OP_LOOKUP, '0));
    wait_idle();
    send_one(y, OP_LOOKUP);
  endtask

  // M2, M3 and M6: bucket A is written back while a LOOKUP of its key waits
  task automatic case_write_back(input bit fail_first, input bit after_error, input string name);
    int          a;
    int          writes;
    logic [63:0] x;
    logic [63:0] z;
    longint      errors;
    longint      line;
    a    = fresh_index(0);
    line = line_of(0, a);
    x    = case_key(a, fresh_index(1));
    z    = case_key(same_set(a, 1), fresh_index(1));
    send_one(x, OP_WRITE);
    send_one(x, OP_WRITE);
    read_counter(STAT_MEM_ERRORS, errors);
    writes = writes_to(0, a);
    if (fail_first) u_dram.write_fail[line] = 1;
    else u_dram.write_extra[line] = 200;
    void'(push(0, z, OP_LOOKUP, '0));
    if (after_error) begin
      longint start;
      start = cycle;
      while (!u_dram.resend.exists(line) && cycle - start < 2000) @(posedge clk);
      if (!u_dram.resend.exists(line)) fail($sformatf("%s: the write of bucket A never failed", name));
      u_dram.write_extra[line] = 100;
    end else begin
      repeat (3) @(posedge clk);
    end
    void'(push(1, x, OP_LOOKUP, '0));
    wait_idle();
    if (fail_first && !after_error) begin
      evict(0, a, 2);
      send_one(x, OP_LOOKUP);
    end
    if (writes_to(0, a) - writes < (fail_first ? 2 : 1)) begin
      fail($sformatf("%s: bucket A written %0d times", name, writes_to(0, a) - writes));
    end
    expect_rise(STAT_MEM_ERRORS, errors, fail_first ? 1 : 0, name);
  endtask

  // M4, M5 and M7: DRAIN is cleared while the first write-back of A is held
  task automatic case_drain_twice(input bit fail_first, input string name);
    int           a;
    int           writes;
    logic [63:0]  x;
    logic [43:0]  newest;
    logic [511:0] bucket;
    longint       line;
    longint       errors;
    longint       start;
    bit           found;
    a    = fresh_index(0);
    line = line_of(0, a);
    x    = case_key(a, fresh_index(1));
    send_one(x, OP_WRITE);
    send_one(x, OP_WRITE);
    read_counter(STAT_MEM_ERRORS, errors);
    writes = writes_to(0, a);
    u_dram.write_extra[line] = 300;
    if (fail_first) u_dram.write_fail[line] = 1;
    reg_write(REG_CONTROL, 32'd1);
    start = cycle;
    while (writes_to(0, a) == writes && cycle - start < 4000) @(posedge clk);
    if (writes_to(0, a) == writes) fail($sformatf("%s: the drain never wrote bucket A back", name));
    open_ports();
    newest = random_pba();
    void'(push(0, x, OP_WRITE, newest));
    wait_idle();
    drain();
    bucket = u_dram.peek(40'(line) << 6);
    found  = 1'b0;
    for (int n = 0; n < SLOTS; n++) begin
      if (bucket[128*n + SL_VALID] && bucket[128*n +: 64] == x) begin
        found = 1'b1;
        if (bucket[128*n + SL_PBA_LO +: PBA_W] != newest) fail($sformatf("%s: DRAM keeps an older PBA of x", name));
      end
    end
    if (!found) fail($sformatf("%s: x is not in bucket A after the drain", name));
    expect_rise(STAT_MEM_ERRORS, errors, fail_first ? 1 : 0, name);
    open_ports();
  endtask

  // P1: two first WRITEs of one key while its table-2 fill is held
  task automatic case_p1();
    int          a;
    int          q;
    int          first;
    int          second;
    logic [63:0] key;
    a = fresh_index(0);
    q = fresh_index(1);
    send_one(case_key(a, fresh_index(1)), OP_LOOKUP);
    key = case_key(a, q);
    u_dram.read_extra[line_of(1, q)] = 30;
    first = int'(push(0, key, OP_WRITE, random_pba()));
    @(posedge clk);
    second = 65536 + int'(push(1, key, OP_WRITE, random_pba()));
    wait_idle();
    if (!({answer_status(first), answer_status(second)} inside {{ST_INSERTED, ST_REPLACED},
                                                                {ST_REPLACED, ST_INSERTED}})) begin
      fail("P1: two first WRITEs of one key are not one INSERTED and one REPLACED");
    end
    send_one(key, OP_LOOKUP);
  endtask

  // P2 and S1: a request in flight on a bucket that the insertion's steps
  // reach. In P2 the DELETE meets the second step's victim, in S1 the first
  // step's destination.
  task automatic case_step_race(input bit second_step);
    longint      moved;
    int          p;
    int          q;
    int          d;
    logic [63:0] keys [$];
    logic [63:0] victims [$];
    logic [63:0] movers [$];
    logic [63:0] key;
    logic [63:0] doomed;
    fill_full_bucket();
    p = fresh_index(0);
    q = fresh_index(1);
    if (second_step) begin
      // V1 leaves P for Q, which is full of keys of a bucket R with one free slot
      int r;
      r = fresh_index(0);
      repeat (SLOTS) keys.push_back(case_key(r, -1));
      send_all(keys, OP_WRITE);
      doomed = keys[0];
      keys.delete();
      repeat (SLOTS) movers.push_back(case_key(r, q));
      send_all(movers, OP_WRITE);
      repeat (SLOTS) victims.push_back(case_key(p, q));
      send_all(victims, OP_WRITE);
      send_one(doomed, OP_DELETE);
      evict(0, r, 2);
      doomed = movers[1];
    end else begin
      // the DELETE of X waits for the fill of D, where the first step goes
      d = fresh_index(1);
      repeat (SLOTS) victims.push_back(case_key(p, d));
      add_table2_fillers(keys, q);
      keys.push_back(case_key(full_index[case_slice], d));
      doomed = keys[keys.size() - 1];
      foreach (victims[i]) keys.push_back(victims[i]);
      send_all(keys, OP_WRITE);
      evict(1, d, 1);
      u_dram.read_extra[line_of(1, d)] = 30;
    end
    key = case_key(p, q);
    read_counter(STAT_DISPLACEMENTS, moved);
    if (second_step) begin
      void'(push(0, key, OP_WRITE, random_pba()));
      @(posedge clk);
      void'(push(1, doomed, OP_DELETE, '0));
      void'(push(1, victims[0], OP_LOOKUP, '0));
    end else begin
      void'(push(0, doomed, OP_DELETE, '0));
      repeat (2) @(posedge clk);
      void'(push(1, key, OP_WRITE, random_pba()));
    end
    wait_idle();
    expect_displaced(moved, second_step ? "P2" : "S1");
    victims.push_back(key);
    victims.push_back(doomed);
    foreach (movers[i]) victims.push_back(movers[i]);
    send_all(victims, OP_LOOKUP);
  endtask

  // P3 and P10: requests on a set locked by a LOOKUP that waits for its fill
  task automatic case_locked_set(input bit lookup_too, input string name);
    int          a;
    int          b;
    int          first;
    int          middle;
    int          last;
    logic [63:0] x;
    logic [63:0] y;
    a = fresh_index(0);
    b = same_set(a, 1);
    x = case_key(a, fresh_index(1));
    y = case_key(b, fresh_index(1));
    send_one(x, OP_WRITE);
    send_one(y, OP_WRITE);
    if (lookup_too) evict(0, a, 2);
    u_dram.read_extra[line_of(0, a)] = lookup_too ? 32 : 42;
    first = int'(push(0, x, OP_LOOKUP, '0));
    repeat (lookup_too ? 3 : 4) @(posedge clk);
    if (lookup_too) middle = 65536 + int'(push(1, y, OP_LOOKUP, '0));
    last = 65536 + int'(push(1, y, OP_WRITE, random_pba()));
    wait_idle();
    expect_status(first, ST_HIT, name);
    expect_status(last, ST_REPLACED, name);
    if (lookup_too) begin
      expect_status(middle, ST_HIT, name);
      expect_order(first, middle, name);
      expect_order(middle, last, name);
    end else begin
      expect_order(first, last, name);
    end
    send_one(x, OP_LOOKUP);
    send_one(y, OP_LOOKUP);
  endtask

  // P4: WRITEs of two buckets of one set, the later one cached
  task automatic case_p4();
    int          a;
    int          b;
    logic [63:0] x;
    logic [63:0] y;
    logic [43:0] pba;
    a = fresh_index(0);
    b = same_set(a, 1);
    x = case_key(a, fresh_index(1));
    y = case_key(b, fresh_index(1));
    send_one(y, OP_WRITE);
    send_one(x, OP_WRITE);
    pba = random_pba();
    void'(push(0, y, OP_WRITE, pba));
    repeat (2) @(posedge clk);
    void'(push(1, x, OP_WRITE, pba));
    wait_idle();
    send_one(x, OP_LOOKUP);
    send_one(y, OP_LOOKUP);
  endtask

  // P7: ten LOOKUPs of one key while its fills are held
  task automatic case_p7();
    logic [63:0] x;
    int          tags [10];
    x = case_key(fresh_index(0), fresh_index(1));
    send_one(x, OP_WRITE);
    evict(0, index_of(x, 0), 1);
    evict(1, index_of(x, 1), 1);
    u_dram.read_extra[line_of(0, index_of(x, 0))] = 92;
    u_dram.read_extra[line_of(1, index_of(x, 1))] = 92;
    for (int i = 0; i < 10; i++) begin
      tags[i] = (i % PORTS) * 65536 + int'(push(i % PORTS, x, OP_LOOKUP, '0));
      @(posedge clk);
    end
    wait_idle();
    foreach (tags[i]) expect_status(tags[i], ST_HIT, "P7");
  endtask

  // P8: the first step of J moves a victim into the set of K's table-2
  // bucket while K waits for the insert unit
  task automatic case_p8();
    int          pj;
    int          qj;
    int          pk;
    int          qk;
    logic [63:0] keys [$];
    logic [63:0] j;
    logic [63:0] k;
    fill_full_bucket();
    pj = fresh_index(0);
    qj = fresh_index(1);
    pk = fresh_index(0);
    qk = fresh_index(1);
    repeat (SLOTS) keys.push_back(case_key(pj, same_set(qk, 1)));
    repeat (SLOTS) keys.push_back(case_key(pk, -1));
    add_table2_fillers(keys, qj);
    add_table2_fillers(keys, qk);
    send_all(keys, OP_WRITE);
    j = case_key(pj, qj);
    k = case_key(pk, qk);
    void'(push(0, j, OP_WRITE, random_pba()));
    @(posedge clk);
    void'(push(1, k, OP_WRITE, random_pba()));
    wait_idle();
    keys.push_back(j);
    keys.push_back(k);
    send_all(keys, OP_LOOKUP);
  endtask

  // S2: LOOKUPs wait for the fill of a full bucket that a WRITE displaces from
  task automatic case_s2();
    longint      moved;
    int          p;
    int          q;
    logic [63:0] keys [$];
    logic [63:0] victims [$];
    logic [63:0] key;
    fill_full_bucket();
    p = fresh_index(0);
    q = fresh_index(1);
    repeat (SLOTS) victims.push_back(case_key(p, fresh_index(1)));
    add_table2_fillers(keys, q);
    foreach (victims[i]) keys.push_back(victims[i]);
    send_all(keys, OP_WRITE);
    evict(0, p, 1);
    u_dram.read_extra[line_of(0, p)] = 32;
    key = case_key(p, q);
    read_counter(STAT_DISPLACEMENTS, moved);
    foreach (victims[i]) void'(push(i, victims[i], OP_LOOKUP, '0));
    @(posedge clk);
    void'(push(SLOTS, key, OP_WRITE, random_pba()));
    wait_idle();
    expect_displaced(moved, "S2");
    victims.push_back(key);
    send_all(victims, OP_LOOKUP);
  endtask

  // P5, P9 and S4: 32 first WRITEs that all need displacement, more than the
  // request entries, then a LOOKUP on a set that none of them uses
  task automatic case_entries_held();
    int          p [32];
    int          q [32];
    logic [63:0] keys [$];
    logic [63:0] writes [$];
    fill_full_bucket();
    foreach (p[i]) begin
      p[i] = fresh_index(0);
      q[i] = fresh_index(1);
      repeat (SLOTS) keys.push_back(case_key(p[i], (i == 0) ? q[0] : -1));
      add_table2_fillers(keys, q[i]);
      writes.push_back(case_key(p[i], q[i]));
    end
    send_all(keys, OP_WRITE);
    foreach (writes[i]) begin
      void'(push(i % PORTS, writes[i], OP_WRITE, random_pba()));
      @(posedge clk);
    end
    void'(push(0, case_key(fresh_index(0), fresh_index(1)), OP_LOOKUP, '0));
    wait_idle();
    send_all(writes, OP_LOOKUP);
  endtask

  // LIMIT 0 sends a WRITE whose buckets are full straight to its chain. The
  // first append meets a failed chain record write, which is sent again.
  task automatic case_limit_zero();
    logic [63:0] keys [$];
    logic [63:0] chained [2];
    longint      record;
    int          tag;
    fill_full_bucket();
    foreach (chained[i]) begin
      int p;
      int q;
      p = fresh_index(0);
      q = fresh_index(1);
      repeat (SLOTS) keys.push_back(case_key(p, -1));
      add_table2_fillers(keys, q);
      chained[i] = case_key(p, q);
    end
    send_all(keys, OP_WRITE);

    record = longint'((region_base(case_slice, 2) >> 6) + 40'(HEAD_RECORDS + u_dram.chain_used[case_slice]));
    u_dram.write_fail[record] = 1;
    model.allow_errors(cycle, longint'(1) << 62);
    tag = int'(push(0, chained[0], OP_WRITE, random_pba()));
    wait_idle();
    model.error_until = cycle;
    expect_status(tag, ST_OVERFLOWED, "append after a failed chain record write");

    tag = int'(push(0, chained[0], OP_WRITE, random_pba()));
    wait_idle();
    expect_status(tag, ST_REPLACED, "WRITE at LIMIT 0 of a chained key");
    send_one(chained[1], OP_WRITE);
    send_one(chained[0], OP_LOOKUP);
    send_one(chained[1], OP_WRITE);
    send_one(chained[0], OP_DELETE);
    send_one(chained[0], OP_LOOKUP);
    send_one(chained[1], OP_LOOKUP);
  endtask

  // A walk clears the dirty bit of what it wrote back, so a later walk,
  // after a write elsewhere, leaves that table-2 bucket alone.
  task automatic case_walk_clean();
    int          q;
    int          writes;
    logic [63:0] keys [$];
    fill_full_bucket();
    q = fresh_index(1);
    keys.push_back(case_key(full_index[case_slice], q));
    send_all(keys, OP_WRITE);
    drain();
    open_ports();
    send_one(case_key(fresh_index(0), fresh_index(1)), OP_WRITE);
    writes = writes_to(1, q);
    drain();
    open_ports();
    if (writes_to(1, q) != writes) fail("a clean table-2 bucket was written back by a second drain");
  endtask

  // Last set: in every slice, DRAIN is cleared while the walk waits to write
  // back table-2 set 254, behind four held write-backs of sets 250 to 253. The
  // walks stop there, so set 255 is still dirty, and the next drain must write
  // it back before DRAINED reads 1.
  task automatic case_drain_last_set();
    longint       line [SLICES][6];
    int           held [SLICES];
    int           stalled [SLICES];
    logic [63:0]  keys [$];
    logic [63:0]  victim [SLICES];
    logic [511:0] bucket;
    longint       start;
    bit           found;
    bit           waiting;
    for (int s = 0; s < SLICES; s++) begin
      case_slice = s;
      fill_full_bucket();
      for (int i = 0; i < 6; i++) begin
        int q;
        q = (250 + i) | (int'(rng.below(1 << (cfg_bits - 8))) << 8);
        set_taken[s][1][250 + i] = 1'b1;
        line[s][i] = line_of(1, q);
        keys.push_back(case_key(full_index[s], q));
      end
      victim[s] = keys[$];
    end
    case_slice = 0;
    drain();
    open_ports();
    send_all(keys, OP_WRITE);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 4; i++) u_dram.write_extra[line[s][i]] = 3000;
      held[s]    = u_dram.writes_of.exists(line[s][3]) ? u_dram.writes_of[line[s][3]] : 0;
      stalled[s] = u_dram.writes_of.exists(line[s][4]) ? u_dram.writes_of[line[s][4]] : 0;
    end
    reg_write(REG_CONTROL, 32'd1);
    start = cycle;
    do begin
      @(posedge clk);
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (!u_dram.writes_of.exists(line[s][3]) || u_dram.writes_of[line[s][3]] == held[s]) waiting = 1'b1;
      end
    end while (waiting && cycle - start < 4000);
    if (waiting) fail("Last set: a walk never wrote back table-2 set 253");
    repeat (50) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (u_dram.writes_of.exists(line[s][4]) && u_dram.writes_of[line[s][4]] != stalled[s]) begin
        fail($sformatf("Last set: slice %0d wrote back set 254 past four held write-backs", s));
      end
    end
    $display("TB Last set: DRAIN cleared at cycle %0d, with set 254 waiting in every slice", cycle);
    open_ports();
    repeat (3500) @(posedge clk);
    while (u_dram.busy()) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      if (!u_dram.writes_of.exists(line[s][4]) || u_dram.writes_of[line[s][4]] == stalled[s]) begin
        fail($sformatf("Last set: slice %0d never wrote back set 254", s));
      end
    end
    repeat (20) @(posedge clk);
    drain();
    $display("TB Last set: DRAINED again at cycle %0d", cycle);
    for (int s = 0; s < SLICES; s++) begin
      bucket = u_dram.peek(40'(line[s][5]) << 6);
      found  = 1'b0;
      for (int n = 0; n < SLOTS; n++) begin
        if (bucket[128*n + SL_VALID] && bucket[128*n +: 64] == victim[s]) begin
          found = 1'b1;
          if (bucket[128*n + SL_PBA_LO +: PBA_W] != model.stored[victim[s]]) begin
            fail($sformatf("Last set: DRAM holds an older PBA of slice %0d's set-255 key", s));
          end
        end
      end
      if (!found) fail($sformatf("Last set: DRAINED read 1 with slice %0d's set-255 key not in DRAM", s));
    end
    open_ports();
  endtask

  // Lock: a LOOKUP of A misses and locks the set, and a later LOOKUP of
  // B, which the set still holds, must wait for it.
  task automatic case_locked_lookup();
    int          a;
    int          b;
    int          first;
    int          second;
    logic [63:0] x;
    logic [63:0] y;
    a = fresh_index(0);
    b = same_set(a, 1);
    x = case_key(a, fresh_index(1));
    y = case_key(b, fresh_index(1));
    send_one(x, OP_WRITE);
    send_one(y, OP_WRITE);
    u_dram.read_extra[line_of(0, a)] = 100;
    first = int'(push(0, x, OP_LOOKUP, '0));
    repeat (20) @(posedge clk);
    second = 65536 + int'(push(1, y, OP_LOOKUP, '0));
    wait_idle();
    expect_status(first, ST_HIT, "Lock");
    expect_status(second, ST_HIT, "Lock");
    // locked read entry (Ouessant-LME specification, 4.5)
    expect_order(first, second, "Lock");
  endtask

  // Fill: seven fill entries are held, four behind write-backs whose
  // responses are held and three by held reads. A LOOKUP that needs one fill,
  // with a clean victim and a read buffer free, is answered first.
  task automatic case_last_fill_entry();
    localparam int HELD = 800;
    int          cached [4];
    int          held [$];
    int          last;
    logic [63:0] behind [4];
    logic [63:0] slow [3];

    // clean table-2 buckets
    foreach (cached[i]) begin
      cached[i] = fresh_index(1);
      send_one(case_key(fresh_index(0), cached[i]), OP_LOOKUP);
    end

    // dirty buckets pushed out, their write responses held
    foreach (behind[u]) begin
      int a;
      int t2;
      a         = fresh_index(0);
      t2        = fresh_index(1);
      behind[u] = case_key(a, t2);
      send_one(behind[u], OP_WRITE);
      u_dram.write_extra[line_of(0, a)] = HELD;
      send_one(case_key(same_set(a, 1), t2), OP_LOOKUP);
    end

    foreach (behind[u]) held.push_back(u * 65536 + int'(push(u, behind[u], OP_LOOKUP, '0)));
    foreach (slow[i]) begin
      int t1;
      t1      = fresh_index(0);
      slow[i] = case_key(t1, cached[i]);
      u_dram.read_extra[line_of(0, t1)] = HELD;
      held.push_back((4 + i) % PORTS * 65536 + int'(push((4 + i) % PORTS, slow[i], OP_LOOKUP, '0)));
    end
    repeat (40) @(posedge clk);
    last = 65536 + int'(push(1, case_key(fresh_index(0), cached[3]), OP_LOOKUP, '0));
    wait_idle();

    // eight fill entries (Ouessant-LME specification, 4.10)
    foreach (held[i]) expect_order(last, held[i], "Fill");
  endtask

  // Cycle: P and Q hold only keys of both buckets, so the second step
  // goes back to P. The search ends there with one key moved. Then 20
  // LOOKUPs of absent keys of P and Q wait for walks of P's chain, the first
  // walk's record read held, and a LOOKUP that misses elsewhere locks its
  // sets. A walking LOOKUP holds a read entry that is not locked, so a LOOKUP
  // of the written key, now in P, passes them all.
  task automatic case_path_cycle();
    longint      moved;
    longint      overflows;
    longint      record;
    int          p;
    int          q;
    int          tag;
    int          walkers [$];
    int          passer;
    logic [63:0] keys [$];
    logic [63:0] key;
    p = fresh_index(0);
    q = fresh_index(1);
    repeat (2 * SLOTS) keys.push_back(case_key(p, q));
    send_all(keys, OP_WRITE);
    key    = case_key(p, q);
    record = longint'((region_base(case_slice, 2) >> 6) + 40'(HEAD_RECORDS + u_dram.chain_used[case_slice]));
    read_counter(STAT_DISPLACEMENTS, moved);
    read_counter(STAT_OVERFLOWS, overflows);
    tag = int'(push(0, key, OP_WRITE, random_pba()));
    wait_idle();

    // early end on the path (Ouessant-LME specification, 4.8)
    expect_status(tag, ST_OVERFLOWED, "Cycle");
    expect_rise(STAT_DISPLACEMENTS, moved, 1, "Cycle");
    expect_rise(STAT_OVERFLOWS, overflows, 1, "Cycle");

    u_dram.read_extra[record] = 200;
    for (int i = 0; i < 20; i++) begin
      walkers.push_back(i % PORTS * 65536 + int'(push(i % PORTS, case_key(p, q), OP_LOOKUP, '0)));
    end
    repeat (60) @(posedge clk);
    void'(push(0, case_key(fresh_index(0), fresh_index(1)), OP_LOOKUP, '0));
    repeat (6) @(posedge clk);
    passer = 65536 + int'(push(1, key, OP_LOOKUP, '0));
    wait_idle();
    expect_status(passer, ST_HIT, "Cycle walk");
    // only a LOOKUP that misses locks (Ouessant-LME specification, 4.5)
    foreach (walkers[i]) expect_order(passer, walkers[i], "Cycle walk");

    keys.push_back(key);
    send_all(keys, OP_LOOKUP);
  endtask

  // End: full buckets B0 to Bn alternate between the tables, and the keys of
  // each have the next one as their other bucket. With back set the keys of
  // Bn, n = j + 1, return to Bj, so the search ends on the path. Otherwise the
  // keys of Bj, n = j, go to D, which has room and holds Bj's set number in
  // the other bank, so the key is inserted.
  task automatic case_path_end(input int j, input bit back);
    longint      moved;
    longint      overflows;
    int          last;
    int          chain [10];
    int          d;
    int          tag;
    string       name;
    logic [63:0] keys [$];
    logic [63:0] lower [$];
    logic [63:0] upper [$];
    logic [63:0] key;
    name = back ? $sformatf("End %0d back", j) : $sformatf("End %0d", j);
    last = back ? j + 1 : j;
    for (int i = 0; i <= last; i++) begin
      if (i == j && !back) begin
        do chain[i] = fresh_index(i % 2); while (set_taken[case_slice][1 - i % 2][chain[i] % 256]);
        set_taken[case_slice][1 - i % 2][chain[i] % 256] = 1'b1;
      end else begin
        chain[i] = fresh_index(i % 2);
      end
    end
    d = (chain[j] % 256) | (int'(rng.below(1 << (cfg_bits - 8))) << 8);

    // D full for now when it is a table-1 bucket, so the keys of Bj go to table 2
    if (!back && j % 2 == 1) begin
      repeat (SLOTS) keys.push_back(case_key(d, -1));
      send_all(keys, OP_WRITE);
    end
    for (int i = 0; i <= last; i++) begin
      int other;
      other = (i < last) ? chain[i + 1] : back ? chain[j] : d;
      repeat (SLOTS) begin
        if (i % 2 == 0) lower.push_back(case_key(chain[i], other));
        else upper.push_back(case_key(other, chain[i]));
      end
    end
    send_all(lower, OP_WRITE);
    send_all(upper, OP_WRITE);
    if (keys.size() != 0) send_one(keys.pop_front(), OP_DELETE);

    if (last == 0) begin
      logic [63:0] fillers [$];
      fill_full_bucket();
      add_table2_fillers(fillers, fresh_index(1));
      send_all(fillers, OP_WRITE);
      key = case_key(chain[0], index_of(fillers[0], 1));
    end else begin
      key = case_key(chain[0], chain[1]);
    end
    read_counter(STAT_DISPLACEMENTS, moved);
    read_counter(STAT_OVERFLOWS, overflows);
    tag = int'(push(0, key, OP_WRITE, random_pba()));
    wait_idle();

    // path compared by bank and set (Ouessant-LME specification, 4.8 and 4.12)
    expect_status(tag, back ? ST_OVERFLOWED : ST_INSERTED, name);
    expect_rise(STAT_DISPLACEMENTS, moved, j + 1, name);
    expect_rise(STAT_OVERFLOWS, overflows, back ? 1 : 0, name);
    lower.push_back(key);
    send_all(lower, OP_LOOKUP);
    send_all(upper, OP_LOOKUP);
    send_all(keys, OP_LOOKUP);
  endtask

  // Set: the second step goes to P2, which has room and shares P's cache
  // set but is another bucket. The search ends on the path's set, so the
  // step's victim goes to the chain and every bucket keeps its keys.
  task automatic case_path_set();
    longint      moved;
    int          p;
    int          q;
    int          tag;
    logic [63:0] fillers [$];
    logic [63:0] movers [$];
    logic [63:0] residents [$];
    logic [63:0] key;
    p = fresh_index(0);
    q = fresh_index(1);
    repeat (SLOTS) fillers.push_back(case_key(same_set(p, 1), fresh_index(1)));
    repeat (SLOTS) movers.push_back(case_key(same_set(p, 1), q));
    repeat (SLOTS) residents.push_back(case_key(p, q));
    send_all(fillers, OP_WRITE);
    send_all(movers, OP_WRITE);
    send_one(fillers.pop_front(), OP_DELETE);
    send_all(residents, OP_WRITE);
    key = case_key(p, q);
    read_counter(STAT_DISPLACEMENTS, moved);
    tag = int'(push(0, key, OP_WRITE, random_pba()));
    wait_idle();

    // path compared by set (Ouessant-LME specification, 4.8 and 4.12)
    expect_status(tag, ST_OVERFLOWED, "Set");
    expect_rise(STAT_DISPLACEMENTS, moved, 1, "Set");
    residents.push_back(key);
    send_all(residents, OP_LOOKUP);
    send_all(movers, OP_LOOKUP);
    send_all(fillers, OP_LOOKUP);
  endtask

  // Long: buckets B0 to B8 alternate between the tables and are full,
  // each key's other bucket being the next one, and B9 has room. With LIMIT
  // written above 8 the search stops at step 8 and appends its victim.
  task automatic case_long_path();
    longint      moved;
    int          chain [10];
    int          tag;
    logic [63:0] first [$];
    logic [63:0] second [$];
    logic [63:0] key;
    foreach (chain[i]) chain[i] = fresh_index(i % 2);

    // table-1 buckets first, so the keys of the table-2 buckets find theirs full
    for (int i = 0; i < 9; i += 2) repeat (SLOTS) first.push_back(case_key(chain[i], chain[i + 1]));
    for (int i = 1; i < 9; i += 2) repeat (SLOTS) second.push_back(case_key(chain[i + 1], chain[i]));
    send_all(first, OP_WRITE);
    send_all(second, OP_WRITE);
    key = case_key(chain[0], chain[1]);
    read_counter(STAT_DISPLACEMENTS, moved);
    tag = int'(push(0, key, OP_WRITE, random_pba()));
    wait_idle();

    // LIMIT clamped to 8 (Ouessant-LME interface, 7.3)
    expect_status(tag, ST_OVERFLOWED, "Long");
    expect_rise(STAT_DISPLACEMENTS, moved, 7, "Long");
    first.push_back(key);
    send_all(first, OP_LOOKUP);
    send_all(second, OP_LOOKUP);
  endtask

  // Retry: the first step of WRITE K goes to D, whose set a LOOKUP holds
  // while its fill is held, so the step conflicts and the insertion searches
  // again after 16 cycles until the LOOKUP ends. K is sent behind `waiting`
  // such LOOKUPs, one of them on D's set and each of the others needing one
  // fill on sets of its own, so that K's replays come from another request
  // entry for every value of `waiting`.
  task automatic case_step_retry(input int waiting);
    localparam int HELD = 150;
    longint      moved;
    int          p;
    int          q;
    int          d;
    int          uncached;
    int          tag;
    int          lookups [$];
    logic [63:0] keys [$];
    logic [63:0] absent [$];
    logic [63:0] key;
    string       name;
    name = $sformatf("Retry %0d", waiting);
    fill_full_bucket();
    p = fresh_index(0);
    q = fresh_index(1);
    d = fresh_index(1);
    repeat (SLOTS) keys.push_back(case_key(p, d));
    add_table2_fillers(keys, q);
    send_all(keys, OP_WRITE);

    uncached = fresh_index(0);
    absent.push_back(case_key(uncached, d));
    u_dram.read_extra[line_of(0, uncached)] = HELD;
    for (int i = 1; i < waiting; i++) begin
      int t1;
      t1 = fresh_index(0);
      send_one(case_key(t1, fresh_index(1)), OP_LOOKUP);
      uncached = fresh_index(1);
      absent.push_back(case_key(t1, uncached));
      u_dram.read_extra[line_of(1, uncached)] = HELD;
    end

    key = case_key(p, q);
    read_counter(STAT_DISPLACEMENTS, moved);
    foreach (absent[i]) lookups.push_back(i % PORTS * 65536 + int'(push(i % PORTS, absent[i], OP_LOOKUP, '0)));
    repeat (40) @(posedge clk);
    tag = int'(push(0, key, OP_WRITE, random_pba()));
    wait_idle();

    // step conflict and search again (Ouessant-LME specification, 4.5 and 4.8)
    expect_status(tag, ST_INSERTED, name);
    expect_order(lookups[0], tag, name);
    foreach (lookups[i]) expect_status(lookups[i], ST_MISS, name);
    expect_rise(STAT_DISPLACEMENTS, moved, 1, name);
    keys.push_back(key);
    send_all(keys, OP_LOOKUP);
  endtask

  // The directed run is an initial block of its own, which keeps each block
  // that Verilator turns into one C++ function small enough to compile.
  // ---------------------------------------------------------------------------
  // Cases of the slice's drain, chain record and LIMIT rules (test=directed)
  // ---------------------------------------------------------------------------
  // BEGIN slice-rule cases
  function automatic int line_reads(input longint line);
    if (u_dram.reads_of.exists(line)) return u_dram.reads_of[line];
    return 0;
  endfunction

  function automatic int line_writes(input longint line);
    if (u_dram.writes_of.exists(line)) return u_dram.writes_of[line];
    return 0;
  endfunction

  // the record that the next append of the case slice writes
  function automatic longint next_record();
    return longint'((region_base(case_slice, 2) >> 6) + 40'(HEAD_RECORDS + u_dram.chain_used[case_slice]));
  endfunction

  // valid slots of the key's two buckets in DRAM that hold it
  function automatic int slots_in_dram(input logic [63:0] key, output logic [43:0] pba);
    int count;
    count = 0;
    pba   = '0;
    for (int t = 0; t < 2; t++) begin
      logic [511:0] bucket;
      bucket = u_dram.peek(40'(line_of(t, index_of(key, t))) << 6);
      for (int n = 0; n < SLOTS; n++) begin
        if (bucket[128*n + SL_VALID] && bucket[128*n +: 64] == key) begin
          count++;
          pba = bucket[128*n + SL_PBA_LO +: PBA_W];
        end
      end
    end
    return count;
  endfunction

  function automatic void expect_answer(input int id, input logic [2:0] status, input string name,
                                        input string rule);
    if (answer_status(id) != status) begin
      fail($sformatf("%s: status %s, expected %s (%s)", name, status_name(answer_status(id)),
                     status_name(status), rule));
    end
  endfunction

  task automatic lookup_expect(input logic [63:0] key, input logic [2:0] status, input string name,
                               input string rule);
    int tag;
    tag = int'(push(0, key, OP_LOOKUP, '0));
    wait_idle();
    expect_answer(tag, status, name, rule);
  endtask

  // Late: a WRITE of a new key and a DELETE, both accepted before DRAIN, wait
  // on their port behind a request for slice B, whose head load is held. They
  // reach the case slice after its walk, and DRAINED must still wait until
  // their buckets are in DRAM.
  task automatic case_late_requests();
    localparam int HELD = 3000;
    localparam string RULE = "DRAINED only once every modified bucket is written back";
    int           blocker;
    int           t1;
    int           writes;
    int           reads;
    int           write_id;
    int           delete_id;
    longint       head_line;
    longint       start;
    logic [63:0]  written;
    logic [63:0]  deleted;
    logic [43:0]  pba;
    logic [43:0]  found_pba;
    logic [31:0]  status;

    blocker = (case_slice + 3) % SLICES;
    deleted = case_key(fresh_index(0), fresh_index(1));
    written = case_key(fresh_index(0), fresh_index(1));
    send_one(deleted, OP_WRITE);
    t1     = index_of(deleted, 0);
    writes = writes_to(0, t1);

    // head load of slice B, one head record read held
    head_line = longint'(region_base(blocker, 2) >> 6);
    reads     = line_reads(head_line);
    u_dram.read_extra[head_line] = HELD;
    reg_write(slice_reg(blocker, 6), config_value(blocker, 6));
    start = cycle;
    while (line_reads(head_line) == reads && cycle - start < 2000) @(posedge clk);
    if (line_reads(head_line) == reads) fail("Late: slice B did not read its head records again");

    // slice B full, then the two requests held behind one more for it
    repeat (12) void'(push(2, find_key(rng, blocker, '0, '0, '0, '0), OP_LOOKUP, '0));
    repeat (40) @(posedge clk);
    if (ring_count[2] == 0) fail("Late: slice B took every request, so nothing is held behind it");
    void'(push(3, find_key(rng, blocker, '0, '0, '0, '0), OP_LOOKUP, '0));
    pba       = random_pba();
    write_id  = 3 * 65536 + int'(push(3, written, OP_WRITE, pba));
    delete_id = 3 * 65536 + int'(push(3, deleted, OP_DELETE, '0));
    start = cycle;
    while (ring_count[3] != 0 && cycle - start < 100) @(posedge clk);
    if (ring_count[3] != 0) fail("Late: port 3 did not accept the WRITE and the DELETE");

    // drain: the walk writes the first key's bucket back before they arrive
    reg_write(REG_CONTROL, 32'd1);
    repeat (4) @(posedge clk);
    drain_closed = 1'b1;
    start = cycle;
    while (writes_to(0, t1) == writes && cycle - start < HELD) @(posedge clk);
    if (writes_to(0, t1) == writes || answer_cycle(write_id) >= 0 || answer_cycle(delete_id) >= 0) begin
      fail("Late: the requests were not held until the walk had written the deleted key's bucket back");
    end
    do begin
      reg_read(REG_STATUS, status);
    end while (!status[0] && cycle - start < STALL_CYCLES);
    if (!status[0]) begin
      fail($sformatf("Late: DRAINED still 0 after %0d cycles", STALL_CYCLES));
      finish_run();
      return;
    end
    if (!model.idle()) fail($sformatf("Late: DRAINED with %0d requests unanswered", model.pending.num()));
    expect_answer(write_id, ST_INSERTED, "Late WRITE", RULE);
    expect_answer(delete_id, ST_DELETED, "Late DELETE", RULE);

    // DRAM as a core reset would leave it
    if (slots_in_dram(written, found_pba) != 1 || found_pba != pba) begin
      fail($sformatf("Late: DRAINED reads 1 but DRAM holds the written key %h in %0d slots of its buckets (%s)",
                     written, slots_in_dram(written, found_pba), RULE));
    end
    if (slots_in_dram(deleted, found_pba) != 0) begin
      fail($sformatf("Late: DRAINED reads 1 but DRAM still holds the deleted key %h (%s)", deleted, RULE));
    end
    open_ports();
    wait_idle();
    send_one(written, OP_LOOKUP);
    send_one(deleted, OP_LOOKUP);
  endtask

  // one request on a key in a chain whose record write is answered SLVERR once
  task automatic record_write_fails(input longint record, input logic [63:0] key, input logic [1:0] op,
                                    input logic [2:0] expected, input string name);
    localparam string RULE = "a failed chain record write is sent again until OKAY";
    int writes;
    int tag;
    writes = line_writes(record);
    u_dram.write_fail[record] = 1;
    tag = int'(push(0, key, op, random_pba()));
    wait_idle();
    expect_answer(tag, expected, name, RULE);
    if (line_writes(record) - writes != 2) begin
      fail($sformatf("%s: %0d writes of record %h, expected 2 (%s)", name, line_writes(record) - writes,
                     40'(record) << 6, RULE));
    end
  endtask

  // Record: LIMIT 0 and both buckets full, so WRITEs go to the chain of the
  // table-1 set. A replace, a delete and an append each meet an SLVERR on
  // their chain record write.
  task automatic case_record_errors();
    localparam string RULE = "a failed chain record write is sent again until OKAY";
    int          p;
    int          q;
    int          tag;
    longint      record;
    longint      errors;
    logic [63:0] keys [$];
    logic [63:0] chained;
    logic [63:0] appended;
    logic [511:0] data;
    fill_full_bucket();
    p = fresh_index(0);
    q = fresh_index(1);
    repeat (SLOTS) keys.push_back(case_key(p, -1));
    add_table2_fillers(keys, q);
    send_all(keys, OP_WRITE);
    chained  = case_key(p, q);
    appended = case_key(p, q);

    record = next_record();
    tag    = int'(push(0, chained, OP_WRITE, random_pba()));
    wait_idle();
    expect_answer(tag, ST_OVERFLOWED, "Record", "both buckets full at LIMIT 0");
    data = u_dram.peek(40'(record) << 6);
    if (!data[SL_VALID] || data[63:0] != chained) fail("Record: the key is not in the next chain record");

    read_counter(STAT_MEM_ERRORS, errors);
    record_write_fails(record, chained, OP_WRITE, ST_REPLACED, "Record replace");
    lookup_expect(chained, ST_HIT, "Record replace", RULE);
    record_write_fails(record, chained, OP_DELETE, ST_DELETED, "Record delete");
    lookup_expect(chained, ST_MISS, "Record delete", RULE);
    record_write_fails(next_record(), appended, OP_WRITE, ST_OVERFLOWED, "Record append");
    lookup_expect(appended, ST_HIT, "Record append", RULE);
    expect_rise(STAT_MEM_ERRORS, errors, 3, "Record");
    send_all(keys, OP_LOOKUP);
  endtask

  // Lower: the path of case Long, none of its buckets cached and reads slow.
  // LIMIT is written lower once the search has issued step 3 + n, so below
  // the depth reached. The search keeps LIMIT 8.
  task automatic case_limit_lowered(input int lowered);
    localparam string RULE = "a search keeps the LIMIT it started with";
    longint      moved;
    longint      after;
    longint      start;
    longint      lowered_at;
    int          chain [10];
    int          depth;
    int          reads;
    int          tag;
    logic [63:0] first [$];
    logic [63:0] second [$];
    logic [63:0] key;
    string       name;
    name = $sformatf("Lower %0d", lowered);
    reg_write(REG_TABLE, 32'd10 | (32'd8 << 8));
    cfg_limit = 8;
    foreach (chain[i]) chain[i] = fresh_index(i % 2);
    for (int i = 0; i < 9; i += 2) repeat (SLOTS) first.push_back(case_key(chain[i], chain[i + 1]));
    for (int i = 1; i < 9; i += 2) repeat (SLOTS) second.push_back(case_key(chain[i + 1], chain[i]));
    send_all(first, OP_WRITE);
    send_all(second, OP_WRITE);
    foreach (chain[i]) evict(i % 2, chain[i], 1);
    key = case_key(chain[0], chain[1]);
    read_counter(STAT_DISPLACEMENTS, moved);

    // TABLE written once the fill for step 3 + n has gone out
    depth = 3 + lowered;
    reads = reads_from(depth % 2, chain[depth]);
    u_dram.read_wait_min = 60;
    u_dram.read_wait_max = 120;
    tag   = int'(push(0, key, OP_WRITE, random_pba()));
    start = cycle;
    while (reads_from(depth % 2, chain[depth]) == reads && answer_cycle(tag) < 0 && cycle - start < 3000) begin
      @(posedge clk);
    end
    if (reads_from(depth % 2, chain[depth]) == reads) fail($sformatf("%s: the search never read B%0d", name, depth));
    reg_write(REG_TABLE, 32'd10 | (32'(lowered) << 8));
    lowered_at = cycle - start;
    if (answer_cycle(tag) >= 0) fail($sformatf("%s: the WRITE was answered before LIMIT was written", name));

    while (answer_cycle(tag) < 0 && cycle - start < 4000) @(posedge clk);
    if (answer_cycle(tag) < 0) begin
      fail($sformatf("%s: WRITE unanswered %0d cycles after it was sent, LIMIT lowered during its search (%s)",
                     name, cycle - start, RULE));
      finish_run();
      return;
    end
    $display("TB %s: LIMIT written %0d cycles and WRITE answered %0d cycles after the WRITE was sent", name,
             lowered_at, answer_cycle(tag) - start);
    u_dram.read_wait_min = 8;
    u_dram.read_wait_max = 8;
    wait_idle();
    expect_answer(tag, ST_OVERFLOWED, name, RULE);

    // no other operation, so no restart: seven moves at LIMIT 8
    read_counter(STAT_DISPLACEMENTS, after);
    if (after - moved != 7) begin
      fail($sformatf("%s: DISPLACEMENTS of slice %0d rose by %0d, expected 7 (%s)", name, case_slice,
                     after - moved, RULE));
    end
    first.push_back(key);
    send_all(first, OP_LOOKUP);
    send_all(second, OP_LOOKUP);
  endtask

  task automatic cases_slice_rules();
    case_slice = 1;
    case_late_requests();

    reg_write(REG_TABLE, 32'd10);
    cfg_limit = 0;
    case_slice = 3;
    case_record_errors();

    for (int lowered = 0; lowered <= 2; lowered++) begin
      case_slice = 3 + lowered;
      case_limit_lowered(lowered);
    end
    reg_write(REG_TABLE, 32'd10 | (32'd2 << 8));
    cfg_limit = 2;
  endtask
  // END slice-rule cases

  bit directed_start = 1'b0;
  bit directed_end   = 1'b0;

  initial begin
    wait (directed_start);
    run_directed();
    directed_end = 1'b1;
  end

  task automatic run_directed();
    configure(10, 2, 96, 96);
    u_dram.read_wait_min  = 8;
    u_dram.read_wait_max  = 8;
    u_dram.write_wait_min = 6;
    u_dram.write_wait_max = 6;

    case_slice = 0;
    case_one_set_lookups(5, "M1");
    case_slice = 1;
    case_write_back(1'b0, 1'b0, "M2");
    case_slice = 2;
    case_write_back(1'b1, 1'b0, "M3");
    case_slice = 3;
    case_drain_twice(1'b0, "M4");
    case_slice = 4;
    case_drain_twice(1'b1, "M5 and M7");
    case_slice = 5;
    case_write_back(1'b1, 1'b1, "M6");

    case_slice = 0;
    case_p1();
    case_slice = 1;
    case_step_race(1'b1);
    case_slice = 2;
    case_locked_set(1'b0, "P3");
    case_slice = 3;
    case_p4();
    case_slice = 4;
    case_entries_held();
    case_slice = 5;
    case_one_set_lookups(2, "P6");
    case_slice = 0;
    case_p7();
    case_slice = 1;
    case_p8();
    case_slice = 2;
    case_locked_set(1'b1, "P10");
    case_slice = 3;
    case_step_race(1'b0);
    case_slice = 5;
    case_s2();

    for (int s = 0; s < SLICES; s++) begin
      case_slice = s;
      case_locked_lookup();
    end
    case_slice = 0;
    case_last_fill_entry();
    case_walk_clean();
    case_drain_last_set();
    reg_write(REG_TABLE, 32'd10 | (32'd4 << 8));
    cfg_limit = 4;
    for (int s = 0; s < SLICES; s++) begin
      case_slice = s;
      case_path_cycle();
    end
    case_slice = 0;
    reg_write(REG_TABLE, 32'd10 | (32'd12 << 8));
    cfg_limit = 8;
    for (int j = 0; j < 8; j++) begin
      if (j < 6) case_path_end(j, 1'b1);
      case_path_end(j, 1'b0);
    end
    case_path_set();
    for (int s = 0; s < SLICES; s++) begin
      case_slice = s;
      case_long_path();
    end
    reg_write(REG_TABLE, 32'd10);
    cfg_limit = 0;
    for (int s = 0; s < SLICES; s++) begin
      case_slice = s;
      case_limit_zero();
    end
    reg_write(REG_TABLE, 32'd10 | (32'd2 << 8));
    cfg_limit = 2;
    case_slice = 2;
    for (int waiting = 1; waiting <= 8; waiting++) case_step_retry(waiting);

    cases_slice_rules();

    check_statistics(1'b0);
    drain();
    scan_table();

    // The widest table, on a cleared table and cache
    reset_core(1'b0);
    drain_closed = 1'b0;
    foreach (set_taken[s, t, i]) set_taken[s][t][i] = 1'b0;
    configure(24, 2, 96, 96);
    for (int s = 0; s < SLICES; s++) begin
      case_slice = s;
      case_far_tag();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // the reset run's pulse cases reload the configuration some 50 times
    if (!$value$plusargs("max_cycles=%d", max_cycles) && test_name == "resets") max_cycles = 320000;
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
      "directed":    begin
        directed_start = 1'b1;
        wait (directed_end);
      end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    finish_run();
  end

endmodule
