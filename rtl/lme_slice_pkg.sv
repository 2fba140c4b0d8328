// -----------------------------------------------------------------------------
// lme_slice_pkg.sv : slice-internal request and handoff records
// -----------------------------------------------------------------------------

package lme_slice_pkg;

  import lme_pkg::*;

  // ---------------------------------------------------------------------------
  // Request as held in an in-flight entry
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [KEY_W-1:0]  key;
    logic [PBA_W-1:0]  pba;
    logic [1:0]        op;
    logic [TAG_W-1:0]  tag;
    logic [PORT_W-1:0] port;
  } req_t;

  // ---------------------------------------------------------------------------
  // Response into the slice response queue
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [PORT_W-1:0] port;
    logic [RSP_W-1:0]  rsp;
  } rsp_t;

  // ---------------------------------------------------------------------------
  // Fill request from a lane decision to the miss unit
  // ---------------------------------------------------------------------------
  // need[b] asks for the bucket of bank b. victim_* describe what the set holds
  // now; the set is held by the requesting entry, so it cannot change before
  // the fill lands. The miss unit forms both buckets' addresses from the
  // bases, and the victims' data comes straight from the lane decision, a
  // cycle ahead of the request.
  typedef struct packed {
    logic [ENTRY_W-1:0]          entry;
    logic [1:0]                  need;
    logic [1:0][SET_W-1:0]       set;
    logic [1:0][CTAG_W-1:0]      ctag;
    logic [1:0]                  victim_dirty;
    logic [1:0][CTAG_W-1:0]      victim_ctag;
  } fill_req_t;

  // ---------------------------------------------------------------------------
  // Bank write into the bucket cache
  // ---------------------------------------------------------------------------
  // One record writes any slots of one set, its tag and, in bank 0, its chain
  // head, in one macro cycle. free_en releases an in-flight entry once done.
  typedef struct packed {
    logic                        bank;
    logic [SET_W-1:0]            set;
    logic [SLOTS-1:0]            slot_en;
    logic [SLOTS-1:0][SLOT_W-1:0] slot_data;
    logic                        tag_en;
    logic [31:0]                 tag_word;
    logic                        head_en;
    logic [63:0]                 head_word;
    logic                        free_en;
    logic [ENTRY_W-1:0]          free_entry;
  } bank_write_t;

  // ---------------------------------------------------------------------------
  // Overflow unit work
  // ---------------------------------------------------------------------------
  // A walk for a parked request, or an append of a displaced key.
  typedef struct packed {
    logic                        append;
    logic [ENTRY_W-1:0]          entry;
    req_t                        req;
    logic [SET_W-1:0]            set;
    logic [63:0]                 head_word;
  } ovf_req_t;

  // ---------------------------------------------------------------------------
  // Issued request, from the issue register to the lanes and the banks
  // ---------------------------------------------------------------------------
  // index[0] is the table-1 index (bank 0), index[1] the table-2 index. A step
  // moves its key out of bank src_bank into the other bank. held marks a step
  // whose destination set its own insertion already holds.
  typedef struct packed {
    logic [ENTRY_W-1:0]     entry;
    req_t                   req;
    logic [1:0][IDX_W-1:0]  index;
    logic                   step;
    logic                   src_bank;
    logic                   walked;
    logic                   held;
  } issue_t;

  // ---------------------------------------------------------------------------
  // Lane decision
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ACT_ANSWER      = 3'd0,   // answered, entry free now
    ACT_WRITE       = 3'd1,   // answered, entry freed by its bank write
    ACT_FILL        = 3'd2,   // parked for fills
    ACT_OVERFLOW    = 3'd3,   // parked for a chain walk
    ACT_INSERT      = 3'd4,   // taken by the insert unit
    ACT_INSERT_BUSY = 3'd5,   // parked for the insert unit, retry when it frees
    ACT_STEP        = 3'd6    // step reported to the insert unit
  } action_t;

  // Bucket handed to the insert unit: bucket 1 of a starting WRITE, or the
  // destination bucket of a step, with the chain head of the key's table-1 set.
  // A step reported uncached had its destination set held by its own
  // insertion, and its slots are not the destination's.
  typedef struct packed {
    logic [ENTRY_W-1:0]            entry;
    req_t                          req;
    logic                          uncached;
    logic                          bank;
    logic [1:0][IDX_W-1:0]         index;
    logic [SLOTS-1:0][SLOT_W-1:0]  slots;
    logic [63:0]                   head_word;
  } ins_report_t;

  // Response queue entry, with what the statistics need
  typedef struct packed {
    logic  lookup;
    rsp_t  rsp;
  } rsp_entry_t;

endpackage
