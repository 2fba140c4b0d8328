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

  // records 0 to 31 of the overflow area hold the chain heads
  localparam int HEAD_RECORDS = 32;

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

    // A key whose hashes match the masked values, on one slice or any (-1).
    // The first constrained hash is met by building the key backwards, and
    // the hash functions then judge every candidate.
    function logic [63:0] key_for(input int          slice,
                                  input logic [23:0] t1_mask,
                                  input logic [23:0] t1_value,
                                  input logic [23:0] t2_mask,
                                  input logic [23:0] t2_value);
      logic [63:0] key;
      logic [63:0] word;
      logic [31:0] wanted;
      forever begin
        key  = next();
        word = next();
        if (t1_mask != '0) begin
          wanted    = (word[31:0] & ~{8'h00, t1_mask}) | {8'h00, t1_value & t1_mask};
          key[31:0] = low_half_for(wanted, key[63:32], SALT_T1, 13);
        end else if (t2_mask != '0) begin
          wanted    = (word[31:0] & ~{8'h00, t2_mask}) | {8'h00, t2_value & t2_mask};
          key[31:0] = low_half_for(wanted, key[63:32], SALT_T2, 29);
        end
        if ((hash_t1(key) & t1_mask) != (t1_value & t1_mask)) continue;
        if ((hash_t2(key) & t2_mask) != (t2_value & t2_mask)) continue;
        if (slice >= 0 && int'(slice_of(key)) != slice) continue;
        return key;
      end
    endfunction

    // The low key half that gives a wanted mix for a chosen high half. The
    // step b ^ rotl(b, 11) ^ rotl(b, 19) comes back to b after 32 rounds, so
    // 31 more rounds undo it.
    function logic [31:0] low_half_for(input logic [31:0] mixed, input logic [31:0] high,
                                       input logic [63:0] salt, input int rot);
      logic [31:0] boxed;
      logic [31:0] folded;
      boxed = mixed;
      for (int round = 0; round < 31; round++) begin
        boxed = boxed ^ {boxed[20:0], boxed[31:21]} ^ {boxed[12:0], boxed[31:13]};
      end
      for (int n = 0; n < 8; n++) folded[4*n +: 4] = sbox4_inverse(boxed[4*n +: 4]);
      return folded ^ rotl32(high ^ salt[63:32], rot) ^ salt[31:0];
    endfunction

    function logic [3:0] sbox4_inverse(input logic [3:0] value);
      case (value)
        4'hC: return 4'h0;
        4'h5: return 4'h1;
        4'h6: return 4'h2;
        4'hB: return 4'h3;
        4'h9: return 4'h4;
        4'h0: return 4'h5;
        4'hA: return 4'h6;
        4'hD: return 4'h7;
        4'h3: return 4'h8;
        4'hE: return 4'h9;
        4'hF: return 4'hA;
        4'h8: return 4'hB;
        4'h4: return 4'hC;
        4'h7: return 4'hD;
        4'h1: return 4'hE;
        default: return 4'hF;
      endcase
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

  // The search is a class method, so that simulators keep one copy of it
  // rather than one at every call.
  function automatic logic [63:0] find_key(input lme_rng     rng,
                                           input int         slice,
                                           input logic [23:0] t1_mask,
                                           input logic [23:0] t1_value,
                                           input logic [23:0] t2_mask,
                                           input logic [23:0] t2_value);
    return rng.key_for(slice, t1_mask, t1_value, t2_mask, t2_value);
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
