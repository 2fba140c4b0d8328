// -----------------------------------------------------------------------------
// lme_ahb_regs.sv : AHB-Lite slave and fabric registers
// -----------------------------------------------------------------------------

module lme_ahb_regs
  import lme_pkg::*;
#(
  parameter int LANES  = 2,
  parameter int WORD_W = HADDR_W - 2
) (
  input  logic               hclk,
  input  logic               hrst_n,
  input  logic               hrst_early_n,

  // AHB-Lite slave
  input  logic               ahb_hsel,
  input  logic [HADDR_W-1:0] ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  // configuration crossing
  input  logic               link_ready,
  output logic               acc_valid,
  output logic               acc_write,
  output logic [WORD_W-1:0]  acc_addr,
  output logic [31:0]        acc_wdata,
  input  logic               acc_done,
  input  logic [31:0]        acc_rdata,
  input  logic [WORD_W-1:0]  seq_addr,
  output logic [31:0]        seq_data,
  input  logic               load_valid,
  input  logic [WORD_W-1:0]  load_addr,
  input  logic [31:0]        load_data,
  input  logic               clear
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [WORD_W-1:0] A_CAPABILITY = WORD_W'(10'h000);
  localparam logic [WORD_W-1:0] A_CONTROL    = WORD_W'(10'h001);
  localparam logic [WORD_W-1:0] A_STATUS     = WORD_W'(10'h002);
  localparam logic [WORD_W-1:0] A_TABLE      = WORD_W'(10'h003);

  localparam logic [31:0] TABLE_RESET = 32'h0000_0408;
  localparam logic [31:0] TABLE_MASK  = 32'h0000_0F1F;

  localparam logic [31:0] CAPABILITY = {12'd0, 4'(MAX_LIMIT), 8'(ENTRIES), 4'(SLICES), 4'(LANES)};

  function automatic logic is_base(input logic [WORD_W-1:0] addr);
    return addr[WORD_W-1:6] == (WORD_W-6)'(1) && addr[5:3] < 3'(SLICES) && addr[2:0] != 3'd7;
  endfunction

  function automatic logic is_stat(input logic [WORD_W-1:0] addr);
    return addr[WORD_W-1:6] == (WORD_W-6)'(2) && addr[5:3] < 3'(SLICES);
  endfunction

  function automatic logic is_config(input logic [WORD_W-1:0] addr);
    return addr == A_CONTROL || addr == A_TABLE || is_base(addr);
  endfunction

  // reads that the core answers
  function automatic logic is_remote(input logic [WORD_W-1:0] addr);
    return addr == A_STATUS || is_stat(addr);
  endfunction

  // implemented bits of a slice register
  function automatic logic [31:0] base_mask(input logic [2:0] index);
    case (index)
      3'd0, 3'd2, 3'd4: return 32'hFFFF_FFC0;
      3'd1, 3'd3, 3'd5: return 32'h0000_00FF;
      default:          return 32'h000F_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input logic [WORD_W-1:0] addr);
    if (addr == A_CONTROL) begin
      return 32'h0000_0001;
    end
    if (addr == A_TABLE) begin
      return TABLE_MASK;
    end
    return base_mask(addr[2:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric registers
  // ---------------------------------------------------------------------------
  logic                         control_q;
  logic [31:0]                  table_q;
  logic [SLICES-1:0][6:0][31:0] base_q;
  logic                         write_done;
  logic                         store;
  logic [WORD_W-1:0]            store_addr;
  logic [31:0]                  store_data;

  function automatic logic [31:0] pick_base(input logic [SLICES-1:0][6:0][31:0] base,
                                            input logic [2:0]                   slice,
                                            input logic [2:0]                   index);
    logic [31:0] word;
    word = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 7; r++) begin
        if (slice == 3'(s) && index == 3'(r)) begin
          word = base[s][r];
        end
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] read_config(input logic [WORD_W-1:0]           addr,
                                              input logic                        control,
                                              input logic [31:0]                 table_word,
                                              input logic [SLICES-1:0][6:0][31:0] base);
    if (addr == A_CAPABILITY) begin
      return CAPABILITY;
    end
    if (addr == A_CONTROL) begin
      return {31'd0, control};
    end
    if (addr == A_TABLE) begin
      return table_word;
    end
    if (is_base(addr)) begin
      return pick_base(base, addr[5:3], addr[2:0]);
    end
    return '0;
  endfunction

  assign store      = write_done | load_valid;
  assign store_addr = load_valid ? load_addr : acc_addr;
  assign store_data = (load_valid ? load_data : acc_wdata) & config_mask(store_addr);

  always_ff @(posedge hclk) begin
    if (!hrst_n || clear) begin
      control_q <= 1'b0;
      table_q   <= TABLE_RESET;
      base_q    <= '0;
    end else if (store) begin
      if (store_addr == A_CONTROL) begin
        control_q <= store_data[0];
      end else if (store_addr == A_TABLE) begin
        table_q <= store_data;
      end else if (is_base(store_addr)) begin
        base_q[store_addr[5:3]][store_addr[2:0]] <= store_data;
      end
    end
  end

  assign seq_data = read_config(seq_addr, control_q, table_q, base_q);

  // ---------------------------------------------------------------------------
  // AHB-Lite transfers
  // ---------------------------------------------------------------------------
  // An address phase seen in reset is kept while HREADY is low, so that a
  // transfer begun as hresetn rises is served once the logic is ready.
  // Until the synchronizer's second stage (rst_early_n) releases, the hold
  // and the wait states need an address phase taken at the edge before, so
  // HREADYOUT is high while hresetn is low from the first hclk edge after
  // power-up, and neither the power-up value of busy_q nor a transfer cut by
  // the reset can stall the bus.
  logic              address_phase;
  logic [WORD_W-1:0] haddr_word;
  logic              busy_q;
  logic              reset_phase_q;
  logic              write_q;
  logic [WORD_W-1:0] addr_q;
  logic              acc_valid_q;
  logic [31:0]       wdata_q;
  logic [31:0]       hrdata_q;
  logic              zero_wait;
  logic              issue;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign haddr_word    = ahb_haddr[HADDR_W-1:2];
  assign zero_wait     = !ahb_hwrite & !is_remote(haddr_word) & link_ready;
  assign issue         = busy_q & !acc_valid_q & link_ready;
  assign write_done    = acc_valid_q & acc_done & write_q;

  always_ff @(posedge hclk) begin
    reset_phase_q <= !hrst_n & address_phase;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      busy_q      <= address_phase | (busy_q & !ahb_hready & (hrst_early_n | reset_phase_q));
      acc_valid_q <= 1'b0;
    end else if (!busy_q) begin
      busy_q      <= address_phase & !zero_wait;
    end else if (issue) begin
      if (write_q ? is_config(addr_q) : is_remote(addr_q)) begin
        acc_valid_q <= 1'b1;
      end else begin
        busy_q      <= 1'b0;
      end
    end else if (acc_valid_q && acc_done) begin
      acc_valid_q <= 1'b0;
      busy_q      <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      write_q <= ahb_hwrite;
      addr_q  <= haddr_word;
    end
  end

  always_ff @(posedge hclk) begin
    if (issue) begin
      wdata_q <= ahb_hwdata & config_mask(addr_q);
    end
  end

  always_ff @(posedge hclk) begin
    if (!busy_q && address_phase && zero_wait) begin
      hrdata_q <= read_config(haddr_word, control_q, table_q, base_q);
    end else if (issue && !write_q) begin
      hrdata_q <= read_config(addr_q, control_q, table_q, base_q);
    end else if (acc_valid_q && acc_done && !write_q) begin
      hrdata_q <= acc_rdata;
    end
  end

  assign acc_valid     = acc_valid_q;
  assign acc_write     = write_q;
  assign acc_addr      = addr_q;
  assign acc_wdata     = wdata_q;
  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = !busy_q | (!hrst_early_n & !reset_phase_q);
  assign ahb_hresp     = 1'b0;

endmodule
