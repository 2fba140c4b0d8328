// -----------------------------------------------------------------------------
// lme_slice_cfg.sv : slice configuration copy and statistics counters
// -----------------------------------------------------------------------------

module lme_slice_cfg
  import lme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_valid,
  input  logic [2:0]         cfg_addr,
  input  logic [31:0]        cfg_data,

  output logic [4:0]         table_bits,
  output logic [3:0]         limit,
  output logic [ADDR_W-1:0]  t1_base,
  output logic [ADDR_W-1:0]  t2_base,
  output logic [ADDR_W-1:0]  ovf_base,
  output logic [19:0]        ovf_records,
  output logic               ovf_reload,

  input  logic               event_lookup,
  input  logic               event_hit,
  input  logic               event_write,
  input  logic               event_delete,
  input  logic               event_displacement,
  input  logic               event_overflow,
  input  logic               event_mem_error,
  input  logic               event_fill,

  input  logic [2:0]         stat_addr,
  output logic [31:0]        stat_data
);

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  localparam logic [2:0] CFG_TABLE       = 3'd0;
  localparam logic [2:0] CFG_T1_BASE_LO  = 3'd1;
  localparam logic [2:0] CFG_T1_BASE_HI  = 3'd2;
  localparam logic [2:0] CFG_T2_BASE_LO  = 3'd3;
  localparam logic [2:0] CFG_T2_BASE_HI  = 3'd4;
  localparam logic [2:0] CFG_OVF_BASE_LO = 3'd5;
  localparam logic [2:0] CFG_OVF_BASE_HI = 3'd6;
  localparam logic [2:0] CFG_OVF_RECORDS = 3'd7;

  logic [4:0] bits_clamped;
  logic [3:0] limit_clamped;

  always_comb begin
    bits_clamped = cfg_data[4:0];
    if (cfg_data[4:0] < 5'd8) begin
      bits_clamped = 5'd8;
    end else if (cfg_data[4:0] > 5'd24) begin
      bits_clamped = 5'd24;
    end

    limit_clamped = cfg_data[11:8];
    if (cfg_data[11:8] > 4'd8) begin
      limit_clamped = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_bits  <= 5'd8;
      limit       <= 4'd4;
      t1_base     <= '0;
      t2_base     <= '0;
      ovf_base    <= '0;
      ovf_records <= '0;
    end else if (cfg_valid) begin
      case (cfg_addr)
        CFG_TABLE: begin
          table_bits <= bits_clamped;
          limit      <= limit_clamped;
        end
        CFG_T1_BASE_LO:  t1_base[31:6]  <= cfg_data[31:6];
        CFG_T1_BASE_HI:  t1_base[39:32] <= cfg_data[7:0];
        CFG_T2_BASE_LO:  t2_base[31:6]  <= cfg_data[31:6];
        CFG_T2_BASE_HI:  t2_base[39:32] <= cfg_data[7:0];
        CFG_OVF_BASE_LO: ovf_base[31:6] <= cfg_data[31:6];
        CFG_OVF_BASE_HI: ovf_base[39:32] <= cfg_data[7:0];
        default:         ovf_records    <= cfg_data[19:0];
      endcase
    end
  end

  // OVF_RECORDS comes after the bases, in the resend and in the software
  // sequence, so its write starts the load of the chain heads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovf_reload <= 1'b0;
    end else begin
      ovf_reload <= cfg_valid && (cfg_addr == CFG_OVF_RECORDS);
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics counters
  // ---------------------------------------------------------------------------
  logic [7:0]       events;
  logic [7:0][31:0] counters;

  assign events = {event_fill, event_mem_error, event_overflow, event_displacement,
                   event_delete, event_write, event_hit, event_lookup};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (events[c]) begin
          counters[c] <= counters[c] + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_data <= '0;
    end else begin
      stat_data <= counters[stat_addr];
    end
  end

endmodule
