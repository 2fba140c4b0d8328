// -----------------------------------------------------------------------------
// lme_ref_model.sv : transaction-level reference model of the map
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package lme_ref_pkg;

  import lme_pkg::*;
  import lme_tb_pkg::*;

  localparam int  MIN_LATENCY = 13;
  localparam int  GROUP_MAX   = 7;

  typedef struct {
    int          port;
    logic [15:0] tag;
    logic [63:0] key;
    logic [1:0]  op;
    logic [43:0] pba;
    longint      accepted;
    longint      order;
    int          slice;
    int          others [2];
    longint      issued [2];
  } request_t;

  typedef struct {
    request_t    request;
    logic [2:0]  status;
    logic [43:0] pba;
    longint      cycle;
  } answer_t;

  class lme_ref_model;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------
    int          bits;
    int          records [SLICES];
    int          chain_records [SLICES];
    int          failures;
    longint      order;

    // ERROR is accepted from a request alive inside this window
    longint      error_from;
    longint      error_until;

    // table
    logic [43:0] stored     [logic [63:0]];
    bit          unknown    [logic [63:0]];
    place_t      places     [logic [63:0]];

    // bucket occupancy bounds: a candidate is a stored key or one being written
    bit          counted    [logic [63:0]];
    int          writes_out [logic [63:0]];
    int          candidates [longint];
    longint      issues     [longint];

    // requests in flight and answers of open groups
    request_t    pending    [int];
    int          in_flight  [logic [63:0]];
    answer_t     held       [$];

    // counts since the last core reset
    longint      lookups       [SLICES];
    longint      lookup_errors [SLICES];
    longint      hits          [SLICES];
    longint      writes        [SLICES];
    longint      deletes       [SLICES];
    longint      overflowed    [SLICES];
    longint      errors        [SLICES];
    longint      inserts       [SLICES];

    // groups of requests in flight together on one key
    longint      shared_groups = 0;
    longint      write_races   = 0;

    function new();
      bits        = 8;
      failures    = 0;
      order       = 0;
      error_from  = -1;
      error_until = -1;
      foreach (records[s]) begin
        records[s]       = 0;
        chain_records[s] = 0;
      end
      reset_counts();
    endfunction

    function void fail(input string message);
      failures++;
      $display("TB ERROR model: %s", message);
    endfunction

    // -------------------------------------------------------------------------
    // Configuration and resets
    // -------------------------------------------------------------------------
    function void configure(input int table_bits);
      bits = table_bits;
      places.delete();
      candidates.delete();
      counted.delete();
      foreach (stored[key]) update_count(key);
    endfunction

    function void reset_counts();
      foreach (lookups[s]) begin
        lookups[s]       = 0;
        lookup_errors[s] = 0;
        hits[s]          = 0;
        writes[s]        = 0;
        deletes[s]       = 0;
        overflowed[s]    = 0;
        errors[s]        = 0;
        inserts[s]       = 0;
      end
    endfunction

    // core reset: every request in flight is lost
    function void abandon();
      pending.delete();
      in_flight.delete();
      held.delete();
      writes_out.delete();
      issues.delete();
      reset_counts();
      candidates.delete();
      counted.delete();
      foreach (stored[key]) update_count(key);
    endfunction

    // table initialised again in DRAM
    function void clear_table();
      foreach (chain_records[s]) chain_records[s] = 0;
      stored.delete();
      unknown.delete();
      candidates.delete();
      counted.delete();
      issues.delete();
    endfunction

    function void forget(input logic [63:0] key);
      unknown[key] = 1'b1;
      if (stored.exists(key)) begin
        stored.delete(key);
        update_count(key);
      end
    endfunction

    function void allow_errors(input longint from_cycle, input longint until_cycle);
      if (error_from < 0 || from_cycle < error_from) begin
        error_from = from_cycle;
      end
      if (until_cycle > error_until) begin
        error_until = until_cycle;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Places and bounds
    // -------------------------------------------------------------------------
    function place_t place(input logic [63:0] key);
      if (!places.exists(key)) begin
        places[key] = place_of(key, bits);
      end
      return places[key];
    endfunction

    function longint bucket_id(input logic [63:0] key, input int table_number);
      place_t where;
      where = place(key);
      return (longint'(where.slice) << 26) | (longint'(table_number) << 25)
             | longint'(where.index[table_number]);
    endfunction

    function void update_count(input logic [63:0] key);
      bit wanted;
      int step;
      wanted = stored.exists(key);
      if (writes_out.exists(key)) begin
        if (writes_out[key] > 0) wanted = 1'b1;
      end
      if (counted.exists(key)) begin
        if (wanted == counted[key]) return;
      end else if (!wanted) begin
        return;
      end
      step = wanted ? 1 : -1;
      for (int t = 0; t < 2; t++) begin
        longint id;
        id = bucket_id(key, t);
        if (!candidates.exists(id)) candidates[id] = 0;
        candidates[id] += step;
      end
      counted[key] = wanted;
    endfunction

    // upper bound on the other keys in a bucket while the request was alive
    function int bucket_bound(input request_t request, input int table_number);
      longint id;
      longint now_issued;
      id = bucket_id(request.key, table_number);
      now_issued = 0;
      if (issues.exists(id)) now_issued = issues[id];
      return request.others[table_number] + int'(now_issued - request.issued[table_number]);
    endfunction

    function bit may_overflow(input request_t request);
      if (chain_records[request.slice] >= records[request.slice]) return 1'b0;
      return bucket_bound(request, 0) >= SLOTS && bucket_bound(request, 1) >= SLOTS;
    endfunction

    // every chain record may be taken by requests still in flight
    function bit may_run_out(input request_t request);
      return chain_records[request.slice] + pending.num() + 1 >= records[request.slice];
    endfunction

    function bit error_window(input request_t request, input longint cycle);
      return error_from >= 0 && request.accepted <= error_until && cycle >= error_from;
    endfunction

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------
    function bit tag_busy(input int port, input logic [15:0] tag);
      return pending.exists(port * 65536 + int'(tag));
    endfunction

    function int outstanding(input int port);
      int count;
      count = 0;
      foreach (pending[id]) begin
        if (id / 65536 == port) count++;
      end
      return count;
    endfunction

    function void accept(input int port, input logic [REQ_W-1:0] word, input longint cycle);
      request_t request;
      int       id;
      request.port     = port;
      request.key      = req_key(word);
      request.pba      = req_pba(word);
      request.op       = req_op(word);
      request.tag      = req_tag(word);
      request.accepted = cycle;
      request.order    = order++;
      request.slice    = place(request.key).slice;
      id = port * 65536 + int'(request.tag);
      if (pending.exists(id)) begin
        fail($sformatf("port %0d tag %h accepted while outstanding", port, request.tag));
      end

      if (request.op == OP_WRITE) begin
        if (!writes_out.exists(request.key)) writes_out[request.key] = 0;
        writes_out[request.key]++;
        update_count(request.key);
        for (int t = 0; t < 2; t++) begin
          longint bucket;
          bucket = bucket_id(request.key, t);
          if (!issues.exists(bucket)) issues[bucket] = 0;
          issues[bucket]++;
          request.issued[t] = issues[bucket];
          request.others[t] = -1;
          if (candidates.exists(bucket)) request.others[t] += candidates[bucket];
        end
      end else begin
        request.issued = '{0, 0};
        request.others = '{0, 0};
      end

      pending[id] = request;
      if (!in_flight.exists(request.key)) in_flight[request.key] = 0;
      in_flight[request.key]++;
    endfunction

    // -------------------------------------------------------------------------
    // Responses
    // -------------------------------------------------------------------------
    function bit respond(input int port, input logic [RSP_W-1:0] word, input longint cycle,
                         output request_t request);
      answer_t answer;
      int      id;
      logic [15:0] tag;
      tag = word[RS_TAG_LO +: TAG_W];
      id  = port * 65536 + int'(tag);
      if (word[63] !== 1'b0 || word[RS_STATUS_LO +: 3] > ST_ERROR) begin
        fail($sformatf("port %0d response %h has a bad status or bit 63", port, word));
      end
      if (!pending.exists(id)) begin
        fail($sformatf("port %0d response %h with tag %h that no request holds", port, word, tag));
        return 1'b0;
      end
      request = pending[id];
      pending.delete(id);

      if (request.op != OP_RESERVED && cycle - request.accepted < MIN_LATENCY) begin
        fail($sformatf("port %0d tag %h %s answered after %0d cycles", port, tag,
                       op_name(request.op), cycle - request.accepted));
      end

      answer.request = request;
      answer.status  = word[RS_STATUS_LO +: 3];
      answer.pba     = word[RS_PBA_LO +: PBA_W];
      answer.cycle   = cycle;
      held.push_back(answer);

      in_flight[request.key]--;
      if (in_flight[request.key] == 0) begin
        in_flight.delete(request.key);
        close_group(request.key);
      end
      return 1'b1;
    endfunction

    // one answer against the state it saw; the state moves on when it matches
    function bit allowed(input answer_t answer, inout bit present, inout logic [43:0] pba);
      request_t request;
      request = answer.request;

      if (answer.status == ST_ERROR && answer.pba == '0) begin
        if (request.op == OP_RESERVED || error_window(request, answer.cycle)) return 1'b1;
        if (request.op == OP_WRITE && !present && may_run_out(request)) return 1'b1;
      end

      case (request.op)
        OP_LOOKUP: begin
          if (present) return answer.status == ST_HIT && answer.pba == pba;
          return answer.status == ST_MISS && answer.pba == '0;
        end
        OP_WRITE: begin
          if (present) begin
            if (answer.status != ST_REPLACED || answer.pba != pba) return 1'b0;
          end else begin
            if (answer.pba != request.pba) return 1'b0;
            if (answer.status != ST_INSERTED
                && !(answer.status == ST_OVERFLOWED && may_overflow(request))) return 1'b0;
          end
          present = 1'b1;
          pba     = request.pba;
          return 1'b1;
        end
        OP_DELETE: begin
          if (present) begin
            if (answer.status != ST_DELETED || answer.pba != pba) return 1'b0;
            present = 1'b0;
            pba     = '0;
            return 1'b1;
          end
          return answer.status == ST_MISS && answer.pba == '0;
        end
        default: return 1'b0;
      endcase
    endfunction

    // Requests on one port keep their acceptance order, except two LOOKUPs.
    function bit in_port_order(input answer_t answers [$], input int arrangement [GROUP_MAX], input int count);
      for (int i = 0; i < count; i++) begin
        for (int j = i + 1; j < count; j++) begin
          request_t first;
          request_t second;
          first  = answers[arrangement[i]].request;
          second = answers[arrangement[j]].request;
          if (first.port == second.port && second.order < first.order
              && !(first.op == OP_LOOKUP && second.op == OP_LOOKUP)) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit next_sequence(inout int arrangement [GROUP_MAX], input int count);
      int i;
      int j;
      int swap;
      i = count - 2;
      while (i >= 0 && arrangement[i] >= arrangement[i + 1]) i--;
      if (i < 0) return 1'b0;
      j = count - 1;
      while (arrangement[j] <= arrangement[i]) j--;
      swap = arrangement[i];
      arrangement[i] = arrangement[j];
      arrangement[j] = swap;
      for (int low = i + 1, high = count - 1; low < high; low++, high--) begin
        swap = arrangement[low];
        arrangement[low] = arrangement[high];
        arrangement[high] = swap;
      end
      return 1'b1;
    endfunction

    function void close_group(input logic [63:0] key);
      answer_t     answers [$];
      answer_t     rest [$];
      int          arrangement [GROUP_MAX];
      int          count;
      bit          matched;
      bit          lookups_only;
      bit          present;
      logic [43:0] pba;

      foreach (held[i]) begin
        if (held[i].request.key == key) answers.push_back(held[i]);
        else rest.push_back(held[i]);
      end
      held = rest;
      count = answers.size();
      if (count > 1) begin
        int group_writes;
        group_writes = 0;
        foreach (answers[i]) if (answers[i].request.op == OP_WRITE) group_writes++;
        shared_groups++;
        if (group_writes > 1) write_races++;
      end

      foreach (answers[i]) begin
        if (answers[i].request.op == OP_WRITE) begin
          writes_out[key]--;
        end
      end

      if (unknown.exists(key)) begin
        update_count(key);
        return;
      end

      // LOOKUPs alone change nothing, so each must see the stored state
      lookups_only = 1'b1;
      foreach (answers[i]) if (answers[i].request.op != OP_LOOKUP) lookups_only = 1'b0;

      matched = 1'b0;
      if (lookups_only) begin
        matched = 1'b1;
        foreach (answers[i]) begin
          present = stored.exists(key);
          pba     = stored_pba(key);
          if (!allowed(answers[i], present, pba)) matched = 1'b0;
        end
        present = stored.exists(key);
        pba     = stored_pba(key);
      end else if (count <= GROUP_MAX) begin
        for (int i = 0; i < GROUP_MAX; i++) arrangement[i] = i;
        do begin
          if (in_port_order(answers, arrangement, count)) begin
            present = stored.exists(key);
            pba     = stored_pba(key);
            matched = 1'b1;
            for (int i = 0; i < count && matched; i++) begin
              matched = allowed(answers[arrangement[i]], present, pba);
            end
          end
        end while (!matched && next_sequence(arrangement, count));
      end

      if (!matched) begin
        fail($sformatf("key %h: no order of its requests explains the answers (stored %s %h)",
                       key, stored.exists(key) ? "yes" : "no", stored_pba(key)));
        foreach (answers[i]) begin
          $display("TB ERROR model:   port %0d tag %h %s pba %h accepted %0d answered %0d: %s pba %h",
                   answers[i].request.port, answers[i].request.tag, op_name(answers[i].request.op),
                   answers[i].request.pba, answers[i].request.accepted, answers[i].cycle,
                   status_name(answers[i].status), answers[i].pba);
        end
        forget(key);
        update_count(key);
        return;
      end

      if (present) stored[key] = pba;
      else if (stored.exists(key)) stored.delete(key);
      update_count(key);

      foreach (answers[i]) begin
        int slice;
        slice = answers[i].request.slice;
        if (answers[i].request.op == OP_LOOKUP) begin
          lookups[slice]++;
          if (answers[i].status == ST_ERROR) lookup_errors[slice]++;
        end
        case (answers[i].status)
          ST_HIT:        hits[slice]++;
          ST_INSERTED:   begin writes[slice]++; inserts[slice]++; end
          ST_REPLACED:   writes[slice]++;
          ST_OVERFLOWED: begin
            writes[slice]++;
            inserts[slice]++;
            overflowed[slice]++;
            chain_records[slice]++;
          end
          ST_DELETED:    deletes[slice]++;
          ST_ERROR:      if (answers[i].request.op != OP_RESERVED) errors[slice]++;
          default:       ;
        endcase
      end
    endfunction

    // -------------------------------------------------------------------------
    // Queries
    // -------------------------------------------------------------------------
    function bit idle();
      return pending.num() == 0;
    endfunction

    function logic [43:0] stored_pba(input logic [63:0] key);
      if (stored.exists(key)) return stored[key];
      return '0;
    endfunction

    function bit holds(input logic [63:0] key);
      return stored.exists(key);
    endfunction

    function bit known(input logic [63:0] key);
      return !unknown.exists(key);
    endfunction

  endclass

endpackage
