-- Stop entry pool with retry and resend at message level: two cores at one stop

const
  CORES: 2;
  IDS: 2;
  PORTS: 2;
  PORT_KEPT: 1;
  SHARED: 0;
  QUOTA: 1;
  TICKETS: 3;

type
  CoreId: scalarset(CORES);
  RequestId: 0..IDS-1;
  PortId: scalarset(PORTS);
  ListIndex: 0..PORT_KEPT+SHARED-1;
  ListCount: 0..PORT_KEPT+SHARED;
  QuotaCount: 0..QUOTA;
  Ticket: 0..TICKETS-1;

  RequesterView: enum { FREE, SENT, RETRIED };
  StopView: enum { NONE, RETRY_OUT, QUEUED, IN_BANK };
  Cause: enum { CAUSE_HOLD, CAUSE_QUOTA, CAUSE_SPACE };

  -- Each CXL port has one line and one bank, so a request's port names its line
  Request: record
    requester: RequesterView;
    stop: StopView;
    port: PortId;
    hasTicket: boolean;
    ticket: Ticket;
    olderWaiting: array [RequestId] of boolean;
  end;

  ListEntry: record
    core: CoreId;
    id: RequestId;
  end;

  PortList: record
    entry: array [ListIndex] of ListEntry;
    count: ListCount;
  end;

  -- Tickets count modulo TICKETS, so at most TICKETS - 1 can wait on one hold
  Hold: record
    valid: boolean;
    next: Ticket;
    issued: Ticket;
    spaceRetried: boolean;
    waiting: boolean;
  end;

  CoreChoice: record
    valid: boolean;
    core: CoreId;
  end;

  PortChoice: record
    valid: boolean;
    port: PortId;
  end;

var
  request: array [CoreId] of array [RequestId] of Request;
  hold: array [CoreId] of array [PortId] of Hold;
  list: array [PortId] of PortList;
  owner: array [PortId] of CoreChoice;
  lastOwner: array [PortId] of CoreChoice;
  quota: array [CoreId] of QuotaCount;
  quotaKeep: array [CoreId] of PortChoice;

  -- Checker only
  owed: array [CoreId] of array [PortId] of boolean;
  passedOver: array [CoreId] of array [PortId] of boolean;
  quotaClaim: array [CoreId] of PortChoice;
  quotaFreed: array [CoreId] of array [PortId] of boolean;

-- Helpers

function Waiting(c: CoreId; i: RequestId): boolean;
begin
  return request[c][i].stop = RETRY_OUT | request[c][i].requester = RETRIED;
end;

function Accepted(c: CoreId; i: RequestId): boolean;
begin
  return request[c][i].stop = QUEUED | request[c][i].stop = IN_BANK;
end;

-- The request that its hold lets through next
function IsHead(c: CoreId; i: RequestId): boolean;
var p: PortId;
begin
  p := request[c][i].port;
  return hold[c][p].valid & request[c][i].hasTicket
         & request[c][i].ticket = hold[c][p].next;
end;

function NextTicket(t: Ticket): Ticket;
begin
  if t = TICKETS - 1 then return 0; endif;
  return t + 1;
end;

-- Entries free for port p
function Available(p: PortId): 0..PORT_KEPT+SHARED;
var overflow: 0..PORTS*SHARED;
var own: 0..PORT_KEPT;
begin
  overflow := 0;
  for q: PortId do
    if list[q].count > PORT_KEPT then
      overflow := overflow + list[q].count - PORT_KEPT;
    endif;
  endfor;
  if overflow > SHARED then
    error "the ports hold more shared entries than the pool has";
  endif;
  own := 0;
  if list[p].count < PORT_KEPT then own := PORT_KEPT - list[p].count; endif;
  return own + SHARED - overflow;
end;

function HasWaitingHold(p: PortId): boolean;
begin
  return exists c: CoreId do hold[c][p].valid & hold[c][p].waiting endexists;
end;

