-- Bank protocol at message level: one set, lines X and Y, two cores

const
  CORES: 2;
  REQUESTS_PER_CORE: 2;
  REQUESTS: 4;
  LINES: 2;
  WAYS: 1;
  RECORDS: 2;
  RETRY_SLOTS: 2;
  WALK_DEPTH: 2;


type
  RequestId: 0..REQUESTS-1;
  LineId: 0..LINES-1;
  WayId: 0..WAYS-1;
  RecordId: 0..RECORDS-1;
  RetryIndex: 0..RETRY_SLOTS-1;
  RetryCount: 0..RETRY_SLOTS;
  WalkIndex: 0..WALK_DEPTH-1;
  WalkCount: 0..WALK_DEPTH;
  LaneIndex: 0..REQUESTS-1;
  LaneCount: 0..REQUESTS;
  Arrival: 0..REQUESTS;
  Version: 0..REQUESTS;

  Opcode: enum { LOAD, STORE, PREFETCH };
  Status: enum { IDLE, IN_LANE, IN_RETRY, LISTED, DONE };
  EntryState: enum { READ, WRITE };
  Cause: enum { CAUSE_LINE, CAUSE_SET, CAUSE_RECORD, CAUSE_ORDER };
  M2SKind: enum { MEM_RD, MEM_WR };
  S2MKind: enum { DRS, NDR };
  WakeEvent: enum { WAKE_RESPONSE, WAKE_RECORD };

  Request: record
    status: Status;
    opcode: Opcode;
    line: LineId;
    version: Version;       -- store: its own version, load: version it must see
    arrival: Arrival;
  end;

  TableEntry: record
    valid: boolean;
    state: EntryState;
    storeWaiting: boolean;
    line: LineId;
    head: RecordId;
  end;

  WaiterRecord: record
    used: boolean;
    request: RequestId;
    hasNext: boolean;
    next: RecordId;
  end;

  RetryEntry: record
    request: RequestId;
    cause: Cause;
    awake: boolean;
  end;

  WalkItem: record
    head: RecordId;
    data: Version;
  end;

  M2SMessage: record
    valid: boolean;
    kind: M2SKind;
    line: LineId;
    data: Version;
  end;

  S2MMessage: record
    valid: boolean;
    kind: S2MKind;
    data: Version;
  end;

var
  request: array [RequestId] of Request;
  arrivals: Arrival;
  lastStore: array [LineId] of Version;
  lane: array [LaneIndex] of RequestId;
  laneCount: LaneCount;
  entry: array [WayId] of TableEntry;
  waiter: array [RecordId] of WaiterRecord;
  retry: array [RetryIndex] of RetryEntry;
  retryCount: RetryCount;
  walk: array [WalkIndex] of WalkItem;
  walkCount: WalkCount;
  m2s: array [WayId] of M2SMessage;     -- indexed by M2S tag, delivered in any order
  s2m: array [WayId] of S2MMessage;
  memory: array [LineId] of Version;

-- Helpers

function CoreOf(r: RequestId): 0..CORES-1;
begin
  return r / REQUESTS_PER_CORE;
end;

function FreeRecordExists(): boolean;
begin
  return exists i: RecordId do !waiter[i].used endexists;
end;

function FirstFreeRecord(): RecordId;
begin
  for i: RecordId do
    if !waiter[i].used then return i; endif;
  endfor;
  error "no free record";
end;

function FreeWayExists(): boolean;
begin
  return exists w: WayId do !entry[w].valid endexists;
end;

function FirstFreeWay(): WayId;
begin
  for w: WayId do
    if !entry[w].valid then return w; endif;
  endfor;
  error "no free way";
end;

function HitExists(line: LineId): boolean;
begin
  return exists w: WayId do entry[w].valid & entry[w].line = line endexists;
end;

function HitWay(line: LineId): WayId;
begin
  for w: WayId do
    if entry[w].valid & entry[w].line = line then return w; endif;
  endfor;
  error "no hit";
end;

