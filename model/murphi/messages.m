-- Anchoveta-DIR coherence messages

const
  CORES : 3;
  LINES : 2;
  ROWS : 2;
  TRACKERS : 2;
  LINKS : 2;
  REQ_DEPTH : 1;
  INGRESS_DEPTH : 1;
  RSP_DEPTH : 5;
  INV_DEPTH : 2;
  ACK_DEPTH : 4;

  RANGE_OWNER : 0;
  RANGE_LINE : 0;
  LINE0_LAST_CORE : 2;
  LINE1_FIRST_CORE : 0;
  USE_RANGE : true;
  USE_RESIZE : true;
  SECOND_READ : false;
  REQUEST_AHEAD : false;

  -- Broken variants, selected by BROKEN
  CORRECT : 0;
  NO_WRITEBACK_BUFFER : 1;
  ONE_KIND_AT_ONCE : 2;
  ONE_KIND_WAIT : 3;
  VICTIM_NOT_SKIPPED : 4;
  NO_RESIZE_REPLAY : 5;
  RANGE_WITHOUT_WALK : 6;
  RANGE_NOT_HELD : 7;
  KEEP_STALE_FILL : 8;
  SILENT_CLEAN_DROP : 9;
  REQUEST_IN_BUFFER : 10;
  RANGE_IGNORES_VICTIMS : 11;
  OWNER_READ_UNCHANGED : 12;
  OWNER_HOLDS_RECALL : 13;
  PURGE_BEFORE_QUEUED : 14;
  BROKEN : 0;

type
  Core : 0..CORES-1;
  Line : 0..LINES-1;
  Row : 0..ROWS-1;
  WalkRow : 0..ROWS;
  Tracker : 0..TRACKERS-1;
  Link : 0..LINKS-1;
  Value : 0..1;

  CacheState : enum { Invalid, Shared, Owned };
  Pending : enum { NoRequest, WaitShared, WaitOwned };
  Phase : enum { RangeOff, RangeActivating, RangeOn, RangeClearing };
  Size : enum { SizeLarge, SizeSmall };
  Opcode : enum { ReadShared, ReadOwned, Writeback, NCRead, NCWriteback,
                  RangeSet, RangeClear, SetSize };
  ResponseKind : enum { Data, WritebackDone, ConfigDone };
  InvKind : enum { InvShared, InvRecall };
  DirState : enum { DirShared, DirOwned };
  TrackerKind : enum { RequestTracker, VictimTracker };
  WalkKind : enum { RangeWalk, ResizeWalk };

  Request : record
    opcode : Opcode;
    core : Core;
    line : Line;
    value : Value;
    expectNC : boolean;
    size : Size;
  end;

  Response : record
    kind : ResponseKind;
    line : Line;
    value : Value;
  end;

  Invalidation : record
    kind : InvKind;
    line : Line;
    tracker : Tracker;
  end;

  Acknowledge : record
    core : Core;
    tracker : Tracker;
    dirty : boolean;
    value : Value;
  end;

  RequestQueue : record
    count : 0..REQ_DEPTH;
    slot : array [0..REQ_DEPTH-1] of Request;
  end;

  IngressQueue : record
    count : 0..INGRESS_DEPTH;
    early : 0..INGRESS_DEPTH;
    slot : array [0..INGRESS_DEPTH-1] of Request;
  end;

  ResponseQueue : record
    count : 0..RSP_DEPTH;
    slot : array [0..RSP_DEPTH-1] of Response;
  end;

  InvQueue : record
    count : 0..INV_DEPTH;
    slot : array [0..INV_DEPTH-1] of Invalidation;
  end;

  AckQueue : record
    count : 0..ACK_DEPTH;
    slot : array [0..ACK_DEPTH-1] of Acknowledge;
  end;

  CoreLine : record
    state : CacheState;
    value : Value;
    dirty : boolean;
    pending : Pending;
    useOnce : boolean;
    secondPending : Pending;
    secondUseOnce : boolean;
    recallWait : boolean;
    recallTracker : Tracker;
    buffered : boolean;
    bufferValue : Value;
  end;

  DirEntry : record
    valid : boolean;
    line : Line;
    state : DirState;
    owner : Core;
    sharers : array [Core] of boolean;
  end;

  TrackerEntry : record
    busy : boolean;
    kind : TrackerKind;
    fromWalk : boolean;
    line : Line;
    row : Row;
    core : Core;
    opcode : Opcode;
    waiting : array [Core] of boolean;
    dirty : boolean;
    value : Value;
  end;

