-- Bank lookup pipeline, cycle by cycle: one set, two CXL ports

const
  PORTS: 2;
  LINES: 2;
  WAYS: 2;
  REQUESTS: 4;
  LANE_DEPTH: 2;
  RECORDS: 3;
  PORT_RECORD_LIMIT: 2;
  RETRY_PER_PORT: 2;
  RETRY_SLOTS: 4;
  READY_DEPTH: 2;
  WALK_DEPTH: 2;
  NO_FILL_DEPTH: 1;

type
  PortId: 0..PORTS-1;
  LineId: 0..LINES-1;
  WayId: 0..WAYS-1;
  RequestId: 0..REQUESTS-1;
  RecordId: 0..RECORDS-1;
  Version: 0..REQUESTS;
  Arrival: 0..REQUESTS;
  LaneIndex: 0..LANE_DEPTH-1;
  LaneCount: 0..LANE_DEPTH;
  RetryIndex: 0..RETRY_SLOTS-1;
  RetryCount: 0..RETRY_SLOTS;
  PortRetryCount: 0..RETRY_PER_PORT;
  PortRecordCount: 0..PORT_RECORD_LIMIT;
  ReadyIndex: 0..READY_DEPTH-1;
  ReadyCount: 0..READY_DEPTH;
  WalkIndex: 0..WALK_DEPTH-1;
  WalkCount: 0..WALK_DEPTH;
  ResponseIndex: 0..WAYS-1;
  ResponseCount: 0..WAYS;
  NoFillCount: 0..NO_FILL_DEPTH;
  SmallCount: 0..2;

  Opcode: enum { LOAD, STORE, PREFETCH };
  Status: enum { IDLE, IN_LANE, IN_PIPE, IN_RETRY, LISTED, DONE };
  EntryState: enum { READ, WRITE };
  Cause: enum { CAUSE_LINE, CAUSE_SET, CAUSE_RECORD, CAUSE_ORDER };
  HeaderKind: enum { MEM_RD, MEM_WR };
  ResponseKind: enum { DRS, NDR };
  StageKind: enum { BUBBLE, REQUEST_LOOKUP, RESPONSE_LOOKUP };
  Outcome: enum { ALLOCATE, JOIN, NO_FILL, RETRY, HANDOFF };

  Request: record
    status: Status;
    opcode: Opcode;
    line: LineId;
    version: Version;
    arrival: Arrival;
  end;

  TagWord: record
    valid: boolean;
    state: EntryState;
    storeWaiting: boolean;
    line: LineId;
    head: RecordId;
  end;

  WaiterRecord: record
    used: boolean;
    written: boolean;
    request: RequestId;
    hasNext: boolean;
    next: RecordId;
  end;

  RetryEntry: record
    request: RequestId;
    cause: Cause;
    awake: boolean;
    inFlight: boolean;
  end;

  Header: record
    way: WayId;
    kind: HeaderKind;
    line: LineId;
    data: Version;
  end;

  Response: record
    way: WayId;
    kind: ResponseKind;
    data: Version;
  end;

  WalkItem: record
    head: RecordId;
    data: Version;
  end;

  -- L0 to L1: the lookup and the set as the macros returned it
  StageOne: record
    kind: StageKind;
    request: RequestId;
    fromRetry: boolean;
    orderHit: boolean;
    response: Response;
    word: array [WayId] of TagWord;
  end;

  -- L1 to L2: what the lookup decided
  StageTwo: record
    kind: StageKind;
    outcome: Outcome;
    request: RequestId;
    fromRetry: boolean;
    slot: RecordId;
    cause: Cause;
    awakeOnEntry: boolean;
    header: Header;
    walk: WalkItem;
  end;

  Bypass: record
    valid: boolean;
    way: WayId;
    word: TagWord;
  end;

  Flight: record
    valid: boolean;
    header: Header;
  end;

