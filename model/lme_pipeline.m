-- -----------------------------------------------------------------------------
-- lme_pipeline.m : slice ingress, lanes and insert unit, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  FAULT        : 0;
  KEYS         : 6;
  BUCKETS      : 4;
  SETS         : 2;
  LIMIT        : 2;
  REQ_ENTRIES  : 2;
  ENTRIES      : 4;
  WAIT_PLACES  : 2;
  FILLS        : 2;
  QUEUE_DEPTH  : 3;
  PORTS        : 2;
  PORT_DEPTH   : 2;
  REQUESTS     : 4;
  PBAS         : 3;
  SCENARIOS    : 8;
  FIRST        : 0;
  LAST         : 7;
  ERRORS       : 1;

-- FAULT removes one rule of the slice to show that the checks see it:
--   1  only displacement steps are compared at the check
--   2  steps are not compared with held entries
--   3  a LOOKUP parked for a fill is not compared
--   4  whole indices are compared instead of set numbers
--   5  no entries are reserved for steps
--   6  LOOKUPs on one set but different buckets do not conflict
--   7  a request that finds the wait buffer full holds the hash register
--   8  steps are compared with WRITEs parked for the insert unit
--   9  a request that finds no free entry holds the hash register
--  10  a released request is compared with younger waiting requests

-- =============================================================================
-- Types
-- =============================================================================

type
  Key      : 0..KEYS-1;
  Index    : 0..BUCKETS-1;
  SetNum   : 0..SETS-1;
  Bank     : 0..1;
  Pba      : 0..PBAS-1;
  EntryId  : 0..ENTRIES-1;
  Place    : 0..WAIT_PLACES-1;
  FillId   : 0..FILLS-1;
  QueuePos : 0..QUEUE_DEPTH-1;
  Port     : 0..PORTS-1;
  ReqId    : 0..REQUESTS-1;
  StepNum  : 1..LIMIT;
  Stage    : 1..3;

  Op : enum { LOOKUP, WRITE, DELETE, STEP };

  Slot : record
    full : boolean;
    key  : Key;
    pba  : Pba;
  end;

  Request : record
    op   : Op;
    key  : Key;
    pba  : Pba;
  end;

  BankRead : record
    cached : boolean;
    slot   : Slot;
  end;

  EntryState : enum { E_FREE, E_LANE, E_FILL, E_RETRY, E_REPLAY, E_INSERT,
                      E_STEP, E_WRITE };
  Unit       : enum { U_INSERT, U_MISS };

  Entry : record
    state  : EntryState;
    op     : Op;
    req    : ReqId;
    key    : Key;
    pba    : Pba;
    source : Bank;
    locked : boolean;
    unit   : Unit;
    read   : array [Bank] of BankRead;
    fills  : 0..2;
  end;

  HolderSource : enum { H_REPLAY, H_STEP, H_RELEASED, H_INPUT };

  Holder : record
    valid  : boolean;
    source : HolderSource;
    req    : ReqId;
    entry  : EntryId;
    place  : Place;
  end;

  Waiter : record
    valid    : boolean;
    req      : ReqId;
    tie      : EntryId;
    released : boolean;
    checking : boolean;
  end;

  LaneKind  : enum { L_EMPTY, L_ENTRY, L_BUBBLE };
  LaneStage : record
    kind  : LaneKind;
    entry : EntryId;
  end;

  WriteItem : record
    fill   : boolean;
    bank   : Bank;
    index  : Index;
    slot   : Slot;
    fillId : FillId;
    owner  : EntryId;
    commit : boolean;
    last   : boolean;
  end;

  FillState : enum { F_FREE, F_MEMORY, F_QUEUED };
  Fill : record
    state   : FillState;
    bank    : Bank;
    index   : Index;
    waiters : array [EntryId] of boolean;
  end;

  CacheSet : record
    valid : boolean;
    tag   : Index;
    slot  : Slot;
  end;

  InsertState : enum { I_IDLE, I_ISSUE, I_CHECK, I_LANE, I_RETRY, I_COMMIT,
                       I_DRAIN };
  Victim : record
    key    : Key;
    pba    : Pba;
    source : Bank;
    index  : Index;
  end;

  InsertUnit : record
    state  : InsertState;
    owner  : EntryId;
    steps  : 0..LIMIT;
    issued : 0..LIMIT;
    path   : array [StepNum] of Victim;
    held   : array [StepNum] of EntryId;
    commit : 0..LIMIT+1;
  end;

  Stored : record
    present : boolean;
    pba     : Pba;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  scenario   : 0..SCENARIOS-1;
  errors     : 0..ERRORS;
  reqEntries : 1..REQ_ENTRIES;
  waitPlaces : 1..WAIT_PLACES;
  requests   : array [ReqId] of Request;
  portCount  : array [Port] of 0..PORT_DEPTH;
  portNext   : array [Port] of 0..PORT_DEPTH;

  holder     : Holder;
  wait       : array [Place] of Waiter;
  entries    : array [EntryId] of Entry;
  lane       : array [Stage] of LaneStage;
  queue      : array [QueuePos] of WriteItem;
  queueCount : 0..QUEUE_DEPTH;
  fills      : array [FillId] of Fill;
  ins        : InsertUnit;

  cache      : array [Bank] of array [SetNum] of CacheSet;
  dram       : array [Bank] of array [Index] of Slot;

  stored     : array [Key] of Stored;
  answered   : array [ReqId] of boolean;