var
  cores : array [Core] of array [Line] of CoreLine;
  draining : boolean;
  phase : Phase;
  sizeWait : boolean;
  lastWrite : array [Line] of Value;

  requests : array [Link] of RequestQueue;
  ingress : array [Link] of IngressQueue;
  responses : array [Core] of ResponseQueue;
  invalidations : array [Core] of InvQueue;
  acknowledges : array [Link] of AckQueue;

  directory : array [Row] of DirEntry;
  trackers : array [Tracker] of TrackerEntry;
  cache : array [Line] of Value;
  size : Size;
  rangeValid : boolean;
  configBusy : boolean;
  configCore : Core;
  linkHeld : array [Link] of boolean;
  walking : boolean;
  walkKind : WalkKind;
  walkRow : WalkRow;

-- Address map

function LinkOf(c : Core) : Link;
begin
  if c < CORES - 1 then
    return 0;
  else
    return 1;
  end;
end;

function RowOf(l : Line; s : Size) : Row;
begin
  if s = SizeLarge then
    return l;
  else
    return 0;
  end;
end;

function InRange(l : Line) : boolean;
begin
  return USE_RANGE & l = RANGE_LINE;
end;

-- Channel helpers

procedure SendRequest(var m : Request);
begin
  alias q : requests[LinkOf(m.core)] do
    assert q.count < REQ_DEPTH "request queue overflow";
    q.slot[q.count] := m;
    q.count := q.count + 1;
  end;
end;

procedure PopRequest(k : Link);
var i : 0..REQ_DEPTH;
begin
  alias q : requests[k] do
    i := 1;
    while i < q.count do
      q.slot[i - 1] := q.slot[i];
      i := i + 1;
    end;
    q.count := q.count - 1;
    undefine q.slot[q.count];
  end;
end;

procedure PushIngress(k : Link; var m : Request);
begin
  alias q : ingress[k] do
    assert q.count < INGRESS_DEPTH "ingress overflow";
    q.slot[q.count] := m;
    q.count := q.count + 1;
  end;
end;

procedure PopIngress(k : Link);
var i : 0..INGRESS_DEPTH;
begin
  alias q : ingress[k] do
    if q.early > 0 then
      q.early := q.early - 1;
    end;
    i := 1;
    while i < q.count do
      q.slot[i - 1] := q.slot[i];
      i := i + 1;
    end;
    q.count := q.count - 1;
    undefine q.slot[q.count];
  end;
end;

procedure Respond(c : Core; kind : ResponseKind; l : Line; v : Value; hasValue : boolean);
begin
  alias q : responses[c] do
    assert q.count < RSP_DEPTH "response queue overflow";
    q.slot[q.count].kind := kind;
    q.slot[q.count].line := l;
    if hasValue then
      q.slot[q.count].value := v;
    end;
    q.count := q.count + 1;
  end;
end;

procedure PopResponse(c : Core);
var i : 0..RSP_DEPTH;
begin
  alias q : responses[c] do
    i := 1;
    while i < q.count do
      q.slot[i - 1] := q.slot[i];
      i := i + 1;
    end;
    q.count := q.count - 1;
    undefine q.slot[q.count];
  end;
end;

procedure SendInvalidation(c : Core; kind : InvKind; l : Line; t : Tracker);
begin
  alias q : invalidations[c] do
    assert q.count < INV_DEPTH "invalidation queue overflow";
    q.slot[q.count].kind := kind;
    q.slot[q.count].line := l;
    q.slot[q.count].tracker := t;
    q.count := q.count + 1;
  end;
end;

procedure PopInvalidation(c : Core);
var i : 0..INV_DEPTH;
begin
  alias q : invalidations[c] do
    i := 1;
    while i < q.count do
      q.slot[i - 1] := q.slot[i];
      i := i + 1;
    end;
    q.count := q.count - 1;
    undefine q.slot[q.count];
  end;
end;