function RetryHoldsLine(line: LineId): boolean;
begin
  return exists i: RetryIndex do
    i < retryCount & request[retry[i].request].line = line
  endexists;
end;

procedure ClearWaiter(i: RecordId);
begin
  waiter[i].used := false;
  undefine waiter[i].request;
  undefine waiter[i].hasNext;
  undefine waiter[i].next;
end;

procedure ClearEntry(w: WayId);
begin
  entry[w].valid := false;
  undefine entry[w].state;
  undefine entry[w].storeWaiting;
  undefine entry[w].line;
  undefine entry[w].head;
end;

procedure RemoveRetry(index: RetryIndex);
begin
  for i: RetryIndex do
    if i >= index & i < retryCount - 1 then
      retry[i] := retry[i + 1];
    endif;
  endfor;
  undefine retry[retryCount - 1];
  retryCount := retryCount - 1;
end;

-- Checks

procedure CheckOrder(r: RequestId);
begin
  for o: RequestId do
    if o != r
       & (request[o].status = IN_LANE | request[o].status = IN_RETRY)
       & request[o].line = request[r].line
       & request[o].arrival < request[r].arrival then
      error "a request overtook an older one to its line";
    endif;
  endfor;
end;

procedure Complete(r: RequestId; data: Version);
begin
  if request[r].opcode = LOAD & data != request[r].version then
    error "a load completed with stale or future data";
  endif;
  request[r].status := DONE;
end;

-- Wake-ups

procedure Wake(event: WakeEvent);
var wake: array [RetryIndex] of boolean;
begin
  for i: RetryIndex do
    wake[i] := false;
    if i < retryCount then
      switch retry[i].cause
        case CAUSE_LINE, CAUSE_SET: wake[i] := event = WAKE_RESPONSE;
        case CAUSE_RECORD: wake[i] := event = WAKE_RECORD;
        case CAUSE_ORDER: wake[i] := false;
      endswitch;
    endif;
  endfor;
  for i: RetryIndex do
    if wake[i] then retry[i].awake := true; endif;
  endfor;
end;

-- An order entry sleeps until no older entry for its line is left in the queue
procedure WakeOrderEntries();
begin
  for i: RetryIndex do
    if i < retryCount & retry[i].cause = CAUSE_ORDER
       & !(exists o: RetryIndex do
             o < i & request[retry[o].request].line = request[retry[i].request].line
           endexists) then
      retry[i].awake := true;
    endif;
  endfor;
end;

-- Lookup outcomes

procedure SendRetry(r: RequestId; cause: Cause; fromRetry: boolean; index: RetryIndex);
begin
  if fromRetry then
    retry[index].cause := cause;
    retry[index].awake := false;
  else
    if retryCount = RETRY_SLOTS then
      error "retry queue overflow";
    endif;
    retry[retryCount].request := r;
    retry[retryCount].cause := cause;
    retry[retryCount].awake := false;
    retryCount := retryCount + 1;
    request[r].status := IN_RETRY;
  endif;
end;

procedure Accept(r: RequestId; fromRetry: boolean; index: RetryIndex);
begin
  CheckOrder(r);
  if fromRetry then
    RemoveRetry(index);
    WakeOrderEntries();
  endif;
end;

procedure Allocate(r: RequestId; state: EntryState; fromRetry: boolean; index: RetryIndex);
var way: WayId;
var slot: RecordId;
begin
  way := FirstFreeWay();
  slot := FirstFreeRecord();
  if m2s[way].valid | s2m[way].valid then
    error "entry reused while its M2S tag is still in flight";
  endif;

  entry[way].valid := true;
  entry[way].state := state;
  entry[way].storeWaiting := false;
  entry[way].line := request[r].line;
  entry[way].head := slot;

  waiter[slot].used := true;
  waiter[slot].request := r;
  waiter[slot].hasNext := false;

  m2s[way].valid := true;
  m2s[way].line := request[r].line;
  if state = READ then
    m2s[way].kind := MEM_RD;
  else
    m2s[way].kind := MEM_WR;
    m2s[way].data := request[r].version;
  endif;

  Accept(r, fromRetry, index);
  request[r].status := LISTED;