-- =============================================================================
-- Hashes and sets
-- =============================================================================

-- Key  table 1  table 2
--  0     a0       b0
--  1     a0       b1
--  2     a2       b0
--  3     a3       b1
--  4     a1       b1
--  5     a1       b2
function bucketOf(bank: Bank; key: Key): Index;
begin
  if bank = 0 then
    switch key
      case 0, 1: return 0;
      case 2:    return 2;
      case 3:    return 3;
      else       return 1;
    end;
  else
    switch key
      case 0, 2: return 0;
      case 5:    return 2;
      else       return 1;
    end;
  end;
end;

function setOf(index: Index): SetNum;
begin
  return index % SETS;
end;

function isWriter(op: Op): boolean;
begin
  return op = WRITE | op = DELETE | op = STEP;
end;

function shareSet(first: Key; second: Key): boolean;
begin
  for b: Bank do
    if FAULT = 4 then
      if bucketOf(b, first) = bucketOf(b, second) then return true; end;
    else
      if setOf(bucketOf(b, first)) = setOf(bucketOf(b, second)) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Two LOOKUPs on one set meet only when their buckets differ.
function shareSetOtherBucket(first: Key; second: Key): boolean;
begin
  for b: Bank do
    if setOf(bucketOf(b, first)) = setOf(bucketOf(b, second))
       & bucketOf(b, first) != bucketOf(b, second) then
      return true;
    end;
  end;
  return false;
end;

function portOf(r: ReqId): Port;
begin
  return r / PORT_DEPTH;
end;

function ownInsertion(e: EntryId): boolean;
begin
  if ins.state = I_IDLE then return false; end;
  if ins.owner = e then return true; end;
  for k: StepNum do
    if k <= ins.issued & ins.held[k] = e then return true; end;
  end;
  return false;
end;

function isRequestEntry(e: EntryId): boolean;
begin
  if e < reqEntries then return true; end;
  return FAULT = 5 & e >= REQ_ENTRIES;
end;

function isStepEntry(e: EntryId): boolean;
begin
  if e >= REQ_ENTRIES then return true; end;
  return FAULT = 5 & e < reqEntries;
end;

function freeRequestEntry(): boolean;
begin
  for e: EntryId do
    if isRequestEntry(e) & entries[e].state = E_FREE then return true; end;
  end;
  return false;
end;

function freePlace(): boolean;
begin
  for p: Place do
    if p < waitPlaces & !wait[p].valid then return true; end;
  end;
  return false;
end;

-- =============================================================================
-- Pending-insert check
-- =============================================================================

function entryConflict(op: Op; key: Key; e: EntryId): boolean;
begin
  alias f: entries[e] do
    if f.state = E_FREE then return false; end;
    if FAULT = 1 & f.op != STEP then return false; end;
    if FAULT = 3 & f.op = LOOKUP & f.state = E_FILL then return false; end;
    if isWriter(op) | isWriter(f.op) | (f.op = LOOKUP & f.locked) then
      return shareSet(key, f.key);
    end;
    if FAULT = 6 then return false; end;
    return shareSetOtherBucket(key, f.key);
  end;
end;

function stepConflict(key: Key; e: EntryId): boolean;
begin
  alias f: entries[e] do
    if f.state = E_FREE | ownInsertion(e) then return false; end;
    if FAULT = 2 then return false; end;
    if FAULT != 8 & f.state = E_RETRY & f.unit = U_INSERT then return false; end;
    return shareSet(key, f.key);
  end;
end;

function waiterConflict(op: Op; key: Key; p: Place): boolean;
begin
  if !wait[p].valid | wait[p].checking then return false; end;
  if FAULT = 1 then return false; end;
  alias w: requests[wait[p].req] do
    if isWriter(op) | isWriter(w.op) then
      return shareSet(key, w.key);
    end;
  end;
  return false;
end;

-- =============================================================================
-- Ghost checks
-- =============================================================================

