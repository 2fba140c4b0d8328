// -----------------------------------------------------------------------------
// lme_tb_pkg.sv : bench random source, key search and words
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package lme_tb_pkg;

  import lme_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_CAPABILITY = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_TABLE      = 12'h00C;
  localparam logic [11:0] REG_SLICE_BASE = 12'h100;
  localparam logic [11:0] REG_STAT_BASE  = 12'h200;
  localparam logic [11:0] SLICE_STRIDE   = 12'h020;

  localparam int STAT_LOOKUPS       = 0;
  localparam int STAT_HITS          = 1;
  localparam int STAT_WRITES        = 2;
  localparam int STAT_DELETES       = 3;
  localparam int STAT_DISPLACEMENTS = 4;
  localparam int STAT_OVERFLOWS     = 5;
  localparam int STAT_MEM_ERRORS    = 6;
  localparam int STAT_FILLS         = 7;

  localparam logic [1:0] OP_RESERVED = 2'd3;

  // Inputs change this long after the clock edge. Driving them at the edge
  // races flops on gated clocks in Verilator, which then see the new value.
  localparam real DRIVE_NS = 0.1;

  // slice register n (0 T1_BASE_LO to 6 OVF_RECORDS) of slice s
  function automatic logic [11:0] slice_reg(input int slice, input int n);
    return REG_SLICE_BASE + SLICE_STRIDE * slice + 12'(4 * n);
  endfunction

  function automatic logic [11:0] stat_reg(input int slice, input int counter);
    return REG_STAT_BASE + SLICE_STRIDE * slice + 12'(4 * counter);
  endfunction

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------
  // The bench draws from its own xorshift generator so that a run depends only
  // on +seed, whatever the simulator does with $urandom.
  class lme_rng;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == '0) begin
        state = 64'd1;
      end
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(input int unsigned limit);
      logic [63:0] word;
      word = next();
      return int'(word[63:32] % limit);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Keys and their places
  // ---------------------------------------------------------------------------
  typedef struct {
    int               slice;
    logic [IDX_W-1:0] index [2];
  } place_t;

  function automatic place_t place_of(input logic [63:0] key, input int bits);
    place_t place;
    place.slice    = int'(slice_of(key));
    place.index[0] = index_mask(hash_t1(key), 5'(bits));
    place.index[1] = index_mask(hash_t2(key), 5'(bits));
    return place;
  endfunction

  // A key whose hashes match the masked values, on one slice or any (-1).
  // The table-1 hash is tested first because it rejects most candidates.
  function automatic logic [63:0] find_key(input lme_rng     rng,
                                           input int         slice,
                                           input logic [23:0] t1_mask,
                                           input logic [23:0] t1_value,
                                           input logic [23:0] t2_mask,
                                           input logic [23:0] t2_value);
    logic [63:0] key;
    forever begin
      key = rng.next();
      if ((hash_t1(key) & t1_mask) != t1_value) continue;
      if ((hash_t2(key) & t2_mask) != t2_value) continue;
      if (slice >= 0 && int'(slice_of(key)) != slice) continue;
      return key;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Request and response words
  // ---------------------------------------------------------------------------
  function automatic logic [REQ_W-1:0] make_request(input logic [63:0] key,
                                                    input logic [43:0] pba,
                                                    input logic [1:0]  op,
                                                    input logic [15:0] tag,
                                                    input logic [1:0]  spare);
    return {spare, tag, op, pba, key};
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      ST_HIT:        return "HIT";
      ST_MISS:       return "MISS";
      ST_INSERTED:   return "INSERTED";
      ST_REPLACED:   return "REPLACED";
      ST_DELETED:    return "DELETED";
      ST_OVERFLOWED: return "OVERFLOWED";
      ST_ERROR:      return "ERROR";
      default:       return "BAD";
    endcase
  endfunction

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_LOOKUP: return "LOOKUP";
      OP_WRITE:  return "WRITE";
      OP_DELETE: return "DELETE";
      default:   return "RESERVED";
    endcase
  endfunction

endpackage