procedure SendAcknowledge(c : Core; t : Tracker; dirty : boolean; v : Value);
begin
  alias q : acknowledges[LinkOf(c)] do
    assert q.count < ACK_DEPTH "acknowledge queue overflow";
    q.slot[q.count].core := c;
    q.slot[q.count].tracker := t;
    q.slot[q.count].dirty := dirty;
    if dirty then
      q.slot[q.count].value := v;
    end;
    q.count := q.count + 1;
  end;
end;

procedure PopAcknowledge(k : Link);
var i : 0..ACK_DEPTH;
begin
  alias q : acknowledges[k] do
    i := 1;
    while i < q.count do
      q.slot[i - 1] := q.slot[i];
      i := i + 1;
    end;
    q.count := q.count - 1;
    undefine q.slot[q.count];
  end;
end;

-- Core helpers

procedure ClearLine(var x : CoreLine);
begin
  x.state := Invalid;
  undefine x.value;
  undefine x.dirty;
end;

function ReadSlotFree(var x : CoreLine) : boolean;
begin
  return x.pending = NoRequest | (SECOND_READ & x.secondPending = NoRequest);
end;

procedure AddRead(var x : CoreLine; kind : Pending);
begin
  if x.pending = NoRequest then
    x.pending := kind;
  else
    x.secondPending := kind;
  end;
end;

-- Move the second read up once the first is answered
procedure RetireRead(var x : CoreLine);
begin
  x.pending := x.secondPending;
  x.useOnce := x.secondUseOnce;
  x.secondPending := NoRequest;
  x.secondUseOnce := false;
end;

-- Mark every outstanding shared read, whose fill may predate the invalidation
procedure MarkUseOnce(var x : CoreLine);
begin
  if x.pending = WaitShared then
    x.useOnce := true;
  end;
  if x.secondPending = WaitShared then
    x.secondUseOnce := true;
  end;
end;

function OwnershipPending(var x : CoreLine) : boolean;
begin
  return x.pending = WaitOwned | x.secondPending = WaitOwned;
end;

function OldRecallRule() : boolean;
begin
  return BROKEN = OWNER_READ_UNCHANGED | BROKEN = OWNER_HOLDS_RECALL;
end;

function RequestAllowed(c : Core; l : Line) : boolean;
begin
  if (l = 1 & c < LINE1_FIRST_CORE) | (l = 0 & c > LINE0_LAST_CORE) then
    return false;
  elsif !InRange(l) then
    return true;
  elsif c = RANGE_OWNER then
    return phase != RangeClearing;
  else
    return phase = RangeOff;
  end;
end;

function ExpectNC(c : Core; l : Line) : boolean;
begin
  return c = RANGE_OWNER & InRange(l)
         & (phase = RangeActivating | phase = RangeOn);
end;

function IsConfig(o : Opcode) : boolean;
begin
  return o = RangeSet | o = RangeClear | o = SetSize;
end;

function RequestSpace(c : Core) : boolean;
begin
  return requests[LinkOf(c)].count < REQ_DEPTH;
end;

-- Slice helpers

function FreeTracker() : boolean;
begin
  return exists t : Tracker do !trackers[t].busy end;
end;

function LineHeld(l : Line) : boolean;
begin
  return exists t : Tracker do trackers[t].busy & trackers[t].line = l end;
end;

function RowHeld(r : Row) : boolean;
begin
  return exists t : Tracker do
    trackers[t].busy & trackers[t].kind = RequestTracker & trackers[t].row = r
  end;
end;

function EntryHasCopies(r : Row) : boolean;
begin
  if directory[r].state = DirOwned then
    return true;
  else
    return exists c : Core do directory[r].sharers[c] end;
  end;
end;

procedure ClearEntry(r : Row);
begin
  directory[r].valid := false;
  undefine directory[r].line;
  undefine directory[r].state;
  undefine directory[r].owner;
  undefine directory[r].sharers;
end;

procedure SetShared(r : Row; l : Line; c : Core);
begin
  directory[r].valid := true;
  directory[r].line := l;
  directory[r].state := DirShared;
  undefine directory[r].owner;
  for i : Core do
    directory[r].sharers[i] := (i = c);
  end;
end;

procedure SetOwned(r : Row; l : Line; c : Core);
begin
  directory[r].valid := true;
  directory[r].line := l;
  directory[r].state := DirOwned;
  directory[r].owner := c;
  undefine directory[r].sharers;