procedure answer(r: ReqId);
begin
  for earlier: ReqId do
    if portOf(earlier) = portOf(r) & earlier < r & !answered[earlier]
       & requests[earlier].key = requests[r].key
       & !(requests[earlier].op = LOOKUP & requests[r].op = LOOKUP) then
      error "a request took effect ahead of an earlier one of its port";
    end;
  end;
  answered[r] := true;
end;

function truth(b: Bank; i: Index): Slot;
begin
  if cache[b][setOf(i)].valid & cache[b][setOf(i)].tag = i then
    return cache[b][setOf(i)].slot;
  end;
  return dram[b][i];
end;

function onCommitPath(k: Key): boolean;
begin
  if ins.state != I_COMMIT & ins.state != I_DRAIN then return false; end;
  for s: StepNum do
    if s <= ins.steps & ins.path[s].key = k then return true; end;
  end;
  return false;
end;

function busy(k: Key): boolean;
begin
  for e: EntryId do
    if entries[e].state = E_WRITE & entries[e].key = k then return true; end;
  end;
  if (ins.state = I_COMMIT | ins.state = I_DRAIN) & entries[ins.owner].key = k then
    return true;
  end;
  return onCommitPath(k);
end;

function copies(k: Key): 0..2;
var
  n    : 0..2;
  slot : Slot;
begin
  n := 0;
  for b: Bank do
    slot := truth(b, bucketOf(b, k));
    if slot.full & slot.key = k then n := n + 1; end;
  end;
  return n;
end;

function inOwnBucket(b: Bank; i: Index): boolean;
var slot: Slot;
begin
  slot := truth(b, i);
  return !slot.full | bucketOf(b, slot.key) = i;
end;

-- A key being written back or moved may be in two buckets for a moment,
-- and a moved key never in none.
function placementOk(k: Key): boolean;
var
  n    : 0..2;
  slot : Slot;
begin
  n := copies(k);
  if busy(k) then
    return !(onCommitPath(k) & n = 0);
  end;
  if !stored[k].present then return n = 0; end;
  if n != 1 then return false; end;
  for b: Bank do
    slot := truth(b, bucketOf(b, k));
    if slot.full & slot.key = k & slot.pba != stored[k].pba then
      return false;
    end;
  end;
  return true;
end;

-- =============================================================================
-- Entries, wait buffer and units
-- =============================================================================

procedure compactWait();
var
  next: 0..WAIT_PLACES;
  copy: array [Place] of Waiter;
begin
  next := 0;
  for p: Place do
    undefine copy[p];
    copy[p].valid := false;
  end;
  for p: Place do
    if wait[p].valid then
      copy[next] := wait[p];
      next := next + 1;
    end;
  end;
  wait := copy;
end;

procedure freeEntry(e: EntryId);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
  for p: Place do
    if wait[p].valid & !wait[p].released & wait[p].tie = e then
      wait[p].released := true;
    end;
  end;
end;

procedure wakeUnit(u: Unit);
begin
  for e: EntryId do
    if entries[e].state = E_RETRY & entries[e].unit = u then
      entries[e].state := E_REPLAY;
    end;
  end;
end;

procedure freeFill(f: FillId);
begin
  undefine fills[f];
  fills[f].state := F_FREE;
  wakeUnit(U_MISS);
end;

procedure endInsertion();
begin
  freeEntry(ins.owner);
  for k: StepNum do
    if k <= ins.issued then freeEntry(ins.held[k]); end;
  end;
  undefine ins;
  ins.state := I_IDLE;
  wakeUnit(U_INSERT);
end;

procedure releaseSteps();
begin
  for k: StepNum do
    if k <= ins.issued then freeEntry(ins.held[k]); end;
  end;
  for k: StepNum do
    undefine ins.held[k];
    if k > 1 then undefine ins.path[k]; end;
  end;
  ins.steps := 1;
  ins.issued := 0;
  ins.state := I_RETRY;
end;

procedure enqueue(item: WriteItem);
begin
  if queueCount = QUEUE_DEPTH then
    error "bank write queue overflow";
  end;
  queue[queueCount] := item;
  queueCount := queueCount + 1;
end;

procedure slotWrite(e: EntryId; b: Bank; s: Slot);
var item: WriteItem;
begin
  undefine item;
  item.fill := false;
  item.bank := b;
  item.index := bucketOf(b, entries[e].key);
  item.slot := s;
  item.owner := e;
  item.commit := false;
  item.last := true;
  enqueue(item);
  entries[e].state := E_WRITE;
end;

-- Park for the fills of every bucket not cached, sharing a fill of the same
-- bucket. With too few fill entries the request retries when one frees.
procedure parkFills(e: EntryId);
var
  need  : array [Bank] of boolean;
  found : array [Bank] of boolean;
  count : 0..2;
  free  : 0..FILLS;
