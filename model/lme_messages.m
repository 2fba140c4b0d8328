-- -----------------------------------------------------------------------------
-- lme_messages.m : bucket cache set, fills and write-backs against DRAM
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  FAULT      : 0;
  BUCKETS    : 2;
  OPERATIONS : 2;
  BUDGET     : 3;
  FILLS      : 2;
  WRITEBACKS : 2;
  ERRORS     : 1;

-- FAULT removes one rule of the miss unit or the check:
--   1  whole indices are compared instead of set numbers
--   2  a fill is sent while a write-back of its bucket is outstanding
--   3  a write-back is dropped after an error response
--   4  a second write-back of a bucket is sent before the first completes
--   5  write-backs of one bucket wait only for one on the bus, in any order
--   6  a fill does not wait for a write-back to be sent again after an error
--   7  write-backs of one bucket wait for every other one, in no order

-- =============================================================================
-- Types
-- =============================================================================

type
  Bucket   : 0..BUCKETS-1;
  OpId     : 0..OPERATIONS-1;
  FillId   : 0..FILLS-1;
  WbId     : 0..WRITEBACKS-1;
  Version  : 0..BUDGET;

  -- Data carries its own bucket, so a write into the wrong bucket shows.
  Data : record
    bucket  : Bucket;
    version : Version;
  end;

  OpKind  : enum { LOOKUP, WRITE };
  OpState : enum { O_IDLE, O_HELD, O_COMPARED, O_PARKED };

  Operation : record
    state  : OpState;
    kind   : OpKind;
    bucket : Bucket;
  end;

  FillState : enum { F_FREE, F_WAIT, F_READ };

  Fill : record
    state   : FillState;
    bucket  : Bucket;
    victim  : boolean;
    wb      : WbId;
    waiters : array [OpId] of boolean;
  end;

  WbState : enum { W_FREE, W_RESERVED, W_HOLD, W_SENT };

  WriteBack : record
    state  : WbState;
    bucket : Bucket;
    data   : Data;
    resend : boolean;
  end;

  CacheSet : record
    valid : boolean;
    tag   : Bucket;
    dirty : boolean;
    data  : Data;
  end;

  ReadResponse : record
    valid  : boolean;
    data   : Data;
    failed : boolean;
  end;

  WriteRequest : record
    valid  : boolean;
    bucket : Bucket;
    data   : Data;
  end;

  WriteResponse : record
    valid  : boolean;
    failed : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  ops      : array [OpId] of Operation;
  budget   : 0..BUDGET;
  errors   : 0..ERRORS;
  fills    : array [FillId] of Fill;
  wbs      : array [WbId] of WriteBack;
  set      : CacheSet;
  dram     : array [Bucket] of Data;
  latest   : array [Bucket] of Version;

  -- AXI channels, one place an ID
  arChan   : array [FillId] of boolean;
  rChan    : array [FillId] of ReadResponse;
  awChan   : array [WbId] of WriteRequest;
  bChan    : array [WbId] of WriteResponse;

-- =============================================================================
-- Helpers
-- =============================================================================

-- Both buckets fall in the one set, so only the faulty check tells them apart.
function conflict(first: Bucket; second: Bucket): boolean;
begin
  if FAULT = 1 then return first = second; end;
  return true;
end;

function holds(o: OpId): boolean;
begin
  return ops[o].state != O_IDLE;
end;

-- A write-back is outstanding from the capture of its data until an OKAY
-- response, including the time it waits to be sent again after an error.
function fillBlocked(b: Bucket): boolean;
begin
  if FAULT = 2 then return false; end;
  if FAULT = 6 then
    return exists w: WbId do
      (wbs[w].state = W_SENT | (wbs[w].state = W_HOLD & !wbs[w].resend))
      & wbs[w].bucket = b
    end;
  end;
  return exists w: WbId do
    (wbs[w].state = W_HOLD | wbs[w].state = W_SENT) & wbs[w].bucket = b
  end;
end;

-- Write-backs of one bucket go one at a time, oldest first. Versions of one
-- bucket only grow, so the model takes the lower version as the older entry.
function sendAllowed(self: WbId): boolean;
begin
  if FAULT = 4 then return true; end;
  return !exists w: WbId do
    w != self & (wbs[w].state = W_SENT | wbs[w].state = W_HOLD)
    & wbs[w].bucket = wbs[self].bucket
    & (wbs[w].state = W_SENT
       | FAULT = 7
       | (FAULT != 5 & wbs[w].state = W_HOLD
          & wbs[w].data.version < wbs[self].data.version))
  end;
end;