var
  request: array [RequestId] of Request;
  arrivals: Arrival;
  lastStore: array [LineId] of Version;
  memory: array [LineId] of Version;

  lane: array [PortId] of array [LaneIndex] of RequestId;
  laneCount: array [PortId] of LaneCount;
  lanePointer: PortId;

  tag: array [WayId] of TagWord;
  bypass: Bypass;
  stageOne: StageOne;
  stageTwo: StageTwo;

  waiter: array [RecordId] of WaiterRecord;
  portRecords: array [PortId] of PortRecordCount;

  retry: array [RetryIndex] of RetryEntry;
  retryCount: RetryCount;
  portRetries: array [PortId] of PortRetryCount;

  ready: array [PortId] of array [ReadyIndex] of Header;
  readyCount: array [PortId] of ReadyCount;
  readyPointer: PortId;
  m2sCredit: array [PortId] of boolean;

  flight: array [WayId] of Flight;
  responses: array [ResponseIndex] of Response;
  responseCount: ResponseCount;

  walk: array [WalkIndex] of WalkItem;
  walkCount: WalkCount;
  noFill: array [0..NO_FILL_DEPTH-1] of RequestId;
  noFillCount: NoFillCount;
  completionCredit: boolean;

-- Helpers

function PortOf(line: LineId): PortId;
begin
  return line % PORTS;
end;

function RequestPort(r: RequestId): PortId;
begin
  return PortOf(request[r].line);
end;

function RetryIndexOf(r: RequestId): RetryIndex;
begin
  for i: RetryIndex do
    if i < retryCount then
      if retry[i].request = r then return i; endif;
    endif;
  endfor;
  error "retry entry missing";
end;

function SameLine(a: RetryIndex; b: RetryIndex): boolean;
begin
  return request[retry[a].request].line = request[retry[b].request].line;
end;

procedure ClearWord(var word: TagWord);
begin
  word.valid := false;
  undefine word.state;
  undefine word.storeWaiting;
  undefine word.line;
  undefine word.head;
end;

procedure ClearStageOne();
begin
  undefine stageOne;
  stageOne.kind := BUBBLE;
end;

procedure ClearStageTwo();
begin
  undefine stageTwo;
  stageTwo.kind := BUBBLE;
end;

procedure ClearWaiter(i: RecordId);
begin
  undefine waiter[i];
  waiter[i].used := false;
end;

procedure RemoveRetry(index: RetryIndex);
var port: PortId;
begin
  port := RequestPort(retry[index].request);
  for i: RetryIndex do
    if i >= index & i < retryCount - 1 then
      retry[i] := retry[i + 1];
    endif;
  endfor;
  undefine retry[retryCount - 1];
  retryCount := retryCount - 1;
  portRetries[port] := portRetries[port] - 1;
end;

-- An order entry sleeps until no older entry for its line is left in the queue
procedure WakeOrderEntries();
begin
  for i: RetryIndex do
    if i < retryCount then
      if retry[i].cause = CAUSE_ORDER & !retry[i].inFlight
         & !(exists o: RetryIndex do o < i & SameLine(o, i) endexists) then
        retry[i].awake := true;
      endif;
    endif;
  endfor;
end;

procedure WakeCause(responseWake: boolean; recordWake: boolean; recordPort: PortId);
begin
  for i: RetryIndex do
    if i < retryCount then
      if !retry[i].inFlight then
        if responseWake & (retry[i].cause = CAUSE_LINE | retry[i].cause = CAUSE_SET) then
          retry[i].awake := true;
        endif;
        if recordWake & retry[i].cause = CAUSE_RECORD
           & RequestPort(retry[i].request) = recordPort then
          retry[i].awake := true;
        endif;
      endif;
    endif;
  endfor;
end;

-- Checks

procedure CheckOrder(r: RequestId);
begin
  for o: RequestId do
    if o != r & (request[o].status = IN_LANE | request[o].status = IN_RETRY) then
      if request[o].line = request[r].line & request[o].arrival < request[r].arrival then
        error "a request overtook an older one to its line";
      endif;
    endif;
  endfor;
end;

procedure Complete(r: RequestId; data: Version);
begin
  if request[r].opcode = LOAD then
    if data != request[r].version then
      error "a load completed with stale or future data";
    endif;
  endif;
  request[r].status := DONE;
end;

-- Admission counts over L1 and L2

function RequestsAhead(port: PortId; newOnly: boolean): SmallCount;
var count: SmallCount;
begin
  count := 0;
  if stageOne.kind = REQUEST_LOOKUP then
    if RequestPort(stageOne.request) = port & (!newOnly | !stageOne.fromRetry) then
      count := count + 1;
    endif;
  endif;
  if stageTwo.kind = REQUEST_LOOKUP then
    if RequestPort(stageTwo.request) = port & (!newOnly | !stageTwo.fromRetry) then
      count := count + 1;
    endif;
  endif;
  return count;