-- Kept slot handout, round-robin, which for two cores means the other one first
procedure GiveKeptSlot(p: PortId; eligible: array [CoreId] of boolean);
var pick: CoreChoice;
begin
  pick.valid := false;
  for c: CoreId do
    if eligible[c] & hold[c][p].valid & hold[c][p].waiting then
      if !pick.valid | (lastOwner[p].valid & pick.core = lastOwner[p].core) then
        pick.valid := true;
        pick.core := c;
      endif;
    endif;
  endfor;
  if pick.valid then
    for c: CoreId do
      if c != pick.core & hold[c][p].valid & hold[c][p].waiting then
        if passedOver[c][p] then
          error "a waiting hold was passed over twice for the kept slot";
        endif;
        passedOver[c][p] := true;
      endif;
    endfor;
    passedOver[pick.core][p] := false;
    owner[p] := pick;
    lastOwner[p] := pick;
  endif;
end;

procedure ReleaseKeptSlot(c: CoreId; p: PortId);
begin
  if owner[p].valid & owner[p].core = c then
    owner[p].valid := false;
    undefine owner[p].core;
  endif;
end;

-- Checker only, an entry kept free for the owner's next resend
procedure NoteOwedEntries();
begin
  for p: PortId do
    if owner[p].valid & Available(p) >= 1 then
      owed[owner[p].core][p] := true;
    endif;
  endfor;
end;

procedure AddHold(c: CoreId; p: PortId);
begin
  hold[c][p].valid := true;
  hold[c][p].next := 0;
  hold[c][p].issued := 0;
  hold[c][p].spaceRetried := false;
  hold[c][p].waiting := false;
end;

procedure ClearHold(c: CoreId; p: PortId);
begin
  hold[c][p].valid := false;
  undefine hold[c][p].next;
  undefine hold[c][p].issued;
  undefine hold[c][p].spaceRetried;
  undefine hold[c][p].waiting;
  passedOver[c][p] := false;
end;

-- Stop decisions

procedure Retry(c: CoreId; i: RequestId; cause: Cause);
var p: PortId;
begin
  p := request[c][i].port;
  if IsHead(c, i) then
    if cause = CAUSE_SPACE & owed[c][p] then
      error "a held request was retried for space after an entry was kept free for it";
    endif;
    if cause = CAUSE_QUOTA & quotaFreed[c][p] then
      error "a held request was retried for quota after its core fell below the quota";
    endif;
  endif;

  if !hold[c][p].valid then
    AddHold(c, p);
  endif;
  if !request[c][i].hasTicket then
    if NextTicket(hold[c][p].issued) = hold[c][p].next then
      error "ticket counter wrapped onto a waiting request";
    endif;
    request[c][i].hasTicket := true;
    request[c][i].ticket := hold[c][p].issued;
    hold[c][p].issued := NextTicket(hold[c][p].issued);
  endif;

  if IsHead(c, i) then
    owed[c][p] := false;
    quotaFreed[c][p] := false;
    -- A hold waits for space from the second space retry of its next ticket
    if cause = CAUSE_SPACE then
      hold[c][p].waiting := hold[c][p].spaceRetried;
      hold[c][p].spaceRetried := true;
    else
      hold[c][p].spaceRetried := false;
      hold[c][p].waiting := false;
      passedOver[c][p] := false;
      ReleaseKeptSlot(c, p);
    endif;
  endif;

  if cause = CAUSE_QUOTA & !quotaClaim[c].valid then
    quotaClaim[c].valid := true;
    quotaClaim[c].port := p;
  endif;

  -- The unit is kept through retries for space. Giving it up there as well
  -- lets it and the kept slot pass each other back and forth for ever.
  if cause = CAUSE_QUOTA & !quotaKeep[c].valid then
    quotaKeep[c].valid := true;
    quotaKeep[c].port := p;
  endif;

  request[c][i].stop := RETRY_OUT;
end;

procedure Accept(c: CoreId; i: RequestId);
var p: PortId;
begin
  p := request[c][i].port;
  if exists j: RequestId do request[c][i].olderWaiting[j] endexists then
    error "a younger request was accepted ahead of an older retried one to its line";
  endif;
  if Available(p) = 0 then
    error "entry pool overflow";
  endif;

  list[p].entry[list[p].count].core := c;
  list[p].entry[list[p].count].id := i;
  list[p].count := list[p].count + 1;
  quota[c] := quota[c] + 1;
  request[c][i].stop := QUEUED;

  if quotaKeep[c].valid & quotaKeep[c].port = p then
    quotaKeep[c].valid := false;
    undefine quotaKeep[c].port;
  endif;
  if IsHead(c, i) then
    owed[c][p] := false;
    quotaFreed[c][p] := false;
    if quotaClaim[c].valid & quotaClaim[c].port = p then
      quotaClaim[c].valid := false;
      undefine quotaClaim[c].port;
    endif;
    ReleaseKeptSlot(c, p);
    hold[c][p].spaceRetried := false;
    hold[c][p].waiting := false;
    passedOver[c][p] := false;
    hold[c][p].next := NextTicket(hold[c][p].next);
    if hold[c][p].next = hold[c][p].issued then
      ClearHold(c, p);
    endif;
  endif;
  request[c][i].hasTicket := false;
  undefine request[c][i].ticket;

  for j: RequestId do
    request[c][i].olderWaiting[j] := false;
    request[c][j].olderWaiting[i] := false;
  endfor;