function current(b: Bucket): Data;
var d: Data;
begin
  d.bucket := b;
  d.version := latest[b];
  return d;
end;

procedure finish(o: OpId);
begin
  undefine ops[o];
  ops[o].state := O_IDLE;
end;

procedure freeFill(f: FillId);
begin
  undefine fills[f];
  fills[f].state := F_FREE;
end;

procedure freeWriteBack(w: WbId);
begin
  undefine wbs[w];
  wbs[w].state := W_FREE;
end;

-- =============================================================================
-- Lanes
-- =============================================================================

ruleset o: OpId; kind: OpKind; b: Bucket do
  rule "issue"
    ops[o].state = O_IDLE & budget > 0
    & !exists x: OpId do holds(x) & conflict(ops[x].bucket, b) end
  ==>
  begin
    budget := budget - 1;
    ops[o].state := O_HELD;
    ops[o].kind := kind;
    ops[o].bucket := b;
  end;
end;

ruleset o: OpId do
  rule "compare, hit"
    ops[o].state = O_HELD & set.valid & set.tag = ops[o].bucket
  ==>
  begin
    if ops[o].kind = LOOKUP then
      assert set.data = current(ops[o].bucket) "a LOOKUP read stale data";
      finish(o);
    else
      ops[o].state := O_COMPARED;
    end;
  end;

  -- A dirty victim takes a write-back entry when the fill is asked for.
  rule "compare, miss"
    ops[o].state = O_HELD & !(set.valid & set.tag = ops[o].bucket)
  ==>
  var
    shared : boolean;
    placed : boolean;
  begin
    shared := false;
    for f: FillId do
      if fills[f].state != F_FREE & fills[f].bucket = ops[o].bucket then
        fills[f].waiters[o] := true;
        shared := true;
      end;
    end;
    placed := shared;
    for f: FillId do
      if !placed & fills[f].state = F_FREE then
        if set.valid & set.dirty then
          for w: WbId do
            if !placed & wbs[w].state = W_FREE then
              wbs[w].state := W_RESERVED;
              fills[f].victim := true;
              fills[f].wb := w;
              placed := true;
            end;
          end;
        else
          fills[f].victim := false;
          placed := true;
        end;
        if placed then
          fills[f].state := F_WAIT;
          fills[f].bucket := ops[o].bucket;
          for x: OpId do fills[f].waiters[x] := x = o; end;
        end;
      end;
    end;
    if placed then
      ops[o].state := O_PARKED;
    end;
  end;

  -- The bank write goes to the set as it is now, whatever bucket it holds.
  rule "bank write"
    ops[o].state = O_COMPARED
  ==>
  begin
    if set.tag != ops[o].bucket then
      error "a lane write went to a set refilled since its compare";
    end;
    latest[ops[o].bucket] := latest[ops[o].bucket] + 1;
    set.data := current(ops[o].bucket);
    set.dirty := true;
    finish(o);
  end;
end;

-- =============================================================================
-- Miss unit
-- =============================================================================

ruleset f: FillId do
  rule "send fill"
    fills[f].state = F_WAIT & !fillBlocked(fills[f].bucket)
  ==>
  begin
    assert !arChan[f] & !rChan[f].valid "two reads with one ID";
    arChan[f] := true;
    fills[f].state := F_READ;
  end;
end;

ruleset w: WbId do
  rule "send write-back"
    wbs[w].state = W_HOLD & sendAllowed(w)
  ==>
  begin
    assert !awChan[w].valid & !bChan[w].valid "two writes with one ID";
    awChan[w].valid := true;
    awChan[w].bucket := wbs[w].bucket;
    awChan[w].data := wbs[w].data;
    wbs[w].state := W_SENT;
  end;
end;

-- The drain walk writes back a dirty bucket while no request is in flight.
ruleset w: WbId do
  rule "drain write-back"
    wbs[w].state = W_FREE & set.valid & set.dirty
    & !exists x: OpId do holds(x) end
  ==>
  begin
    wbs[w].state := W_HOLD;
    wbs[w].bucket := set.tag;
    wbs[w].data := set.data;
    wbs[w].resend := false;
    set.dirty := false;
  end;
end;

-- =============================================================================
-- DRAM
-- =============================================================================

ruleset f: FillId; failed: boolean do
  rule "DRAM read"
    arChan[f] & (!failed | errors > 0)
  ==>
  begin
    arChan[f] := false;
    rChan[f].valid := true;
    rChan[f].data := dram[fills[f].bucket];
    rChan[f].failed := failed;
    if failed then errors := errors - 1; end;
  end;
end;