end;

function PrefetchesAhead(): SmallCount;
var count: SmallCount;
begin
  count := 0;
  if stageOne.kind = REQUEST_LOOKUP then
    if request[stageOne.request].opcode = PREFETCH then count := count + 1; endif;
  endif;
  if stageTwo.kind = REQUEST_LOOKUP then
    if request[stageTwo.request].opcode = PREFETCH then count := count + 1; endif;
  endif;
  return count;
end;

function ResponsesAhead(): SmallCount;
var count: SmallCount;
begin
  count := 0;
  if stageOne.kind = RESPONSE_LOOKUP then count := count + 1; endif;
  if stageTwo.kind = RESPONSE_LOOKUP then count := count + 1; endif;
  return count;
end;

function AdmitLookup(r: RequestId; isNew: boolean): boolean;
var port: PortId;
begin
  port := RequestPort(r);
  if READY_DEPTH - readyCount[port] <= RequestsAhead(port, false) then
    return false;
  endif;
  if isNew & RETRY_PER_PORT - portRetries[port] <= RequestsAhead(port, true) then
    return false;
  endif;
  if request[r].opcode = PREFETCH & NO_FILL_DEPTH - noFillCount <= PrefetchesAhead() then
    return false;
  endif;
  return true;
end;

-- L0 picks the oldest woken retry that no older asleep entry for its line blocks
function WokenEligible(i: RetryIndex): boolean;
begin
  return i < retryCount & retry[i].awake & !retry[i].inFlight
    & !(exists o: RetryIndex do o < i & SameLine(o, i) & !retry[o].awake endexists)
    & AdmitLookup(retry[i].request, false);
end;

-- L1 outcome of a request lookup
procedure LookupRequest(var next: StageTwo; var wrote: boolean; var written: Bypass);
var view: array [WayId] of TagWord;
var hit: boolean;
var hitWay: WayId;
var freeWay: boolean;
var firstFree: WayId;
var recordFree: boolean;
var slot: RecordId;
var r: RequestId;
var port: PortId;
begin
  r := stageOne.request;
  port := RequestPort(r);
  view := stageOne.word;
  if bypass.valid then
    view[bypass.way] := bypass.word;
  endif;

  hit := false;
  freeWay := false;
  for w: WayId do
    if view[w].valid then
      if view[w].line = request[r].line then
        hit := true;
        hitWay := w;
      endif;
    elsif !freeWay then
      freeWay := true;
      firstFree := w;
    endif;
  endfor;

  recordFree := false;
  if portRecords[port] < PORT_RECORD_LIMIT then
    for i: RecordId do
      if !recordFree & !waiter[i].used then
        recordFree := true;
        slot := i;
      endif;
    endfor;
  endif;

  next.kind := REQUEST_LOOKUP;
  next.request := r;
  next.fromRetry := stageOne.fromRetry;
  next.outcome := RETRY;
  next.awakeOnEntry := false;

  if stageOne.orderHit then
    next.cause := CAUSE_ORDER;
  elsif hit then
    switch request[r].opcode
      case PREFETCH:
        next.outcome := NO_FILL;
      case LOAD:
        if view[hitWay].state = READ & !view[hitWay].storeWaiting then
          if recordFree then
            next.outcome := JOIN;
          else
            next.cause := CAUSE_RECORD;
          endif;
        else
          next.cause := CAUSE_LINE;
        endif;
      case STORE:
        next.cause := CAUSE_LINE;
        if view[hitWay].state = READ & !view[hitWay].storeWaiting then
          view[hitWay].storeWaiting := true;
          wrote := true;
          written.way := hitWay;
          written.word := view[hitWay];
        endif;
    endswitch;
  elsif !freeWay then
    if request[r].opcode = PREFETCH then
      next.outcome := NO_FILL;
    else
      next.cause := CAUSE_SET;
    endif;
  elsif !recordFree then
    next.cause := CAUSE_RECORD;
  else
    next.outcome := ALLOCATE;
  endif;

  -- record and way updates
  if next.outcome = ALLOCATE | next.outcome = JOIN then
    waiter[slot].used := true;
    waiter[slot].written := false;
    waiter[slot].request := r;
    portRecords[port] := portRecords[port] + 1;
    next.slot := slot;
  endif;

  if next.outcome = ALLOCATE then
    view[firstFree].valid := true;
    if request[r].opcode = STORE then
      view[firstFree].state := WRITE;
      next.header.kind := MEM_WR;
      next.header.data := request[r].version;
    else
      view[firstFree].state := READ;
      next.header.kind := MEM_RD;
    endif;
    view[firstFree].storeWaiting := false;
    view[firstFree].line := request[r].line;
    view[firstFree].head := slot;
    next.header.way := firstFree;
    next.header.line := request[r].line;
    wrote := true;
    written.way := firstFree;
    written.word := view[firstFree];
    waiter[slot].hasNext := false;
  endif;

  if next.outcome = JOIN then
    waiter[slot].hasNext := true;
    waiter[slot].next := view[hitWay].head;
    view[hitWay].head := slot;
    wrote := true;
    written.way := hitWay;
    written.word := view[hitWay];
  endif;

  if next.outcome = RETRY then
    request[r].status := IN_RETRY;
  else
    CheckOrder(r);
    if next.outcome = NO_FILL then
      request[r].status := DONE;
    else
      request[r].status := LISTED;
    endif;
  endif;