end;

procedure Join(r: RequestId; way: WayId; fromRetry: boolean; index: RetryIndex);
var slot: RecordId;
begin
  slot := FirstFreeRecord();
  waiter[slot].used := true;
  waiter[slot].request := r;
  waiter[slot].hasNext := true;
  waiter[slot].next := entry[way].head;
  entry[way].head := slot;
  Accept(r, fromRetry, index);
  request[r].status := LISTED;
end;

procedure NoFill(r: RequestId; fromRetry: boolean; index: RetryIndex);
begin
  Accept(r, fromRetry, index);
  Complete(r, 0);
end;

procedure Lookup(r: RequestId; fromRetry: boolean; index: RetryIndex);
var way: WayId;
begin
  alias q: request[r] do

  -- same-line order for new requests
  if !fromRetry & RetryHoldsLine(q.line) then
    SendRetry(r, CAUSE_ORDER, fromRetry, index);
    return;
  endif;

  if HitExists(q.line) then
    way := HitWay(q.line);
    alias e: entry[way] do
    switch q.opcode
      case PREFETCH:
        NoFill(r, fromRetry, index);
      case LOAD:
        if e.state = READ & !e.storeWaiting then
          if FreeRecordExists() then
            Join(r, way, fromRetry, index);
          else
            SendRetry(r, CAUSE_RECORD, fromRetry, index);
          endif;
        else
          SendRetry(r, CAUSE_LINE, fromRetry, index);
        endif;
      case STORE:
        if e.state = READ then
          e.storeWaiting := true;
        endif;
        SendRetry(r, CAUSE_LINE, fromRetry, index);
    endswitch;
    endalias;
  elsif !FreeWayExists() then
    if q.opcode = PREFETCH then
      NoFill(r, fromRetry, index);
    else
      SendRetry(r, CAUSE_SET, fromRetry, index);
    endif;
  elsif !FreeRecordExists() then
    SendRetry(r, CAUSE_RECORD, fromRetry, index);
  elsif q.opcode = STORE then
    Allocate(r, WRITE, fromRetry, index);
  else
    Allocate(r, READ, fromRetry, index);
  endif;

  endalias;
end;

-- Start

startstate
begin
  for r: RequestId do
    request[r].status := IDLE;
    undefine request[r].opcode;
    undefine request[r].line;
    undefine request[r].version;
    undefine request[r].arrival;
  endfor;
  arrivals := 0;
  for l: LineId do
    lastStore[l] := 0;
    memory[l] := 0;
  endfor;
  undefine lane;
  laneCount := 0;
  for w: WayId do
    ClearEntry(w);
    m2s[w].valid := false;
    undefine m2s[w].kind;
    undefine m2s[w].line;
    undefine m2s[w].data;
    s2m[w].valid := false;
    undefine s2m[w].kind;
    undefine s2m[w].data;
  endfor;
  for i: RecordId do
    ClearWaiter(i);
  endfor;
  undefine retry;
  retryCount := 0;
  undefine walk;
  walkCount := 0;
end;

-- Cores issue into the lane; arrival order is lane order

ruleset c: 0..CORES-1; op: Opcode; l: LineId do
  rule "core issues"
    exists r: RequestId do
      CoreOf(r) = c & request[r].status = IDLE
    endexists
  ==>
  var r: RequestId;
  begin
    for k: RequestId do
      if CoreOf(k) = c & request[k].status = IDLE
         & !(exists j: RequestId do
               CoreOf(j) = c & j < k & request[j].status = IDLE
             endexists) then
        r := k;
      endif;
    endfor;

    alias q: request[r] do
      q.status := IN_LANE;
      q.opcode := op;
      q.line := l;
      q.arrival := arrivals;
      arrivals := arrivals + 1;
      if op = STORE then
        lastStore[l] := lastStore[l] + 1;
      endif;
      if op = PREFETCH then
        undefine q.version;
      else
        q.version := lastStore[l];
      endif;
    endalias;

    lane[laneCount] := r;
    laneCount := laneCount + 1;
  end;