end;

procedure FreeTrackerEntry(t : Tracker);
begin
  undefine trackers[t];
  trackers[t].busy := false;
end;

function RecallKind(k : InvKind) : InvKind;
begin
  if BROKEN = ONE_KIND_AT_ONCE | BROKEN = ONE_KIND_WAIT then
    return InvRecall;
  else
    return k;
  end;
end;

-- Hand a directory entry to a tracker, which back-invalidates its copies
procedure StartVictim(r : Row; walk : boolean);
var t : Tracker;
begin
  t := 0;
  while trackers[t].busy do
    t := t + 1;
  end;
  trackers[t].busy := true;
  trackers[t].kind := VictimTracker;
  trackers[t].fromWalk := walk;
  trackers[t].line := directory[r].line;
  trackers[t].dirty := false;
  for c : Core do
    trackers[t].waiting[c] := false;
  end;
  if directory[r].state = DirOwned then
    trackers[t].waiting[directory[r].owner] := true;
    SendInvalidation(directory[r].owner, InvRecall, directory[r].line, t);
  else
    for c : Core do
      if directory[r].sharers[c] then
        trackers[t].waiting[c] := true;
        SendInvalidation(c, RecallKind(InvShared), directory[r].line, t);
      end;
    end;
  end;
  ClearEntry(r);
end;

procedure ReadData(c : Core; l : Line);
begin
  assert cache[l] = lastWrite[l] "read returns stale data";
  Respond(c, Data, l, cache[l], true);
end;

-- Check whether the head request goes on or is replayed
function CanIssue(m : Request) : boolean;
var r : Row;
    hit : boolean;
begin
  if m.opcode = NCRead | m.opcode = NCWriteback then
    return true;
  end;
  if walking & !(BROKEN = NO_RESIZE_REPLAY & walkKind = ResizeWalk)
     & ingress[LinkOf(m.core)].early = 0 then
    return false;
  end;
  if LineHeld(m.line) then
    return false;
  end;
  r := RowOf(m.line, size);
  hit := directory[r].valid & directory[r].line = m.line;
  if m.opcode = Writeback then
    return true;
  end;
  if hit then
    if directory[r].state = DirOwned & directory[r].owner = m.core
       & BROKEN = OWNER_READ_UNCHANGED then
      return true;
    elsif directory[r].state = DirOwned then
      return FreeTracker();
    elsif m.opcode = ReadOwned then
      return FreeTracker()
             | !(exists c : Core do c != m.core & directory[r].sharers[c] end);
    else
      return true;
    end;
  else
    if !directory[r].valid then
      return true;
    elsif RowHeld(r) & BROKEN != VICTIM_NOT_SKIPPED then
      return false;
    elsif !EntryHasCopies(r) then
      return true;
    else
      return FreeTracker();
    end;
  end;
end;

procedure Issue(m : Request);
var r : Row;
    hit : boolean;
    t : Tracker;
    others : boolean;