begin
  alias f: entries[e] do
    count := 0;
    for b: Bank do
      if f.op = STEP then
        need[b] := b != f.source & !f.read[b].cached;
      else
        need[b] := !f.read[b].cached;
      end;
      found[b] := false;
      if need[b] then
        for i: FillId do
          if fills[i].state != F_FREE & fills[i].bank = b
             & fills[i].index = bucketOf(b, f.key) then
            found[b] := true;
          end;
        end;
        if !found[b] then count := count + 1; end;
      end;
    end;

    free := 0;
    for i: FillId do
      if fills[i].state = F_FREE then free := free + 1; end;
    end;
    if free < count then
      f.state := E_RETRY;
      f.unit := U_MISS;
      return;
    end;

    f.fills := 0;
    for b: Bank do
      if need[b] then
        if !found[b] then
          for i: FillId do
            if !found[b] & fills[i].state = F_FREE then
              for x: EntryId do fills[i].waiters[x] := false; end;
              fills[i].state := F_MEMORY;
              fills[i].bank := b;
              fills[i].index := bucketOf(b, f.key);
              found[b] := true;
            end;
          end;
        end;
        for i: FillId do
          if fills[i].state != F_FREE & fills[i].bank = b
             & fills[i].index = bucketOf(b, f.key) then
            fills[i].waiters[e] := true;
          end;
        end;
        f.fills := f.fills + 1;
      end;
    end;
    f.state := E_FILL;
  end;
end;

-- =============================================================================
-- Insert unit
-- =============================================================================

procedure startInsertion(e: EntryId);
begin
  undefine ins;
  ins.state := I_ISSUE;
  ins.owner := e;
  ins.steps := 1;
  ins.issued := 0;
  ins.commit := 0;
  ins.path[1].key := entries[e].read[0].slot.key;
  ins.path[1].pba := entries[e].read[0].slot.pba;
  ins.path[1].source := 0;
  ins.path[1].index := bucketOf(0, entries[e].key);
  entries[e].state := E_INSERT;
end;

procedure stepReport(e: EntryId);
var
  k    : StepNum;
  dest : Bank;
  slot : Slot;
begin
  k := ins.issued;
  dest := 1 - entries[e].source;
  slot := entries[e].read[dest].slot;
  entries[e].state := E_STEP;

  if !slot.full then
    ins.state := I_COMMIT;
    ins.commit := 0;
    return;
  end;

  if k = LIMIT then
    error "insertion reached the overflow chain, which the model leaves out";
  end;
  for j: StepNum do
    if j <= k & ins.path[j].source = dest
       & setOf(ins.path[j].index) = setOf(bucketOf(dest, entries[e].key)) then
      error "insertion reached the overflow chain, which the model leaves out";
    end;
  end;

  ins.path[k + 1].key := slot.key;
  ins.path[k + 1].pba := slot.pba;
  ins.path[k + 1].source := dest;
  ins.path[k + 1].index := bucketOf(dest, entries[e].key);
  ins.steps := k + 1;
  ins.state := I_ISSUE;
end;

-- Commit writes run from the end of the path back to the written key.
procedure commitWrite();
var
  item : WriteItem;
  n    : StepNum;
  m    : StepNum;
begin
  n := ins.steps;
  undefine item;
  item.fill := false;
  item.commit := true;
  item.owner := ins.owner;
  item.slot.full := true;

  if ins.commit = 0 then
    item.bank := 1 - ins.path[n].source;
    item.index := bucketOf(1 - ins.path[n].source, ins.path[n].key);
    item.slot.key := ins.path[n].key;
    item.slot.pba := ins.path[n].pba;
  elsif ins.commit < n then
    m := n - ins.commit + 1;
    item.bank := ins.path[m].source;
    item.index := ins.path[m].index;
    item.slot.key := ins.path[m - 1].key;
    item.slot.pba := ins.path[m - 1].pba;
  else
    item.bank := ins.path[1].source;
    item.index := ins.path[1].index;
    item.slot.key := entries[ins.owner].key;
    item.slot.pba := entries[ins.owner].pba;
  end;

  item.last := ins.commit = n;
  enqueue(item);
  ins.commit := ins.commit + 1;
  if ins.commit = n + 1 then ins.state := I_DRAIN; end;
end;

-- =============================================================================
-- Lane decision
-- =============================================================================

procedure decide(e: EntryId);
var
  hit   : boolean;
  bank  : Bank;
  both  : boolean;
  empty : Slot;
  slot  : Slot;
  r     : ReqId;
  k     : Key;
