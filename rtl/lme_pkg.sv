// -----------------------------------------------------------------------------
// lme_pkg.sv : shared sizes, word layouts and hashes
// -----------------------------------------------------------------------------

package lme_pkg;

  // ---------------------------------------------------------------------------
  // Block sizes
  // ---------------------------------------------------------------------------
  localparam int PORTS        = 6;
  localparam int SLICES       = 6;
  localparam int KEY_W        = 64;
  localparam int PBA_W        = 44;
  localparam int TAG_W        = 16;
  localparam int REQ_W        = 128;
  localparam int RSP_W        = 64;
  localparam int PORT_W       = 3;
  localparam int ADDR_W       = 40;
  localparam int IDX_W        = 24;
  localparam int SET_W        = 8;
  localparam int CTAG_W       = IDX_W - SET_W;
  localparam int SLOT_W       = 128;
  localparam int SLOTS        = 4;
  localparam int BUCKET_W     = SLOT_W * SLOTS;
  localparam int LINK_W       = 128;

  // lanes in each slice, read by the top's capability register
  localparam int SLICE_LANES  = 1;

  // in-flight entries, of which the last STEP_ENTRIES serve displacement steps only
  localparam int ENTRIES      = 32;
  localparam int ENTRY_W      = 5;
  localparam int MAX_LIMIT    = 8;
  localparam int STEP_ENTRIES = MAX_LIMIT;
  localparam int WAIT_DEPTH   = 8;

  // miss unit and memory link
  localparam int FILL_ENTRIES = 8;
  localparam int WB_ENTRIES   = 4;
  localparam int ML_ID_W      = 4;
  localparam int AXI_ID_W     = PORT_W + ML_ID_W;
  localparam int AXI_DATA_W   = 256;

  // link queues hold the credit round trip
  localparam int LINK_CREDITS = 4;

  // configuration port
  localparam int HADDR_W      = 12;

  // ---------------------------------------------------------------------------
  // Operations and status codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  localparam logic [2:0] ST_HIT        = 3'd0;
  localparam logic [2:0] ST_MISS       = 3'd1;
  localparam logic [2:0] ST_INSERTED   = 3'd2;
  localparam logic [2:0] ST_REPLACED   = 3'd3;
  localparam logic [2:0] ST_DELETED    = 3'd4;
  localparam logic [2:0] ST_OVERFLOWED = 3'd5;
  localparam logic [2:0] ST_ERROR      = 3'd6;

  // ---------------------------------------------------------------------------
  // Request word
  // ---------------------------------------------------------------------------
  localparam int RQ_KEY_LO = 0;
  localparam int RQ_PBA_LO = 64;
  localparam int RQ_OP_LO  = 108;
  localparam int RQ_TAG_LO = 110;

  function automatic logic [KEY_W-1:0] req_key(input logic [REQ_W-1:0] word);
    return word[RQ_KEY_LO +: KEY_W];
  endfunction

  function automatic logic [PBA_W-1:0] req_pba(input logic [REQ_W-1:0] word);
    return word[RQ_PBA_LO +: PBA_W];
  endfunction

  function automatic logic [1:0] req_op(input logic [REQ_W-1:0] word);
    return word[RQ_OP_LO +: 2];
  endfunction

  function automatic logic [TAG_W-1:0] req_tag(input logic [REQ_W-1:0] word);
    return word[RQ_TAG_LO +: TAG_W];
  endfunction

  // ---------------------------------------------------------------------------
  // Response word
  // ---------------------------------------------------------------------------
  localparam int RS_TAG_LO    = 0;
  localparam int RS_PBA_LO    = 16;
  localparam int RS_STATUS_LO = 60;

  function automatic logic [RSP_W-1:0] make_rsp(input logic [TAG_W-1:0] tag,
                                                input logic [PBA_W-1:0] pba,
                                                input logic [2:0]       status);
    logic [RSP_W-1:0] word;
    word = '0;
    word[RS_TAG_LO +: TAG_W]  = tag;
    word[RS_PBA_LO +: PBA_W]  = pba;
    word[RS_STATUS_LO +: 3]   = status;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot, cache tag and chain words
  // ---------------------------------------------------------------------------
  localparam int SL_KEY_LO   = 0;
  localparam int SL_PBA_LO   = 64;
  localparam int SL_VALID    = 108;

  localparam int TG_VALID    = 16;
  localparam int TG_DIRTY    = 17;

  // chain head and record link: bits [39:6] of a record address, then valid
  localparam int LINK_ADDR_W = ADDR_W - 6;
  localparam int LK_VALID    = LINK_ADDR_W;

  function automatic logic [SLOT_W-1:0] make_slot(input logic [KEY_W-1:0] key,
                                                  input logic [PBA_W-1:0] pba);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    slot[SL_KEY_LO +: KEY_W] = key;
    slot[SL_PBA_LO +: PBA_W] = pba;
    slot[SL_VALID]           = 1'b1;
    return slot;
  endfunction

  // ---------------------------------------------------------------------------
  // Hashes
  // ---------------------------------------------------------------------------
  localparam logic [63:0] SALT_SLICE = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] SALT_T1    = 64'hC2B2_AE3D_27D4_EB4F;
  localparam logic [63:0] SALT_T2    = 64'h1656_67B1_9E37_79F9;

  function automatic logic [31:0] rotl32(input logic [31:0] x, input int amount);
    return (x << amount) | (x >> (32 - amount));
  endfunction

  function automatic logic [3:0] sbox4(input logic [3:0] x);
    case (x)
      4'h0: return 4'hC;
      4'h1: return 4'h5;
      4'h2: return 4'h6;
      4'h3: return 4'hB;
      4'h4: return 4'h9;
      4'h5: return 4'h0;
      4'h6: return 4'hA;
      4'h7: return 4'hD;
      4'h8: return 4'h3;
      4'h9: return 4'hE;
      4'hA: return 4'hF;
      4'hB: return 4'h8;
      4'hC: return 4'h4;
      4'hD: return 4'h7;
      4'hE: return 4'h1;
      default: return 4'h2;
    endcase
  endfunction

  function automatic logic [31:0] key_mix(input logic [63:0] key,
                                          input logic [63:0] salt,
                                          input int          rot);
    logic [63:0] salted;
    logic [31:0] folded;
    logic [31:0] boxed;
    salted = key ^ salt;
    folded = salted[31:0] ^ rotl32(salted[63:32], rot);
    for (int n = 0; n < 8; n++) begin
      boxed[4*n +: 4] = sbox4(folded[4*n +: 4]);
    end
    return boxed ^ rotl32(boxed, 11) ^ rotl32(boxed, 19);
  endfunction

  // slice number 0 to 5: the low byte of the mix scaled by six
  function automatic logic [PORT_W-1:0] slice_of(input logic [63:0] key);
    logic [31:0] mixed;
    logic [10:0] scaled;
    mixed  = key_mix(key, SALT_SLICE, 7);
    scaled = ({3'b000, mixed[7:0]} << 2) + ({3'b000, mixed[7:0]} << 1);
    return scaled[10:8];
  endfunction

  function automatic logic [IDX_W-1:0] hash_t1(input logic [63:0] key);
    logic [31:0] mixed;
    mixed = key_mix(key, SALT_T1, 13);
    return mixed[IDX_W-1:0];
  endfunction

  function automatic logic [IDX_W-1:0] hash_t2(input logic [63:0] key);
    logic [31:0] mixed;
    mixed = key_mix(key, SALT_T2, 29);
    return mixed[IDX_W-1:0];
  endfunction

  // bucket index of a hash at table size 2^bits
  function automatic logic [IDX_W-1:0] index_mask(input logic [IDX_W-1:0] hash,
                                                  input logic [4:0]       bits);
    logic [IDX_W-1:0] mask;
    mask = ({IDX_W{1'b1}} >> (IDX_W - 32'(bits)));
    return hash & mask;
  endfunction

endpackage