end;

-- One decision: hold, then quota, then space. A kept slot that was due at
-- its start is handed out at its end, so at most one decision runs without it.
procedure Arrive(c: CoreId; i: RequestId);
var p: PortId;
var room: boolean;
var full: boolean;
var due: array [PortId] of boolean;
var eligible: array [PortId] of array [CoreId] of boolean;
begin
  p := request[c][i].port;
  if request[c][i].stop != NONE then
    error "a request arrived while the stop still holds it";
  endif;
  if request[c][i].hasTicket & !hold[c][p].valid then
    error "a resend carries a ticket that no hold has issued";
  endif;
  for q: PortId do
    due[q] := !owner[q].valid & HasWaitingHold(q);
    for k: CoreId do
      eligible[q][k] := hold[k][q].valid & hold[k][q].waiting;
    endfor;
  endfor;

  if hold[c][p].valid & !IsHead(c, i) then
    Retry(c, i, CAUSE_HOLD);
  else
    if quotaKeep[c].valid & quotaKeep[c].port != p then
      full := quota[c] + 1 >= QUOTA;
    else
      full := quota[c] >= QUOTA;
    endif;
    if owner[p].valid & owner[p].core != c then
      room := Available(p) >= 2;
    else
      room := Available(p) >= 1;
    endif;

    if full then
      Retry(c, i, CAUSE_QUOTA);
    elsif !room then
      Retry(c, i, CAUSE_SPACE);
    else
      Accept(c, i);
    endif;
  endif;

  for q: PortId do
    if due[q] & !owner[q].valid then
      GiveKeptSlot(q, eligible[q]);
    endif;
  endfor;
  NoteOwedEntries();
end;

-- Start

startstate
begin
  for c: CoreId do
    for i: RequestId do
      request[c][i].requester := FREE;
      request[c][i].stop := NONE;
      undefine request[c][i].port;
      request[c][i].hasTicket := false;
      undefine request[c][i].ticket;
      undefine request[c][i].olderWaiting;
    endfor;
    for p: PortId do
      hold[c][p].valid := false;
      undefine hold[c][p].next;
      undefine hold[c][p].issued;
      undefine hold[c][p].spaceRetried;
      undefine hold[c][p].waiting;
      owed[c][p] := false;
      passedOver[c][p] := false;
      quotaFreed[c][p] := false;
    endfor;
    quota[c] := 0;
    quotaKeep[c].valid := false;
    undefine quotaKeep[c].port;
    quotaClaim[c].valid := false;
    undefine quotaClaim[c].port;
  endfor;
  for p: PortId do
    undefine list[p].entry;
    list[p].count := 0;
    owner[p].valid := false;
    undefine owner[p].core;
    lastOwner[p].valid := false;
    undefine lastOwner[p].core;
  endfor;
end;

-- Requesters

ruleset c: CoreId; i: RequestId; p: PortId do
  rule "core sends a new request"
    request[c][i].requester = FREE
  ==>
  begin
    request[c][i].requester := SENT;
    request[c][i].port := p;
    request[c][i].hasTicket := false;
    for j: RequestId do
      request[c][i].olderWaiting[j] :=
        j != i & request[c][j].requester != FREE
        & request[c][j].port = p & Waiting(c, j);
    endfor;
    Arrive(c, i);
  end;
endruleset;

ruleset c: CoreId; i: RequestId do
  rule "core resends a retried request"
    request[c][i].requester = RETRIED
  ==>
  begin
    request[c][i].requester := SENT;
    Arrive(c, i);
  end;
endruleset;