begin
  alias f: entries[e] do
    if f.op = STEP then
      if !f.read[1 - f.source].cached then
        parkFills(e);
      else
        stepReport(e);
      end;
      return;
    end;

    r := f.req;
    k := f.key;
    hit := false;
    for b: Bank do
      if !hit & f.read[b].cached & f.read[b].slot.full & f.read[b].slot.key = k then
        hit := true;
        bank := b;
      end;
    end;
    both := f.read[0].cached & f.read[1].cached;
    undefine empty;
    empty.full := false;

    switch f.op
      case LOOKUP:
        if hit then
          assert stored[k].present & stored[k].pba = f.read[bank].slot.pba
            "LOOKUP answer differs from the serial order";
          answer(r);
          freeEntry(e);
        elsif !both then
          f.locked := true;
          parkFills(e);
        else
          assert !stored[k].present "LOOKUP answer differs from the serial order";
          answer(r);
          freeEntry(e);
        end;

      case DELETE:
        if hit then
          assert stored[k].present & stored[k].pba = f.read[bank].slot.pba
            "DELETE answer differs from the serial order";
          stored[k].present := false;
          undefine stored[k].pba;
          answer(r);
          slotWrite(e, bank, empty);
        elsif !both then
          parkFills(e);
        else
          assert !stored[k].present "DELETE answer differs from the serial order";
          answer(r);
          freeEntry(e);
        end;

      case WRITE:
        slot.full := true;
        slot.key := k;
        slot.pba := f.pba;
        if hit then
          assert stored[k].present & stored[k].pba = f.read[bank].slot.pba
            "REPLACED answer differs from the serial order";
          stored[k].pba := f.pba;
          answer(r);
          slotWrite(e, bank, slot);
        elsif !both then
          parkFills(e);
        elsif !f.read[0].slot.full | !f.read[1].slot.full then
          assert !stored[k].present "INSERTED answer differs from the serial order";
          stored[k].present := true;
          stored[k].pba := f.pba;
          answer(r);
          if !f.read[0].slot.full then
            slotWrite(e, 0, slot);
          else
            slotWrite(e, 1, slot);
          end;
        elsif ins.state = I_IDLE then
          startInsertion(e);
        else
          f.state := E_RETRY;
          f.unit := U_INSERT;
        end;

      else
        error "unexpected op in a lane";
    end;
  end;
end;

-- =============================================================================
-- Bank writes
-- =============================================================================

-- A WRITE parked for the insert unit reads its buckets again when it
-- replays, so losing them from the cache does no harm.
function locksBucket(e: EntryId; b: Bank; i: Index): boolean;
begin
  alias f: entries[e] do
    if f.state = E_FREE then return false; end;
    if f.state = E_RETRY & f.unit = U_INSERT & FAULT != 8 then return false; end;
    if !(isWriter(f.op) | (f.op = LOOKUP & f.locked)) then return false; end;
    return bucketOf(b, f.key) = i;
  end;
end;

procedure performWrite();
var
  item : WriteItem;
  set  : SetNum;
begin
  item := queue[0];
  for i: QueuePos do
    if i < QUEUE_DEPTH - 1 then queue[i] := queue[i + 1]; end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queueCount := queueCount - 1;
  set := setOf(item.index);

  if item.fill then
    alias c: cache[item.bank][set] do
      if !exists x: EntryId do
           fills[item.fillId].waiters[x] & entries[x].state != E_FREE
           & setOf(bucketOf(item.bank, entries[x].key)) = set
         end then
        error "a fill replaced a set that none of its requests holds";
      end;
      for x: EntryId do
        if c.valid & c.tag != item.index & !fills[item.fillId].waiters[x]
           & locksBucket(x, item.bank, c.tag) then
          error "a fill replaced a bucket that another operation holds";
        end;
      end;
      if c.valid then
        dram[item.bank][c.tag] := c.slot;
      end;
      c.valid := true;
      c.tag := item.index;
      c.slot := dram[item.bank][item.index];
    end;
    for x: EntryId do
      if fills[item.fillId].waiters[x] then
        entries[x].fills := entries[x].fills - 1;
        if entries[x].fills = 0 then
          entries[x].state := E_REPLAY;
          undefine entries[x].read;
          undefine entries[x].fills;
        end;
      end;
    end;
    freeFill(item.fillId);
    return;
  end;

  -- The write goes to whatever bucket the set holds now.
  cache[item.bank][set].slot := item.slot;
  if !item.last then return; end;
  if item.commit then
    alias r: entries[ins.owner].req do
      assert !stored[entries[ins.owner].key].present
        "INSERTED answer differs from the serial order";
      stored[entries[ins.owner].key].present := true;
      stored[entries[ins.owner].key].pba := entries[ins.owner].pba;
      answer(r);
    end;
    endInsertion();
  else
    freeEntry(item.owner);
  end;
end;

-- =============================================================================
-- Memory return
-- =============================================================================