-- A write that fails may or may not have reached DRAM.
ruleset w: WbId; failed: boolean; written: boolean do
  rule "DRAM write"
    awChan[w].valid & (!failed | errors > 0) & (written | failed)
  ==>
  begin
    if written then
      if awChan[w].data.version < dram[awChan[w].bucket].version then
        error "an older write-back overwrote newer data in DRAM";
      end;
      dram[awChan[w].bucket] := awChan[w].data;
    end;
    undefine awChan[w];
    awChan[w].valid := false;
    bChan[w].valid := true;
    bChan[w].failed := failed;
    if failed then errors := errors - 1; end;
  end;
end;

-- =============================================================================
-- Responses
-- =============================================================================

ruleset f: FillId do
  rule "read data"
    rChan[f].valid
  ==>
  begin
    if fills[f].state != F_READ then
      error "read data for a fill entry that sent no read";
    end;

    if rChan[f].failed then
      for o: OpId do
        if fills[f].waiters[o] then finish(o); end;
      end;
      if fills[f].victim then freeWriteBack(fills[f].wb); end;
      freeFill(f);
    else
      assert rChan[f].data = current(fills[f].bucket) "a fill returned stale data";
      for o: OpId do
        if holds(o) & !fills[f].waiters[o] & set.valid & ops[o].bucket = set.tag
           & set.tag != fills[f].bucket then
          error "a fill replaced a bucket that another operation holds";
        end;
      end;
      if set.valid & set.dirty then
        if !fills[f].victim then
          error "a dirty victim without a write-back entry";
        end;
        wbs[fills[f].wb].state := W_HOLD;
        wbs[fills[f].wb].bucket := set.tag;
        wbs[fills[f].wb].data := set.data;
        wbs[fills[f].wb].resend := false;
      elsif fills[f].victim then
        freeWriteBack(fills[f].wb);
      end;
      set.valid := true;
      set.tag := fills[f].bucket;
      set.dirty := false;
      set.data := rChan[f].data;
      for o: OpId do
        if fills[f].waiters[o] then ops[o].state := O_HELD; end;
      end;
      freeFill(f);
    end;
    undefine rChan[f];
    rChan[f].valid := false;
  end;
end;

ruleset w: WbId do
  rule "write response"
    bChan[w].valid
  ==>
  begin
    if wbs[w].state != W_SENT then
      error "write response for a write-back entry that sent no write";
    end;
    if !bChan[w].failed | FAULT = 3 then
      freeWriteBack(w);
    else
      wbs[w].state := W_HOLD;
      wbs[w].resend := true;
    end;
    undefine bChan[w];
    bChan[w].valid := false;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

ruleset e: 0..ERRORS do
  startstate "start"
    for o: OpId do
      undefine ops[o];
      ops[o].state := O_IDLE;
    end;
    budget := BUDGET;
    errors := e;
    for f: FillId do
      freeFill(f);
      arChan[f] := false;
      undefine rChan[f];
      rChan[f].valid := false;
    end;
    for w: WbId do
      freeWriteBack(w);
      undefine awChan[w];
      awChan[w].valid := false;
      undefine bChan[w];
      bChan[w].valid := false;
    end;
    undefine set;
    set.valid := false;
    for b: Bucket do
      dram[b].bucket := b;
      dram[b].version := 0;
      latest[b] := 0;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

function newestKept(b: Bucket): boolean;
begin
  if set.valid & set.tag = b then
    return set.data = current(b);
  end;
  if exists w: WbId do
       (wbs[w].state = W_HOLD | wbs[w].state = W_SENT) & wbs[w].bucket = b
       & wbs[w].data = current(b)
     end then
    return true;
  end;
  return dram[b] = current(b);
end;

invariant "the newest data of every bucket is kept"
  forall b: Bucket do newestKept(b) end;

cover "a write-back waits for its response while the bucket misses again"
  exists f: FillId do fills[f].state = F_WAIT & fillBlocked(fills[f].bucket) end;
cover "a write response reports an error"
  exists w: WbId do bChan[w].valid & bChan[w].failed end;
cover "two write-backs of one bucket"
  exists w: WbId do exists v: WbId do
    w != v & wbs[w].state != W_FREE & wbs[v].state != W_FREE
    & wbs[w].state != W_RESERVED & wbs[v].state != W_RESERVED
    & wbs[w].bucket = wbs[v].bucket
  end end;

liveness "every operation completes and memory goes idle"
  budget = 0
  & (forall o: OpId do !holds(o) end)
  & (forall f: FillId do fills[f].state = F_FREE end)
  & (forall w: WbId do wbs[w].state = W_FREE end);