begin
  switch m.opcode
  case NCRead:
    ReadData(m.core, m.line);
    return;
  case NCWriteback:
    cache[m.line] := m.value;
    Respond(m.core, WritebackDone, m.line, 0, false);
    return;
  else
  end;

  r := RowOf(m.line, size);
  hit := directory[r].valid & directory[r].line = m.line;

  -- Catch a coherent read that comes after the purge
  if m.opcode != Writeback & InRange(m.line) & rangeValid
     & !(walking & walkKind = RangeWalk) then
    error "coherent read inside an answered range";
  end;

  -- Writeback, dropped unless from the recorded owner
  if m.opcode = Writeback then
    if hit & directory[r].state = DirOwned & directory[r].owner = m.core then
      cache[m.line] := m.value;
      ClearEntry(r);
    end;
    Respond(m.core, WritebackDone, m.line, 0, false);
    return;
  end;

  -- Read from the recorded owner, legal only as a second read
  if hit & directory[r].state = DirOwned & directory[r].owner = m.core then
    alias x : cores[m.core][m.line] do
      if x.state != Owned & !x.buffered & x.secondPending = NoRequest then
        error "request from the recorded owner";
      end;
    end;
    -- Answer from the cache and keep the entry, without the data check
    if BROKEN = OWNER_READ_UNCHANGED then
      Respond(m.core, Data, m.line, cache[m.line], true);
      return;
    end;
  end;

  -- Hit that needs invalidations
  others := hit & directory[r].state = DirShared & m.opcode = ReadOwned
            & exists c : Core do c != m.core & directory[r].sharers[c] end;
  if (hit & directory[r].state = DirOwned) | others then
    t := 0;
    while trackers[t].busy do
      t := t + 1;
    end;
    trackers[t].busy := true;
    trackers[t].kind := RequestTracker;
    trackers[t].fromWalk := false;
    trackers[t].line := m.line;
    trackers[t].row := r;
    trackers[t].core := m.core;
    trackers[t].opcode := m.opcode;
    trackers[t].dirty := false;
    for c : Core do
      trackers[t].waiting[c] := false;
    end;
    if directory[r].state = DirOwned then
      trackers[t].waiting[directory[r].owner] := true;
      SendInvalidation(directory[r].owner, InvRecall, m.line, t);
    else
      for c : Core do
        if c != m.core & directory[r].sharers[c] then
          trackers[t].waiting[c] := true;
          SendInvalidation(c, RecallKind(InvShared), m.line, t);
        end;
      end;
    end;
    return;
  end;

  -- Hit without invalidations
  if hit then
    if m.opcode = ReadOwned then
      SetOwned(r, m.line, m.core);
    else
      directory[r].sharers[m.core] := true;
    end;
    ReadData(m.core, m.line);
    return;
  end;

  -- Miss, with a victim if the row is full
  if directory[r].valid then
    if EntryHasCopies(r) then
      StartVictim(r, false);
    else
      ClearEntry(r);
    end;
  end;
  if m.opcode = ReadOwned then
    SetOwned(r, m.line, m.core);
  else
    SetShared(r, m.line, m.core);
  end;
  ReadData(m.core, m.line);
end;

procedure CompleteTracker(t : Tracker);
begin
  alias x : trackers[t] do
    if x.dirty then
      cache[x.line] := x.value;
    end;
    if x.kind = RequestTracker then
      if BROKEN != VICTIM_NOT_SKIPPED then
        assert directory[x.row].valid & directory[x.row].line = x.line
               "tracker lost its directory entry";
      end;
      if x.opcode = ReadOwned then
        SetOwned(x.row, x.line, x.core);
      else
        SetShared(x.row, x.line, x.core);
      end;
      ReadData(x.core, x.line);
    end;
  end;
  FreeTrackerEntry(t);
end;

-- Walk and configuration

function WalkNeeds(r : Row) : boolean;
begin
  if !directory[r].valid then
    return false;
  elsif walkKind = RangeWalk then
    return InRange(directory[r].line);
  else
    return RowOf(directory[r].line, size) != r;
  end;
end;

function WalkFinished() : boolean;
begin
  if walkRow < ROWS then
    return false;
  elsif walkKind = RangeWalk & BROKEN != RANGE_IGNORES_VICTIMS then
    return !exists t : Tracker do trackers[t].busy & InRange(trackers[t].line) end;
  else
    return !exists t : Tracker do trackers[t].busy & trackers[t].fromWalk end;
  end;
end;

procedure StartWalk(kind : WalkKind);
begin
  walking := true;
  walkKind := kind;
  walkRow := 0;
end;

procedure EndWalk();
begin
  walking := false;
  undefine walkKind;
  undefine walkRow;
end;

procedure EndConfig();
begin
  Respond(configCore, ConfigDone, 0, 0, false);
  configBusy := false;
  undefine configCore;
end;

function Quiet() : boolean;
begin
  return (forall k : Link do
            requests[k].count = 0 & ingress[k].count = 0 & acknowledges[k].count = 0
          end)
       & (forall c : Core do
            responses[c].count = 0 & invalidations[c].count = 0
          end)
       & (forall t : Tracker do !trackers[t].busy end)
       & !configBusy;
end;