procedure fillReturn(f: FillId; failed: boolean);
var item: WriteItem;
begin
  if !failed then
    if queueCount = QUEUE_DEPTH then return; end;
    undefine item;
    item.fill := true;
    item.bank := fills[f].bank;
    item.index := fills[f].index;
    item.fillId := f;
    item.last := true;
    item.commit := false;
    enqueue(item);
    fills[f].state := F_QUEUED;
    return;
  end;

  -- A failed fill answers ERROR and writes nothing.
  errors := errors - 1;
  for x: EntryId do
    if fills[f].waiters[x] & entries[x].state = E_FILL then
      for g: FillId do
        if g != f & fills[g].state != F_FREE then
          fills[g].waiters[x] := false;
        end;
      end;
      if entries[x].op = STEP then
        answer(entries[ins.owner].req);
        endInsertion();
      else
        answer(entries[x].req);
        freeEntry(x);
      end;
    end;
  end;
  freeFill(f);
end;

-- =============================================================================
-- Hash register
-- =============================================================================

procedure takeWaitPlace(r: ReqId; tie: EntryId; released: boolean);
begin
  for p: Place do
    if p < waitPlaces & !wait[p].valid then
      wait[p].valid := true;
      wait[p].req := r;
      wait[p].tie := tie;
      wait[p].released := released;
      wait[p].checking := false;
      return;
    end;
  end;
  error "no wait place";
end;

procedure clearHolder();
begin
  undefine holder;
  holder.valid := false;
end;

procedure issue(e: EntryId; op: Op; key: Key; pba: Pba; var first: LaneStage);
begin
  undefine entries[e];
  entries[e].state := E_LANE;
  entries[e].op := op;
  entries[e].key := key;
  entries[e].pba := pba;
  entries[e].locked := false;
  first.kind := L_ENTRY;
  first.entry := e;
end;

-- Ends the check cycle of the request in the hash register.
procedure check(bubble: boolean; var first: LaneStage);
var
  conflict : boolean;
  tie      : EntryId;
  released : boolean;
  r        : ReqId;
  k        : StepNum;
  taken    : boolean;
  passing  : boolean;
begin
  if !holder.valid then return; end;

  switch holder.source
    case H_REPLAY:
      if !bubble then
        first.kind := L_ENTRY;
        first.entry := holder.entry;
        clearHolder();
      end;

    case H_STEP:
      k := ins.issued + 1;
      conflict := false;
      for e: EntryId do
        if stepConflict(ins.path[k].key, e) then conflict := true; end;
      end;
      if conflict then
        releaseSteps();
        clearHolder();
        return;
      end;
      if bubble then return; end;
      taken := false;
      for e: EntryId do
        if !taken & isStepEntry(e) & entries[e].state = E_FREE then
          issue(e, STEP, ins.path[k].key, ins.path[k].pba, first);
          entries[e].source := ins.path[k].source;
          ins.held[k] := e;
          ins.issued := k;
          ins.state := I_LANE;
          taken := true;
          clearHolder();
        end;
      end;

    else
      r := holder.req;
      conflict := false;
      released := false;
      for e: EntryId do
        if !conflict & entryConflict(requests[r].op, requests[r].key, e) then
          conflict := true;
          tie := e;
        end;
      end;
      -- A released request is compared only with older waiting requests,
      -- or it and a younger one on its sets would wait for each other.
      for p: Place do
        if !conflict & waiterConflict(requests[r].op, requests[r].key, p)
           & !(holder.source = H_RELEASED & FAULT != 7 & FAULT != 10
               & p >= holder.place) then
          conflict := true;
          tie := wait[p].tie;
          released := wait[p].released;
        end;
      end;

      if conflict then
        if holder.source = H_RELEASED & FAULT != 7 then
          wait[holder.place].tie := tie;
          wait[holder.place].released := released;
          wait[holder.place].checking := false;
          clearHolder();
        elsif freePlace() then
          takeWaitPlace(r, tie, released);
          clearHolder();
        end;
        return;
      end;

      if bubble then return; end;
      taken := false;
      for e: EntryId do
        if !taken & isRequestEntry(e) & entries[e].state = E_FREE then
          issue(e, requests[r].op, requests[r].key, requests[r].pba, first);
          entries[e].req := r;
          taken := true;
        end;
      end;
      if taken then
        passing := holder.source = H_INPUT
                   & exists p: Place do wait[p].valid & !wait[p].released end;
        cover "a later request passes a waiting one" passing;
        if holder.source = H_RELEASED & FAULT != 7 then
          undefine wait[holder.place];
          wait[holder.place].valid := false;
          compactWait();
        end;
        clearHolder();
      end;
  end;
end;

-- Loads the hash register at the end of the cycle, replays first.
procedure load(arrive: 0..PORTS);
var
  gate : boolean;
  r    : ReqId;