endruleset;

-- Bank takes a new request (needs a free retry slot)

rule "new request lookup"
  laneCount > 0 & retryCount < RETRY_SLOTS
==>
var r: RequestId;
begin
  r := lane[0];
  for i: LaneIndex do
    if i < laneCount - 1 then lane[i] := lane[i + 1]; endif;
  endfor;
  undefine lane[laneCount - 1];
  laneCount := laneCount - 1;
  Lookup(r, false, 0);
end;

-- Bank takes the oldest woken retry that no asleep older entry for its line blocks

ruleset i: RetryIndex do
  rule "woken retry lookup"
    i < retryCount & retry[i].awake
    & !(exists o: RetryIndex do
          o < i & request[retry[o].request].line = request[retry[i].request].line
          & !retry[o].awake
        endexists)
    & !(exists o: RetryIndex do
          o < i & retry[o].awake
          & !(exists p: RetryIndex do
                p < o & request[retry[p].request].line = request[retry[o].request].line
                & !retry[p].awake
              endexists)
        endexists)
  ==>
  begin
    Lookup(retry[i].request, true, i);
  end;
endruleset;

-- Device serves M2S in any order

ruleset w: WayId do
  rule "device serves M2S"
    m2s[w].valid
  ==>
  begin
    if s2m[w].valid then
      error "second S2M response for one M2S tag";
    endif;
    s2m[w].valid := true;
    if m2s[w].kind = MEM_RD then
      s2m[w].kind := DRS;
      s2m[w].data := memory[m2s[w].line];
    else
      s2m[w].kind := NDR;
      memory[m2s[w].line] := m2s[w].data;
      undefine s2m[w].data;
    endif;
    m2s[w].valid := false;
    undefine m2s[w].kind;
    undefine m2s[w].line;
    undefine m2s[w].data;
  end;
endruleset;

-- Response lookup: hand the list to the walk engine and free the entry

ruleset w: WayId do
  rule "response lookup"
    s2m[w].valid & walkCount < WALK_DEPTH
  ==>
  begin
    if !entry[w].valid then
      error "S2M response finds no entry";
    endif;
    if (s2m[w].kind = DRS) != (entry[w].state = READ) then
      error "S2M response finds an entry in the other state";
    endif;

    walk[walkCount].head := entry[w].head;
    if s2m[w].kind = DRS then
      walk[walkCount].data := s2m[w].data;
    else
      walk[walkCount].data := 0;
    endif;
    walkCount := walkCount + 1;

    ClearEntry(w);
    s2m[w].valid := false;
    undefine s2m[w].kind;
    undefine s2m[w].data;
    Wake(WAKE_RESPONSE);
  end;
endruleset;

-- Walk engine: one record a step

rule "walk step"
  walkCount > 0
==>
var slot: RecordId;
begin
  slot := walk[0].head;
  Complete(waiter[slot].request, walk[0].data);

  if waiter[slot].hasNext then
    walk[0].head := waiter[slot].next;
  else
    for i: WalkIndex do
      if i < walkCount - 1 then walk[i] := walk[i + 1]; endif;
    endfor;
    undefine walk[walkCount - 1];
    walkCount := walkCount - 1;
  endif;

  ClearWaiter(slot);
  Wake(WAKE_RECORD);
end;

-- Keeps the finished state from reading as a deadlock
rule "all complete"
  forall r: RequestId do request[r].status = DONE endforall
==>
begin
end;

-- Properties

invariant "one entry per line"
  forall a: WayId do forall b: WayId do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].line != entry[b].line
  endforall endforall;

invariant "one M2S in flight per line"
  forall a: WayId do forall b: WayId do
    (a != b & m2s[a].valid & m2s[b].valid) -> m2s[a].line != m2s[b].line
  endforall endforall;

invariant "every listed request holds a record"
  forall r: RequestId do
    request[r].status = LISTED ->
      exists i: RecordId do waiter[i].used & waiter[i].request = r endexists
  endforall;

liveness "every request completes"
  forall r: RequestId do request[r].status = DONE endforall;