ruleset c: CoreId; i: RequestId do
  rule "core receives a retry completion"
    request[c][i].stop = RETRY_OUT
  ==>
  begin
    if request[c][i].requester != SENT then
      error "retry completion for a request that awaits no answer";
    endif;
    request[c][i].requester := RETRIED;
    request[c][i].stop := NONE;
  end;
endruleset;

-- Stop between decisions: a due kept slot can also go out in a cycle without one

ruleset p: PortId do
  rule "kept slot goes to a waiting core"
    !owner[p].valid & HasWaitingHold(p)
  ==>
  var eligible: array [CoreId] of boolean;
  begin
    for k: CoreId do
      eligible[k] := true;
    endfor;
    GiveKeptSlot(p, eligible);
    NoteOwedEntries();
  end;
endruleset;

-- Tracker: the bank takes the port list's head in order and completes it later

ruleset p: PortId do
  rule "bank takes the list head"
    list[p].count > 0
  ==>
  var c: CoreId;
  var i: RequestId;
  begin
    c := list[p].entry[0].core;
    i := list[p].entry[0].id;
    for k: ListIndex do
      if k < list[p].count - 1 then
        list[p].entry[k] := list[p].entry[k + 1];
      endif;
    endfor;
    undefine list[p].entry[list[p].count - 1];
    list[p].count := list[p].count - 1;
    request[c][i].stop := IN_BANK;
    NoteOwedEntries();
  end;
endruleset;

ruleset c: CoreId; i: RequestId do
  rule "bank completes a request"
    request[c][i].stop = IN_BANK
  ==>
  begin
    if quota[c] = 0 then
      error "quota count below zero";
    endif;
    quota[c] := quota[c] - 1;

    -- The completion reaches its requester in the same step. A requester may
    -- wait as long as it likes before it uses the id again, so nothing is lost.
    if request[c][i].requester != SENT then
      error "completion for a request that awaits no answer";
    endif;
    request[c][i].requester := FREE;
    request[c][i].stop := NONE;
    undefine request[c][i].port;
    undefine request[c][i].olderWaiting;
    if quotaClaim[c].valid then
      quotaFreed[c][quotaClaim[c].port] := true;
    endif;
  end;
endruleset;

-- Properties

function AcceptedCount(c: CoreId): 0..IDS;
var n: 0..IDS;
begin
  n := 0;
  for i: RequestId do
    if Accepted(c, i) then n := n + 1; endif;
  endfor;
  return n;
end;

function WaitingCount(c: CoreId; p: PortId): 0..IDS;
var n: 0..IDS;
begin
  n := 0;
  for i: RequestId do
    if request[c][i].requester != FREE & Waiting(c, i) then
      if request[c][i].port = p then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "quota count equals the accepted requests of its core"
  forall c: CoreId do quota[c] = AcceptedCount(c) endforall;

invariant "every list entry is a queued request of its port"
  forall p: PortId do forall k: ListIndex do
    k < list[p].count ->
      (request[list[p].entry[k].core][list[p].entry[k].id].stop = QUEUED
       & request[list[p].entry[k].core][list[p].entry[k].id].port = p)
  endforall endforall;

invariant "every waiting request holds a ticket"
  forall c: CoreId do forall i: RequestId do
    Waiting(c, i) -> request[c][i].hasTicket
  endforall endforall;

invariant "a port without a hold has no waiting request of that core"
  forall c: CoreId do forall p: PortId do
    !hold[c][p].valid -> WaitingCount(c, p) = 0
  endforall endforall;

invariant "a hold has one ticket for each waiting request"
  forall c: CoreId do forall p: PortId do
    hold[c][p].valid ->
      (hold[c][p].issued + TICKETS - hold[c][p].next) % TICKETS = WaitingCount(c, p)
  endforall endforall;

invariant "the kept slot belongs to a hold that waits for space"
  forall p: PortId do
    owner[p].valid ->
      (hold[owner[p].core][p].valid & hold[owner[p].core][p].waiting)
  endforall;

invariant "a kept quota unit belongs to a held port"
  forall c: CoreId do
    quotaKeep[c].valid -> hold[c][quotaKeep[c].port].valid
  endforall;

liveness "the stop returns to idle"
  forall c: CoreId do
    quota[c] = 0
    & (forall i: RequestId do request[c][i].requester = FREE endforall)
    & (forall p: PortId do !hold[c][p].valid endforall)
  endforall;