begin
  if holder.valid then return; end;

  for e: EntryId do
    if !holder.valid & entries[e].state = E_REPLAY then
      holder.valid := true;
      holder.source := H_REPLAY;
      holder.entry := e;
      entries[e].state := E_LANE;
    end;
  end;
  if holder.valid then return; end;

  if ins.state = I_ISSUE then
    holder.valid := true;
    holder.source := H_STEP;
    ins.state := I_CHECK;
    return;
  end;

  -- Requests that may have to wait enter only when they cannot block
  -- the hash register, so that replays and steps always get through.
  gate := FAULT = 9 | freeRequestEntry();

  for p: Place do
    if !holder.valid & gate & wait[p].valid & wait[p].released
       & !wait[p].checking then
      holder.valid := true;
      holder.source := H_RELEASED;
      holder.req := wait[p].req;
      if FAULT = 7 then
        undefine wait[p];
        wait[p].valid := false;
      else
        holder.place := p;
        wait[p].checking := true;
      end;
    end;
  end;
  if FAULT = 7 then compactWait(); end;
  if holder.valid then return; end;

  if arrive < PORTS & gate & (FAULT = 7 | freePlace()) then
    r := arrive * PORT_DEPTH + portNext[arrive];
    holder.valid := true;
    holder.source := H_INPUT;
    holder.req := r;
    portNext[arrive] := portNext[arrive] + 1;
  end;
end;

-- =============================================================================
-- Clock cycle
-- =============================================================================

procedure readBank(e: EntryId; b: Bank);
var i: Index;
begin
  i := bucketOf(b, entries[e].key);
  entries[e].read[b].cached := cache[b][setOf(i)].valid & cache[b][setOf(i)].tag = i;
  entries[e].read[b].slot := cache[b][setOf(i)].slot;
end;

procedure cycle(arrive: 0..PORTS; ret: 0..FILLS; failed: boolean; wake: boolean);
var
  bubble : boolean;
  first  : LaneStage;
begin
  -- check and issue
  bubble := queueCount > 0;
  undefine first;
  first.kind := L_EMPTY;
  check(bubble, first);
  if bubble then first.kind := L_BUBBLE; end;

  -- lane decision
  if lane[3].kind = L_ENTRY then
    assert entries[lane[3].entry].state = E_LANE "an entry was freed in its lane";
    decide(lane[3].entry);
  end;

  -- bank 1 read, or a bubble write
  if lane[2].kind = L_ENTRY then
    readBank(lane[2].entry, 1);
  elsif lane[2].kind = L_BUBBLE & queueCount > 0 then
    if queue[0].bank = 1 then performWrite(); end;
  end;

  -- bank 0 read, or a bubble write
  if lane[1].kind = L_ENTRY then
    readBank(lane[1].entry, 0);
  elsif lane[1].kind = L_BUBBLE & queueCount > 0 then
    if queue[0].bank = 0 then performWrite(); end;
  end;

  lane[3] := lane[2];
  lane[2] := lane[1];
  lane[1] := first;
  for s: Stage do
    if lane[s].kind != L_ENTRY then undefine lane[s].entry; end;
  end;

  -- memory
  if ret < FILLS then
    fillReturn(ret, failed);
  end;

  -- insert unit
  if wake & ins.state = I_RETRY then
    ins.state := I_ISSUE;
  end;
  if ins.state = I_COMMIT & queueCount < QUEUE_DEPTH then
    commitWrite();
  end;

  -- next request into the hash register
  load(arrive);
end;

-- =============================================================================
-- Rules
-- =============================================================================

ruleset arrive: 0..PORTS; ret: 0..FILLS; failed: boolean; wake: boolean do
  rule "cycle"
    (arrive = PORTS | portNext[arrive] < portCount[arrive])
    & (ret = FILLS | fills[ret].state = F_MEMORY)
    & (!failed | (ret < FILLS & errors > 0))
    & (!wake | ins.state = I_RETRY)
  ==>
  begin
    cycle(arrive, ret, failed, wake);
  end;
end;

-- =============================================================================
-- Scenarios
-- =============================================================================

procedure setRequest(r: ReqId; op: Op; key: Key; pba: Pba);
begin
  requests[r].op := op;
  requests[r].key := key;
  requests[r].pba := pba;
  portCount[portOf(r)] := portCount[portOf(r)] + 1;
end;

procedure store(b: Bank; key: Key);
begin
  dram[b][bucketOf(b, key)].full := true;
  dram[b][bucketOf(b, key)].key := key;
  dram[b][bucketOf(b, key)].pba := 0;
  stored[key].present := true;
  stored[key].pba := 0;
end;

-- Caches a bucket from DRAM, so nothing is dirty at the start.
procedure cacheBucket(b: Bank; i: Index);
begin
  cache[b][setOf(i)].valid := true;
  cache[b][setOf(i)].tag := i;
  cache[b][setOf(i)].slot := dram[b][i];