startstate "reset"
begin
  for c : Core do
    for l : Line do
      undefine cores[c][l];
      ClearLine(cores[c][l]);
      cores[c][l].pending := NoRequest;
      cores[c][l].useOnce := false;
      cores[c][l].secondPending := NoRequest;
      cores[c][l].secondUseOnce := false;
      cores[c][l].recallWait := false;
      cores[c][l].buffered := false;
    end;
    responses[c].count := 0;
    invalidations[c].count := 0;
  end;
  for k : Link do
    requests[k].count := 0;
    ingress[k].count := 0;
    ingress[k].early := 0;
    acknowledges[k].count := 0;
    linkHeld[k] := false;
  end;
  for l : Line do
    cache[l] := 0;
    lastWrite[l] := 0;
  end;
  for r : Row do
    ClearEntry(r);
  end;
  for t : Tracker do
    FreeTrackerEntry(t);
  end;
  draining := false;
  phase := RangeOff;
  sizeWait := false;
  size := SizeSmall;
  rangeValid := false;
  configBusy := false;
  undefine configCore;
  EndWalk();
end;

-- Core actions

ruleset c : Core; l : Line do

  ruleset v : Value do
    rule "store"
      !draining & cores[c][l].state = Owned
    ==>
    begin
      cores[c][l].value := v;
      if BROKEN = SILENT_CLEAN_DROP then
        cores[c][l].dirty := true;
      end;
      lastWrite[l] := v;
    end;
  end;

  rule "drop shared copy"
    !draining & cores[c][l].state = Shared
  ==>
  begin
    ClearLine(cores[c][l]);
  end;

  rule "drop clean owned line"
    !draining & BROKEN = SILENT_CLEAN_DROP & cores[c][l].state = Owned & !cores[c][l].dirty
  ==>
  begin
    ClearLine(cores[c][l]);
  end;

  -- Hold a writeback while a read of the line is outstanding, because it
  -- would follow the read on the link and remove the entry that the read's
  -- grant writes. Hold the owner's writeback of the range line until the
  -- range write is answered, because it becomes non-coherent and can carry
  -- data older than a store made by the core whose request was ahead.
  rule "write back owned line"
    !draining & cores[c][l].state = Owned & !cores[c][l].buffered
    & cores[c][l].pending = NoRequest & RequestSpace(c)
    & !(REQUEST_AHEAD & c = RANGE_OWNER & InRange(l) & phase = RangeActivating)
  ==>
  var m : Request;
  begin
    undefine m;
    m.opcode := Writeback;
    m.core := c;
    m.line := l;
    m.value := cores[c][l].value;
    m.expectNC := ExpectNC(c, l);
    SendRequest(m);
    if BROKEN != NO_WRITEBACK_BUFFER then
      cores[c][l].buffered := true;
      cores[c][l].bufferValue := cores[c][l].value;
    end;
    ClearLine(cores[c][l]);
  end;

  rule "request shared"
    !draining & cores[c][l].state = Invalid & ReadSlotFree(cores[c][l])
    & (!cores[c][l].buffered | BROKEN = REQUEST_IN_BUFFER)
    & RequestAllowed(c, l) & RequestSpace(c)
  ==>
  var m : Request;
  begin
    undefine m;
    m.opcode := ReadShared;
    m.core := c;
    m.line := l;
    m.expectNC := ExpectNC(c, l);
    SendRequest(m);
    AddRead(cores[c][l], WaitShared);
  end;

  rule "request owned"
    !draining & cores[c][l].state != Owned & ReadSlotFree(cores[c][l])
    & (!cores[c][l].buffered | BROKEN = REQUEST_IN_BUFFER)
    & RequestAllowed(c, l) & RequestSpace(c)
  ==>
  var m : Request;
  begin
    undefine m;
    m.opcode := ReadOwned;
    m.core := c;
    m.line := l;
    m.expectNC := ExpectNC(c, l);
    SendRequest(m);
    AddRead(cores[c][l], WaitOwned);
  end;

end;

-- Task runtime on the range owner

rule "set range"
  !draining & USE_RANGE & phase = RangeOff & RequestSpace(RANGE_OWNER)
  & forall c : Core do
      cores[c][RANGE_LINE].pending = NoRequest
      | (REQUEST_AHEAD & c != RANGE_OWNER & LinkOf(c) = LinkOf(RANGE_OWNER))
    end
==>
var m : Request;
begin
  undefine m;
  m.opcode := RangeSet;
  m.core := RANGE_OWNER;
  m.line := RANGE_LINE;
  m.expectNC := false;
  SendRequest(m);
  phase := RangeActivating;
end;