end;

-- L1 outcome of a response lookup
procedure LookupResponse(var next: StageTwo; var wrote: boolean; var written: Bypass);
var word: TagWord;
var way: WayId;
begin
  way := stageOne.response.way;
  word := stageOne.word[way];
  if bypass.valid then
    if bypass.way = way then word := bypass.word; endif;
  endif;

  if !word.valid then
    error "S2M response finds no entry";
  endif;
  if (stageOne.response.kind = DRS) != (word.state = READ) then
    error "S2M response finds an entry in the other state";
  endif;

  next.kind := RESPONSE_LOOKUP;
  next.outcome := HANDOFF;
  next.walk.head := word.head;
  next.walk.data := stageOne.response.data;

  ClearWord(word);
  wrote := true;
  written.way := way;
  written.word := word;
end;

-- Start

procedure Initialise();
begin
  for r: RequestId do
    undefine request[r];
    request[r].status := IDLE;
  endfor;
  arrivals := 0;
  for l: LineId do
    lastStore[l] := 0;
    memory[l] := 0;
  endfor;
  undefine lane;
  lanePointer := 0;
  for p: PortId do
    laneCount[p] := 0;
    portRecords[p] := 0;
    portRetries[p] := 0;
    readyCount[p] := 0;
    m2sCredit[p] := true;
  endfor;
  for w: WayId do
    ClearWord(tag[w]);
    undefine flight[w];
    flight[w].valid := false;
  endfor;
  undefine bypass;
  bypass.valid := false;
  ClearStageOne();
  ClearStageTwo();
  for i: RecordId do
    ClearWaiter(i);
  endfor;
  undefine retry;
  retryCount := 0;
  undefine ready;
  readyPointer := 0;
  undefine responses;
  responseCount := 0;
  undefine walk;
  walkCount := 0;
  undefine noFill;
  noFillCount := 0;
  completionCredit := true;
end;

startstate
begin
  Initialise();
end;

-- Requests arrive in the lane of their port, on lane credit

ruleset op: Opcode; l: LineId do
  rule "request arrives"
    arrivals < REQUESTS & laneCount[PortOf(l)] < LANE_DEPTH
  ==>
  var r: RequestId;
  var port: PortId;
  begin
    r := arrivals;
    port := PortOf(l);
    request[r].status := IN_LANE;
    request[r].opcode := op;
    request[r].line := l;
    request[r].arrival := arrivals;
    arrivals := arrivals + 1;
    if op = STORE then
      lastStore[l] := lastStore[l] + 1;
    endif;
    if op != PREFETCH then
      request[r].version := lastStore[l];
    endif;
    lane[port][laneCount[port]] := r;
    laneCount[port] := laneCount[port] + 1;
  end;
endruleset;

-- Port unit and device

ruleset p: PortId do
  rule "port unit returns M2S credit"
    !m2sCredit[p]
  ==>
  begin
    m2sCredit[p] := true;
  end;
endruleset;

ruleset w: WayId do
  rule "device responds"
    flight[w].valid & responseCount < WAYS
  ==>
  begin
    responses[responseCount].way := w;
    if flight[w].header.kind = MEM_RD then
      responses[responseCount].kind := DRS;
      responses[responseCount].data := memory[flight[w].header.line];
    else
      responses[responseCount].kind := NDR;
      responses[responseCount].data := 0;
      memory[flight[w].header.line] := flight[w].header.data;
    endif;
    responseCount := responseCount + 1;
    undefine flight[w];
    flight[w].valid := false;
  end;
