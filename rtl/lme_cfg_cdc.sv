// -----------------------------------------------------------------------------
// lme_cfg_cdc.sv : configuration crossing between hclk and clk
// -----------------------------------------------------------------------------

module lme_cfg_cdc
  import lme_pkg::*;
#(
  parameter int WORD_W = HADDR_W - 2
) (
  // fabric side
  input  logic                          hclk,
  input  logic                          hrst_n,
  output logic                          link_ready,
  input  logic                          acc_valid,
  input  logic                          acc_write,
  input  logic [WORD_W-1:0]             acc_addr,
  input  logic [31:0]                   acc_wdata,
  output logic                          acc_done,
  output logic [31:0]                   acc_rdata,
  output logic [WORD_W-1:0]             seq_addr,
  input  logic [31:0]                   seq_data,
  output logic                          load_valid,
  output logic [WORD_W-1:0]             load_addr,
  output logic [31:0]                   load_data,
  output logic                          clear,

  // core side
  input  logic                          clk,
  input  logic                          rst_n,

  // reset pins
  input  logic                          core_reset_n,
  input  logic                          fabric_reset_n,
  input  logic                          test_mode,

  output logic [SLICES-1:0]             cfg_valid,
  output logic [2:0]                    cfg_addr,
  output logic [31:0]                   cfg_data,
  output logic                          drain,
  output logic [2:0]                    stat_addr,
  input  logic [SLICES-1:0][31:0]       stat_data,
  input  logic [SLICES-1:0]             slice_drained,
  input  logic                          axi_idle,
  input  logic                          path_idle,
  output logic                          open
);

  // ---------------------------------------------------------------------------
  // Commands and word addresses
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CMD_READ   = 2'd0;
  localparam logic [1:0] CMD_WRITE  = 2'd1;
  localparam logic [1:0] CMD_BEGIN  = 2'd2;
  localparam logic [1:0] CMD_LANDED = 2'd3;

  localparam logic [WORD_W-1:0] A_CONTROL = WORD_W'(10'h001);
  localparam logic [WORD_W-1:0] A_STATUS  = WORD_W'(10'h002);
  localparam logic [WORD_W-1:0] A_TABLE   = WORD_W'(10'h003);
  localparam logic [WORD_W-1:0] A_FIRST   = A_CONTROL;
  localparam logic [WORD_W-1:0] A_LAST    = WORD_W'(10'h06E);

  localparam logic [31:0] TABLE_RESET = 32'h0000_0408;

  // CONTROL, TABLE, then seven registers of each slice
  function automatic logic [WORD_W-1:0] next_config(input logic [WORD_W-1:0] addr);
    if (addr == A_CONTROL) begin
      return A_TABLE;
    end
    if (addr == A_TABLE) begin
      return WORD_W'(10'h040);
    end
    if (addr[2:0] == 3'd6) begin
      return addr + WORD_W'(2);
    end
    return addr + WORD_W'(1);
  endfunction

  function automatic logic is_base(input logic [WORD_W-1:0] addr);
    return addr[WORD_W-1:6] == (WORD_W-6)'(1) && addr[5:3] < 3'(SLICES) && addr[2:0] != 3'd7;
  endfunction

  function automatic logic is_stat(input logic [WORD_W-1:0] addr);
    return addr[WORD_W-1:6] == (WORD_W-6)'(2) && addr[5:3] < 3'(SLICES);
  endfunction

  // implemented bits of a slice register
  function automatic logic [31:0] base_mask(input logic [2:0] index);
    case (index)
      3'd0, 3'd2, 3'd4: return 32'hFFFF_FFC0;
      3'd1, 3'd3, 3'd5: return 32'h0000_00FF;
      default:          return 32'h000F_FFFF;
    endcase
  endfunction

  localparam logic [31:0] TABLE_MASK = 32'h0000_0F1F;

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

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  typedef enum logic [2:0] {
    F_WAIT_CORE,
    F_PROBE,
    F_RELOAD,
    F_BEGIN,
    F_RESEND,
    F_LANDED,
    F_READY
  } fabric_state_t;

  fabric_state_t     fabric_state;
  logic              fabric_valid_q;
  logic [WORD_W-1:0] seq_q;
  logic              req_q;
  logic [1:0]        cmd_kind_q;
  logic [WORD_W-1:0] cmd_addr_q;
  logic [31:0]       cmd_data_q;
  logic              ack_h;
  logic              core_reset_h;
  logic              configured_h;
  logic              engine_free;
  logic              done;
  logic              start;
  logic [1:0]        start_kind;
  logic [WORD_W-1:0] start_addr;
  logic [31:0]       start_data;

  // core-side response, held while the acknowledge is high
  logic              ack_q;
  logic              rsp_configured_q;
  logic [31:0]       rsp_data_q;

  // ---------------------------------------------------------------------------
  // Synchronizers into hclk
  // ---------------------------------------------------------------------------
  // The fabric side sees the core reset pin through a synchronizer of its own,
  // which the pin clears at once, so it drops its request however short the
  // pulse. It starts a request only once the core side's view of the fabric
  // reset, sent back through lme_sync, has been released since its own reset.
  logic core_reset_h_n;
  logic fabric_view_h;
  logic fabric_armed;

  lme_reset_sync u_core_reset_h (
    .clk         (hclk),
    .rst_in_n    (core_reset_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_reset_h_n),
    .rst_early_n (),
    .rst_copy_n  ()
  );

  assign core_reset_h = !core_reset_h_n;

  logic fabric_reset_c;

  lme_sync #(.WIDTH(1), .RESET(1'b1)) u_fabric_view_h (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in (fabric_reset_c),
    .sync_out (fabric_view_h)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      fabric_armed <= 1'b0;
    end else if (!fabric_view_h) begin
      fabric_armed <= 1'b1;
    end
  end

  lme_sync #(.WIDTH(1), .RESET(1'b0)) u_ack_h (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in (ack_q),
    .sync_out (ack_h)
  );

  logic configured_q;

  lme_sync #(.WIDTH(1), .RESET(1'b0)) u_configured_h (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in (configured_q),
    .sync_out (configured_h)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // A new access starts only once the acknowledge of the last one is low,
  // so every handshake finishes all four phases. configured_h has then
  // settled too, and READY may trust it.
  assign engine_free = !req_q & !ack_h;
  assign done        = req_q & ack_h;

  always_comb begin
    start      = 1'b0;
    start_kind = CMD_READ;
    start_addr = seq_q;
    start_data = seq_data;
    if (engine_free && !core_reset_h && fabric_armed) begin
      case (fabric_state)
        F_PROBE: begin
          start      = 1'b1;
          start_addr = A_STATUS;
        end
        F_RELOAD: begin
          start      = 1'b1;
        end
        F_BEGIN: begin
          start      = 1'b1;
          start_kind = CMD_BEGIN;
        end
        F_RESEND: begin
          start      = 1'b1;
          start_kind = CMD_WRITE;
        end
        F_LANDED: begin
          start      = 1'b1;
          start_kind = CMD_LANDED;
        end
        F_READY: begin
          start      = acc_valid & configured_h;
          start_kind = acc_write ? CMD_WRITE : CMD_READ;
          start_addr = acc_addr;
          start_data = acc_wdata;
        end
        default: begin
          start      = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      fabric_state   <= F_WAIT_CORE;
      fabric_valid_q <= 1'b0;
      seq_q          <= A_FIRST;
      req_q          <= 1'b0;
    end else if (core_reset_h) begin
      fabric_state <= F_WAIT_CORE;
      req_q        <= 1'b0;
    end else begin
      if (start) begin
        req_q <= 1'b1;
      end else if (done) begin
        req_q <= 1'b0;
      end

      case (fabric_state)
        F_WAIT_CORE: begin
          fabric_state <= fabric_valid_q ? F_BEGIN : F_PROBE;
        end
        F_PROBE: begin
          if (done) begin
            seq_q        <= A_FIRST;
            fabric_state <= rsp_configured_q ? F_RELOAD : F_BEGIN;
          end
        end
        F_RELOAD: begin
          if (done) begin
            if (!rsp_configured_q) begin
              fabric_state <= F_BEGIN;
            end else if (seq_q == A_LAST) begin
              fabric_valid_q <= 1'b1;
              fabric_state   <= F_READY;
            end else begin
              seq_q <= next_config(seq_q);
            end
          end
        end
        F_BEGIN: begin
          if (done) begin
            seq_q        <= A_FIRST;
            fabric_state <= F_RESEND;
          end
        end
        F_RESEND: begin
          if (done) begin
            if (seq_q == A_LAST) begin
              fabric_state <= F_LANDED;
            end else begin
              seq_q <= next_config(seq_q);
            end
          end
        end
        F_LANDED: begin
          if (done) begin
            fabric_valid_q <= fabric_valid_q | rsp_configured_q;
            fabric_state   <= rsp_configured_q ? F_READY : F_BEGIN;
          end
        end
        F_READY: begin
          if (engine_free && !configured_h) begin
            fabric_state <= F_BEGIN;
          end
        end
        default: begin
          fabric_state <= F_WAIT_CORE;
        end
      endcase
    end
  end

  // the command is held from the start of a request to its acknowledge
  always_ff @(posedge hclk) begin
    if (start) begin
      cmd_kind_q <= start_kind;
      cmd_addr_q <= start_addr;
      cmd_data_q <= start_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric register updates and AHB completion
  // ---------------------------------------------------------------------------
  // A reload that finds the core unconfigured means both sides were reset,
  // so the fabric registers return to their reset values before the resend.
  assign link_ready = (fabric_state == F_READY);
  assign acc_done   = done & (fabric_state == F_READY);
  assign acc_rdata  = rsp_data_q;
  assign seq_addr   = seq_q;
  assign load_valid = done & (fabric_state == F_RELOAD) & rsp_configured_q;
  assign load_addr  = seq_q;
  assign load_data  = rsp_data_q;
  assign clear      = done & ((fabric_state == F_PROBE) | (fabric_state == F_RELOAD)) & !rsp_configured_q;

  // ===========================================================================
  // Core side
  // ===========================================================================

  typedef enum logic [2:0] {
    C_IDLE,
    C_EXEC,
    C_STAT_ADDR,
    C_STAT_DATA,
    C_HOLD
  } core_state_t;

  core_state_t                          core_state;
  logic                                 req_c;
  logic [1:0]                           kind_c;
  logic [WORD_W-1:0]                    addr_c;
  logic [31:0]                          data_c;
  logic                                 loading_q;
  logic                                 drain_q;
  logic [31:0]                          table_q;
  logic [SLICES-1:0][6:0][31:0]         base_q;
  logic [SLICES-1:0]                    cfg_valid_q;
  logic [2:0]                           cfg_addr_q;
  logic [31:0]                          cfg_data_q;
  logic [2:0]                           stat_addr_q;
  logic                                 drained_q;
  logic [2:0]                           slice_c;
  logic [2:0]                           reg_c;
  logic [31:0]                          stat_word;

  // ---------------------------------------------------------------------------
  // Synchronizers into clk
  // ---------------------------------------------------------------------------
  // The mirror of the fabric side: the core side sees the fabric reset pin
  // through its own synchronizer, and takes a request only once the fabric
  // side's view of the core reset has been released since the core reset.
  // Its view of a short fabric reset can end before req_c shows the request
  // dropped by that reset, so after a fabric reset it also waits until it
  // has seen req_c low (req_low_c). The fabric side needs no such flag: an
  // acknowledge raised before a core reset shows in ack_h by the third hclk
  // edge after the pin rises, where its view of the core reset is released,
  // and it starts a request only two edges later and only with ack_h low.
  logic fabric_reset_c_n;
  logic core_view_c;
  logic core_armed;
  logic req_low_c;

  lme_reset_sync u_fabric_reset_c (
    .clk         (clk),
    .rst_in_n    (fabric_reset_n),
    .test_mode   (test_mode),
    .rst_out_n   (fabric_reset_c_n),
    .rst_early_n (),
    .rst_copy_n  ()
  );

  assign fabric_reset_c = !fabric_reset_c_n;

  lme_sync #(.WIDTH(1), .RESET(1'b0)) u_req_c (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_q),
    .sync_out (req_c)
  );

  lme_sync #(.WIDTH(1), .RESET(1'b1)) u_core_view_c (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_reset_h),
    .sync_out (core_view_c)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_armed <= 1'b0;
    end else if (!core_view_c) begin
      core_armed <= 1'b1;
    end
  end

  // After a core reset core_armed guards the request, and u_req_c starts low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_low_c <= 1'b1;
    end else if (fabric_reset_c) begin
      req_low_c <= 1'b0;
    end else if (!req_c) begin
      req_low_c <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  assign slice_c = addr_c[5:3];
  assign reg_c   = addr_c[2:0];
  // Registered so the idle terms stay off the response path. A STATUS read
  // takes far longer than the cycle this adds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= drain_q & (&slice_drained) & axi_idle & path_idle;
    end
  end

  always_comb begin
    stat_word = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_c == 3'(s)) begin
        stat_word = stat_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state       <= C_IDLE;
      ack_q            <= 1'b0;
      loading_q        <= 1'b0;
      configured_q     <= 1'b0;
      drain_q          <= 1'b0;
      table_q          <= TABLE_RESET;
      base_q           <= '0;
      cfg_valid_q      <= '0;
      cfg_addr_q       <= '0;
      cfg_data_q       <= '0;
      stat_addr_q      <= '0;
    end else begin
      cfg_valid_q <= '0;

      if (fabric_reset_c) begin
        core_state <= C_IDLE;
        ack_q      <= 1'b0;
      end else begin
        case (core_state)
          C_IDLE: begin
            if (req_c && core_armed && req_low_c) begin
              core_state <= C_EXEC;
            end
          end

          C_EXEC: begin
            if (kind_c == CMD_READ && is_stat(addr_c)) begin
              stat_addr_q <= reg_c;
              core_state  <= C_STAT_ADDR;
            end else begin
              ack_q      <= 1'b1;
              core_state <= C_HOLD;
            end
            case (kind_c)
              CMD_WRITE: begin
                if (addr_c == A_CONTROL) begin
                  drain_q <= data_c[0];
                end else if (addr_c == A_TABLE) begin
                  table_q     <= data_c & TABLE_MASK;
                  cfg_valid_q <= '1;
                  cfg_addr_q  <= 3'd0;
                  cfg_data_q  <= data_c & TABLE_MASK;
                end else if (is_base(addr_c)) begin
                  base_q[slice_c][reg_c] <= data_c & base_mask(reg_c);
                  cfg_valid_q[slice_c]   <= 1'b1;
                  cfg_addr_q             <= reg_c + 3'd1;
                  cfg_data_q             <= data_c & base_mask(reg_c);
                end
              end
              CMD_BEGIN: begin
                loading_q    <= 1'b1;
                configured_q <= 1'b0;
              end
              CMD_LANDED: begin
                loading_q    <= 1'b0;
                configured_q <= loading_q;
              end
              default: begin
              end
            endcase
          end

          // the slice registers stat_data one edge after stat_addr
          C_STAT_ADDR: begin
            core_state <= C_STAT_DATA;
          end

          C_STAT_DATA: begin
            ack_q      <= 1'b1;
            core_state <= C_HOLD;
          end

          C_HOLD: begin
            if (!req_c) begin
              ack_q      <= 1'b0;
              core_state <= C_IDLE;
            end
          end

          default: begin
            core_state <= C_IDLE;
          end
        endcase
      end
    end
  end

  // Response word. It has no reset, so it stays stable through a core reset
  // while the fabric side may still see the acknowledge.
  always_ff @(posedge clk) begin
    if (rst_n && !fabric_reset_c) begin
      if (core_state == C_EXEC) begin
        rsp_data_q <= '0;
        case (kind_c)
          CMD_WRITE: begin
            rsp_configured_q <= configured_q;
          end
          CMD_BEGIN: begin
            rsp_configured_q <= 1'b0;
          end
          CMD_LANDED: begin
            rsp_configured_q <= loading_q;
          end
          default: begin
            rsp_configured_q <= configured_q;
            if (addr_c == A_STATUS) begin
              rsp_data_q <= {30'd0, configured_q, drained_q};
            end else if (addr_c == A_CONTROL) begin
              rsp_data_q <= {31'd0, drain_q};
            end else if (addr_c == A_TABLE) begin
              rsp_data_q <= table_q;
            end else if (is_base(addr_c)) begin
              rsp_data_q <= pick_base(base_q, slice_c, reg_c);
            end
          end
        endcase
      end else if (core_state == C_STAT_DATA) begin
        rsp_data_q <= stat_word;
      end
    end
  end

  // the command is stable while req_c is high
  always_ff @(posedge clk) begin
    if (core_state == C_IDLE && req_c) begin
      kind_c <= cmd_kind_q;
      addr_c <= cmd_addr_q;
      data_c <= cmd_data_q;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_data  = cfg_data_q;
  assign stat_addr = stat_addr_q;
  assign drain     = drain_q;
  assign open      = configured_q & !drain_q;

endmodule