rule "clear range"
  !draining & USE_RANGE & phase = RangeOn & RequestSpace(RANGE_OWNER)
  & cores[RANGE_OWNER][RANGE_LINE].state = Invalid
  & cores[RANGE_OWNER][RANGE_LINE].pending = NoRequest
  & !cores[RANGE_OWNER][RANGE_LINE].buffered
==>
var m : Request;
begin
  undefine m;
  m.opcode := RangeClear;
  m.core := RANGE_OWNER;
  m.line := RANGE_LINE;
  m.expectNC := false;
  SendRequest(m);
  phase := RangeClearing;
end;

ruleset s : Size do
  rule "send size packet"
    !draining & USE_RESIZE & !sizeWait & RequestSpace((CORES - 1))
  ==>
  var m : Request;
  begin
    undefine m;
    m.opcode := SetSize;
    m.core := (CORES - 1);
    m.line := 0;
    m.expectNC := false;
    m.size := s;
    SendRequest(m);
    sizeWait := true;
  end;
end;

-- Core receives

ruleset c : Core; v : Value do
  rule "receive response"
    responses[c].count > 0
    & (v = 0 | (responses[c].slot[0].kind = Data
                & cores[c][responses[c].slot[0].line].recallWait
                & cores[c][responses[c].slot[0].line].pending = WaitOwned))
  ==>
  var m : Response;
  begin
    m := responses[c].slot[0];
    PopResponse(c);
    alias x : cores[c][m.line] do
      switch m.kind
      case Data:
        if x.state = Owned then
          -- Keep the core's own data, newer than the fill of its own read
          if BROKEN != OWNER_READ_UNCHANGED then
            error "fill of an owned line";
          end;
        else
          switch x.pending
          case WaitShared:
            if x.useOnce & BROKEN != KEEP_STALE_FILL then
              ClearLine(x);
            else
              x.state := Shared;
              x.value := m.value;
              undefine x.dirty;
            end;
          case WaitOwned:
            x.state := Owned;
            x.value := m.value;
            if BROKEN = SILENT_CLEAN_DROP then
              x.dirty := false;
            end;
          else
            error "data without a request";
          end;
        end;
        RetireRead(x);

        -- Use the fill for one store, then answer the held recall
        if x.recallWait & x.state = Owned then
          x.value := v;
          lastWrite[m.line] := v;
          SendAcknowledge(c, x.recallTracker, true, v);
          ClearLine(x);
          x.recallWait := false;
          undefine x.recallTracker;
        elsif x.recallWait & !OwnershipPending(x) then
          error "held recall without a read for ownership";
        end;
      case WritebackDone:
        if BROKEN != NO_WRITEBACK_BUFFER then
          assert x.buffered "writeback answer without a buffered line";
        end;
        x.buffered := false;
        undefine x.bufferValue;
      case ConfigDone:
        if c = (CORES - 1) & sizeWait then
          sizeWait := false;
        elsif c = RANGE_OWNER & phase = RangeActivating then
          phase := RangeOn;
        elsif c = RANGE_OWNER & phase = RangeClearing then
          phase := RangeOff;
        else
          error "configuration answer without a packet";
        end;
      end;
    end;
  end;
end;

ruleset c : Core do
  rule "receive invalidation"
    invalidations[c].count > 0
    & acknowledges[LinkOf(c)].count < ACK_DEPTH
  ==>
  var m : Invalidation;
  begin
    m := invalidations[c].slot[0];
    PopInvalidation(c);
    alias x : cores[c][m.line] do
      if m.kind = InvShared then
        if x.state = Owned then
          error "shared invalidation of an owned line";
        end;
        MarkUseOnce(x);
        ClearLine(x);
        SendAcknowledge(c, m.tracker, false, 0);
      elsif x.buffered then
        SendAcknowledge(c, m.tracker, true, x.bufferValue);
      elsif x.state = Owned & !(OldRecallRule() & OwnershipPending(x)) then
        SendAcknowledge(c, m.tracker, true, x.value);
        ClearLine(x);
      elsif OwnershipPending(x) & BROKEN != ONE_KIND_AT_ONCE then
        if x.recallWait then
          error "second recall while one is held";
        end;
        x.recallWait := true;
        x.recallTracker := m.tracker;
      else
        MarkUseOnce(x);
        ClearLine(x);
        SendAcknowledge(c, m.tracker, false, 0);
      end;
    end;
  end;