endruleset;

rule "top returns completion credit"
  !completionCredit
==>
begin
  completionCredit := true;
end;

-- One bank cycle

rule "clock"
  !forall r: RequestId do request[r].status = DONE endforall
==>
var nextOne: StageOne;
var nextTwo: StageTwo;
var wrote: boolean;
var written: Bypass;
var responseWake: boolean;
var recordWake: boolean;
var recordPort: PortId;
var orderLine: array [LineId] of boolean;
var picked: boolean;
var sent: boolean;
var slot: RecordId;
var index: RetryIndex;
var port: PortId;
var r: RequestId;
begin
  undefine nextOne;
  nextOne.kind := BUBBLE;
  undefine nextTwo;
  nextTwo.kind := BUBBLE;
  wrote := false;
  undefine written;
  responseWake := false;
  recordWake := false;
  undefine recordPort;

  -- lines that L1 and L2 are retrying, for the L0 compare
  for l: LineId do orderLine[l] := false; endfor;
  if stageTwo.kind = REQUEST_LOOKUP then
    if stageTwo.outcome = RETRY then
      orderLine[request[stageTwo.request].line] := true;
    endif;
  endif;

  -- L0 reads the set before L1 writes it, so it sees the old words
  nextOne.word := tag;

  -- L1
  if stageOne.kind = REQUEST_LOOKUP then
    LookupRequest(nextTwo, wrote, written);
    if nextTwo.outcome = RETRY then
      orderLine[request[stageOne.request].line] := true;
    endif;
  elsif stageOne.kind = RESPONSE_LOOKUP then
    LookupResponse(nextTwo, wrote, written);
    responseWake := true;
  endif;

  -- L0 pick: response, then woken retry, then a new request
  picked := false;
  if responseCount > 0 & WALK_DEPTH - walkCount > ResponsesAhead() then
    nextOne.kind := RESPONSE_LOOKUP;
    nextOne.response := responses[0];
    for i: ResponseIndex do
      if i < responseCount - 1 then responses[i] := responses[i + 1]; endif;
    endfor;
    undefine responses[responseCount - 1];
    responseCount := responseCount - 1;
    picked := true;
  endif;

  if !picked then
    for i: RetryIndex do
      if !picked & WokenEligible(i) then
        nextOne.kind := REQUEST_LOOKUP;
        nextOne.request := retry[i].request;
        nextOne.fromRetry := true;
        nextOne.orderHit := false;
        retry[i].inFlight := true;
        retry[i].awake := false;
        picked := true;
      endif;
    endfor;
  endif;

  if !picked then
    for k: PortId do
      port := (lanePointer + k) % PORTS;
      if !picked & laneCount[port] > 0 then
        r := lane[port][0];
        if AdmitLookup(r, true) then
          nextOne.kind := REQUEST_LOOKUP;
          nextOne.request := r;
          nextOne.fromRetry := false;
          nextOne.orderHit := orderLine[request[r].line]
            | exists i: RetryIndex do
                i < retryCount & request[retry[i].request].line = request[r].line
              endexists;
          request[r].status := IN_PIPE;
          for i: LaneIndex do
            if i < laneCount[port] - 1 then lane[port][i] := lane[port][i + 1]; endif;
          endfor;
          undefine lane[port][laneCount[port] - 1];
          laneCount[port] := laneCount[port] - 1;
          lanePointer := (port + 1) % PORTS;
          picked := true;
        endif;
      endif;
    endfor;
  endif;

  -- L2
  if stageTwo.kind = REQUEST_LOOKUP then
    r := stageTwo.request;
    port := RequestPort(r);
    switch stageTwo.outcome
      case ALLOCATE:
        waiter[stageTwo.slot].written := true;
        if readyCount[port] = READY_DEPTH then
          error "ready queue overflow";
        endif;
        ready[port][readyCount[port]] := stageTwo.header;
        readyCount[port] := readyCount[port] + 1;
      case JOIN:
        waiter[stageTwo.slot].written := true;
      case NO_FILL:
        if noFillCount = NO_FILL_DEPTH then
          error "no-fill queue overflow";
        endif;
        noFill[noFillCount] := r;
        noFillCount := noFillCount + 1;
      case RETRY:
        if stageTwo.fromRetry then
          index := RetryIndexOf(r);
          retry[index].cause := stageTwo.cause;
          retry[index].awake := stageTwo.awakeOnEntry;
          retry[index].inFlight := false;
        else
          if portRetries[port] = RETRY_PER_PORT | retryCount = RETRY_SLOTS then
            error "retry queue overflow";
          endif;
          retry[retryCount].request := r;
          retry[retryCount].cause := stageTwo.cause;
          retry[retryCount].awake := stageTwo.awakeOnEntry;
          retry[retryCount].inFlight := false;
          retryCount := retryCount + 1;
          portRetries[port] := portRetries[port] + 1;
        endif;
    endswitch;
    if stageTwo.fromRetry & stageTwo.outcome != RETRY then
      RemoveRetry(RetryIndexOf(r));
    endif;
  elsif stageTwo.kind = RESPONSE_LOOKUP then
    if walkCount = WALK_DEPTH then
      error "walk queue overflow";
    endif;
    walk[walkCount] := stageTwo.walk;
    walkCount := walkCount + 1;
  endif;

  -- completion output: no-fill queue first, then the walk engine
  sent := false;
  if completionCredit & noFillCount > 0 then
    Complete(noFill[0], 0);
    undefine noFill[0];
    noFillCount := 0;
    completionCredit := false;
    sent := true;
  endif;

  if !sent & completionCredit & walkCount > 0 then
    slot := walk[0].head;
    if !waiter[slot].used | !waiter[slot].written then
      error "walk engine reads a record that holds no waiter";
    endif;
    Complete(waiter[slot].request, walk[0].data);
    completionCredit := false;
    if waiter[slot].hasNext then
      walk[0].head := waiter[slot].next;
    else
      for i: WalkIndex do
        if i < walkCount - 1 then walk[i] := walk[i + 1]; endif;
      endfor;
      undefine walk[walkCount - 1];
      walkCount := walkCount - 1;
    endif;
    recordWake := true;
    recordPort := RequestPort(waiter[slot].request);
    portRecords[recordPort] := portRecords[recordPort] - 1;
    ClearWaiter(slot);
  endif;

  -- L1 read the record map before this cycle's free, so a record retry
  -- decided now enters awake rather than miss its wake-up
  if recordWake & nextTwo.kind = REQUEST_LOOKUP then
    if nextTwo.outcome = RETRY & nextTwo.cause = CAUSE_RECORD
       & RequestPort(nextTwo.request) = recordPort then
      nextTwo.awakeOnEntry := true;
    endif;
  endif;

  -- ready queues to the port unit, one header a cycle
  sent := false;
  for k: PortId do
    port := (readyPointer + k) % PORTS;
    if !sent & readyCount[port] > 0 & m2sCredit[port] then
      if flight[ready[port][0].way].valid then
        error "second M2S header for one tag";
      endif;
      flight[ready[port][0].way].valid := true;
      flight[ready[port][0].way].header := ready[port][0];
      for i: ReadyIndex do
        if i < readyCount[port] - 1 then ready[port][i] := ready[port][i + 1]; endif;
      endfor;
      undefine ready[port][readyCount[port] - 1];
      readyCount[port] := readyCount[port] - 1;
      m2sCredit[port] := false;
      readyPointer := (port + 1) % PORTS;
      sent := true;
    endif;
  endfor;

  -- wake-ups, including entries that entered in this cycle
  WakeCause(responseWake, recordWake, recordPort);
  WakeOrderEntries();

  -- macro write and bypass register
  if wrote then
    tag[written.way] := written.word;
    bypass.valid := true;
    bypass.way := written.way;
    bypass.word := written.word;
  else
    undefine bypass;
    bypass.valid := false;
  endif;

  stageOne := nextOne;
  stageTwo := nextTwo;
end;

-- Going back to the start keeps the finished state from reading as a deadlock
rule "start over"
  forall r: RequestId do request[r].status = DONE endforall
==>
begin
  Initialise();
end;

-- Properties

invariant "one entry per line"
  forall a: WayId do forall b: WayId do
    (a != b & tag[a].valid & tag[b].valid) -> tag[a].line != tag[b].line
  endforall endforall;

invariant "records within the port limit"
  forall p: PortId do portRecords[p] <= PORT_RECORD_LIMIT endforall;