end;

procedure reset();
var empty: Slot;
begin
  undefine empty;
  empty.full := false;
  undefine requests;
  for p: Port do
    portCount[p] := 0;
    portNext[p] := 0;
  end;
  clearHolder();
  for p: Place do
    undefine wait[p];
    wait[p].valid := false;
  end;
  for e: EntryId do
    undefine entries[e];
    entries[e].state := E_FREE;
  end;
  for s: Stage do
    undefine lane[s];
    lane[s].kind := L_EMPTY;
  end;
  undefine queue;
  queueCount := 0;
  for f: FillId do
    undefine fills[f];
    fills[f].state := F_FREE;
  end;
  undefine ins;
  ins.state := I_IDLE;
  for b: Bank do
    for s: SetNum do
      undefine cache[b][s];
      cache[b][s].valid := false;
    end;
    for i: Index do
      dram[b][i] := empty;
    end;
  end;
  for k: Key do
    undefine stored[k];
    stored[k].present := false;
  end;
  for r: ReqId do
    answered[r] := false;
  end;
  reqEntries := REQ_ENTRIES;
  waitPlaces := 1;
end;

-- Runs without a memory error keep the error path from hiding a deadlock.
ruleset s: FIRST..LAST; e: 0..ERRORS do
  startstate "scenario"
    reset();
    scenario := s;
    errors := e;
    switch s
      -- two WRITEs of one key from two ports, bucket b0 to be filled
      case 0:
        cacheBucket(0, 0);
        cacheBucket(0, 1);
        cacheBucket(1, 1);
        setRequest(0, WRITE, 0, 1);
        setRequest(2, WRITE, 0, 2);

      -- a DELETE racing the displacement of K3, a3 to be filled
      case 1:
        store(0, 1);
        store(1, 2);
        store(1, 3);
        cacheBucket(0, 0);
        cacheBucket(0, 1);
        cacheBucket(1, 0);
        cacheBucket(1, 1);
        setRequest(0, WRITE, 0, 1);
        setRequest(2, DELETE, 3, 0);
        setRequest(3, LOOKUP, 1, 0);

      -- a LOOKUP of a0 parked for its fill, a WRITE of a2 (cached, set 0)
      case 2:
        store(0, 1);
        store(0, 2);
        cacheBucket(0, 2);
        cacheBucket(1, 0);
        cacheBucket(1, 1);
        setRequest(0, LOOKUP, 1, 0);
        setRequest(2, WRITE, 2, 1);

      -- WRITEs of a0 (cached) and a2 (not cached), which share set 0 only
      case 3:
        store(0, 1);
        store(0, 2);
        cacheBucket(0, 0);
        cacheBucket(1, 0);
        cacheBucket(1, 1);
        setRequest(0, WRITE, 1, 1);
        setRequest(2, WRITE, 2, 1);

      -- two insertions, the first of two steps, with one request entry
      case 4, 5:
        store(0, 1);
        store(1, 2);
        store(1, 3);
        store(0, 5);
        cacheBucket(0, 0);
        cacheBucket(0, 1);
        cacheBucket(1, 0);
        cacheBucket(1, 1);
        setRequest(0, WRITE, 0, 1);
        setRequest(2, WRITE, 4, 1);
        if s = 4 then reqEntries := 1; end;

      -- LOOKUPs of a0 and a2 with set 0 of bank 0 empty, then a WRITE of a2,
      -- and a WRITE of K4 on sets that none of them uses
      case 6, 7:
        store(0, 1);
        store(0, 2);
        cacheBucket(1, 0);
        cacheBucket(1, 1);
        setRequest(0, LOOKUP, 1, 0);
        setRequest(1, WRITE, 4, 1);
        setRequest(2, LOOKUP, 2, 0);
        setRequest(3, WRITE, 2, 1);
        if s = 7 then waitPlaces := 2; end;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every key in one of its own buckets"
  forall b: Bank do forall i: Index do inOwnBucket(b, i) end end;

invariant "every key stored once, as the serial order says"
  forall k: Key do placementOk(k) end;

cover "a request waits"                  wait[0].valid;
cover "a WRITE waits for the insert unit" exists e: EntryId do entries[e].state = E_RETRY & entries[e].unit = U_INSERT end;
cover "a step waits for a fill"          exists e: EntryId do entries[e].state = E_FILL & entries[e].op = STEP end;
cover "an insertion searches again"      ins.state = I_RETRY;
cover "a two-step path commits"          ins.state = I_DRAIN & ins.steps = 2;
cover "a fill fails"                     errors < ERRORS;

liveness "every request answered"
  forall r: ReqId do
    r % PORT_DEPTH >= portCount[portOf(r)] | answered[r]
  end;