end;

-- Range check and configuration in the top

ruleset k : Link do
  rule "top takes request"
    requests[k].count > 0 & !linkHeld[k]
    & (!IsConfig(requests[k].slot[0].opcode) | !configBusy)
    & ingress[k].count < INGRESS_DEPTH
  ==>
  var m : Request;
      nc : boolean;
  begin
    m := requests[k].slot[0];
    PopRequest(k);
    switch m.opcode
    case RangeSet:
      configBusy := true;
      configCore := m.core;
      if BROKEN = RANGE_WITHOUT_WALK then
        rangeValid := true;
        EndConfig();
      elsif BROKEN = RANGE_NOT_HELD then
        StartWalk(RangeWalk);
      else
        rangeValid := true;
        linkHeld[k] := true;
        StartWalk(RangeWalk);

        -- Count the requests already queued, which go on during the walk
        if BROKEN != PURGE_BEFORE_QUEUED then
          for j : Link do
            ingress[j].early := ingress[j].count;
          end;
        end;
      end;
    case RangeClear:
      configBusy := true;
      configCore := m.core;
      rangeValid := false;
      EndConfig();
    case SetSize:
      configBusy := true;
      configCore := m.core;
      if m.size = size then
        EndConfig();
      else
        size := m.size;
        StartWalk(ResizeWalk);
      end;
    else
      nc := rangeValid & m.core = RANGE_OWNER & InRange(m.line);
      assert nc = m.expectNC "request checked against the wrong range table";
      if nc & m.opcode = Writeback then
        m.opcode := NCWriteback;
      elsif nc then
        m.opcode := NCRead;
      end;
      undefine m.expectNC;
      PushIngress(k, m);
    end;
  end;
end;

-- Slice

ruleset k : Link do
  rule "slice issues request"
    ingress[k].count > 0 & CanIssue(ingress[k].slot[0])
  ==>
  var m : Request;
  begin
    m := ingress[k].slot[0];
    PopIngress(k);
    Issue(m);
  end;
end;

ruleset k : Link do
  rule "slice takes acknowledge"
    acknowledges[k].count > 0
  ==>
  var a : Acknowledge;
  begin
    a := acknowledges[k].slot[0];
    PopAcknowledge(k);
    alias x : trackers[a.tracker] do
      if !x.busy | !x.waiting[a.core] then
        error "acknowledge that no tracker waits for";
      end;
      x.waiting[a.core] := false;
      if a.dirty then
        if x.dirty then
          error "second dirty acknowledge";
        end;
        x.dirty := true;
        x.value := a.value;
      end;
      if !exists c : Core do x.waiting[c] end then
        CompleteTracker(a.tracker);
      end;
    end;
  end;
end;

rule "walker step"
  walking & walkRow < ROWS
  & forall k : Link do ingress[k].early = 0 end
  & (!WalkNeeds(walkRow) | (!RowHeld(walkRow) & FreeTracker()))
==>
begin
  if WalkNeeds(walkRow) then
    if EntryHasCopies(walkRow) then
      StartVictim(walkRow, true);
    else
      ClearEntry(walkRow);
    end;
  end;
  walkRow := walkRow + 1;
end;

rule "walk done"
  walking & WalkFinished()
==>
begin
  if walkKind = RangeWalk then
    if BROKEN = RANGE_NOT_HELD then
      rangeValid := true;
    end;
    for k : Link do
      linkHeld[k] := false;
    end;
  end;
  EndWalk();
  EndConfig();
end;

-- Stop starting work, after which every transaction in flight must end
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & Quiet()
==>
begin
end;

-- Properties

invariant "single writer"
  forall l : Line do
    forall a : Core do
      forall b : Core do
        a = b | cores[a][l].state != Owned | cores[b][l].state = Invalid
      end
    end
  end;

invariant "copies hold the latest write"
  forall c : Core do
    forall l : Line do
      cores[c][l].state = Invalid | cores[c][l].value = lastWrite[l]
    end
  end;

invariant "one tracker per line"
  forall a : Tracker do
    forall b : Tracker do
      a = b | !trackers[a].busy | !trackers[b].busy | trackers[a].line != trackers[b].line
    end
  end;
