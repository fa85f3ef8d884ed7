-- Anchoveta-DIR slice pipeline

const
  LINKS : 2;
  LINES : 3;
  ROWS : 2;
  WAYS : 2;
  TRACKERS : 2;
  LAST_LINE_FIRST_CORE : 0;
  USE_RESIZE : true;
  PROGRESS_BOUND : 8;

  -- Broken variants, selected by BROKEN
  CORRECT : 0;
  NO_WRITE_SLOT : 1;
  NO_BYPASS : 2;
  VICTIM_NOT_SKIPPED : 3;
  HOLD_IN_PIPELINE : 4;
  REQUESTS_FIRST : 5;
  BROKEN : 0;

type
  Core : 0..LINKS-1;
  Line : 0..LINES-1;
  Row : 0..ROWS-1;
  WalkRow : 0..ROWS;
  Way : 0..WAYS-1;
  Tracker : 0..TRACKERS-1;
  Count : 0..PROGRESS_BOUND;

  Size : enum { SizeLarge, SizeSmall };
  Opcode : enum { ReadShared, ReadOwned };
  Grant : enum { NoCopy, SharedCopy, OwnedCopy };
  DirState : enum { DirShared, DirOwned };
  OpKind : enum { RequestOp, TrackerOp, WalkOp };
  TrackerKind : enum { RequestTracker, VictimTracker };
  TrackerPhase : enum { WaitAcks, AcksDone, WaitMemory, MemoryDone };

  DirEntry : record
    valid : boolean;
    line : Line;
    state : DirState;
    owner : Core;
    sharers : array [Core] of boolean;
  end;

  DirSet : array [Way] of DirEntry;

  TagEntry : record
    valid : boolean;
    line : Line;
  end;

  IngressEntry : record
    valid : boolean;
    opcode : Opcode;
    line : Line;
    inFlight : boolean;
  end;

  TrackerEntry : record
    busy : boolean;
    kind : TrackerKind;
    phase : TrackerPhase;
    line : Line;
    row : Row;
    way : Way;
    core : Core;
    opcode : Opcode;
    waiting : array [Core] of boolean;
    dirty : boolean;
    inFlight : boolean;
  end;

  LookupStage : record
    valid : boolean;
    kind : OpKind;
    link : Core;
    tracker : Tracker;
    row : Row;
    dirRead : DirSet;
    tagRead : TagEntry;
  end;

  WriteStage : record
    valid : boolean;
    writeDir : boolean;
    writeTag : boolean;
    row : Row;
    dirNew : DirSet;
    tagNew : TagEntry;
  end;

var
  ingress : array [Core] of IngressEntry;
  trackers : array [Tracker] of TrackerEntry;
  dirSram : array [Row] of DirSet;
  tagSram : TagEntry;
  dirGold : array [Row] of DirSet;
  tagGold : TagEntry;
  plru : array [Row] of Way;
  lookup : LookupStage;
  write : WriteStage;
  size : Size;
  walking : boolean;
  walkRow : WalkRow;
  walkInFlight : boolean;
  holds : array [Core] of array [Line] of Grant;
  draining : boolean;
  stallCycles : Count;

-- Address map

function RowOf(l : Line; s : Size) : Row;
begin
  if s = SizeLarge then
    return l % ROWS;
  else
    return 0;
  end;
end;

function OtherWay(w : Way) : Way;
begin
  return WAYS - 1 - w;
end;

-- Table helpers

procedure ClearEntry(var e : DirEntry);
begin
  undefine e;
  e.valid := false;
end;

procedure SetShared(var e : DirEntry; l : Line; c : Core);
begin
  undefine e;
  e.valid := true;
  e.line := l;
  e.state := DirShared;
  for i : Core do
    e.sharers[i] := (i = c);
  end;
end;

procedure SetOwned(var e : DirEntry; l : Line; c : Core);
begin
  undefine e;
  e.valid := true;
  e.line := l;
  e.state := DirOwned;
  e.owner := c;
end;

function Copies(e : DirEntry; c : Core) : boolean;
begin
  if !e.valid then
    return false;
  elsif e.state = DirOwned then
    return e.owner = c;
  else
    return e.sharers[c];
  end;
end;

function FreeCount() : 0..TRACKERS;
var n : 0..TRACKERS;
begin
  n := 0;
  for t : Tracker do
    if !trackers[t].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function FirstFree() : Tracker;
begin
  for t : Tracker do
    if !trackers[t].busy then
      return t;
    end;
  end;
  error "no free tracker";
end;

function LineHeld(l : Line) : boolean;
begin
  return exists t : Tracker do trackers[t].busy & trackers[t].line = l end;
end;

function WayHeld(r : Row; w : Way) : boolean;
begin
  return exists t : Tracker do
    trackers[t].busy & trackers[t].kind = RequestTracker
    & trackers[t].row = r & trackers[t].way = w
  end;
end;

function WaitsOnCores() : boolean;
begin
  return exists t : Tracker do
    trackers[t].busy & (trackers[t].phase = WaitAcks | trackers[t].phase = WaitMemory)
  end;
end;

procedure FreeTracker(t : Tracker);
begin
  undefine trackers[t];
  trackers[t].busy := false;
end;

-- Hand an entry to a tracker that back-invalidates its copies
procedure StartVictim(e : DirEntry);
var t : Tracker;
begin
  t := FirstFree();
  undefine trackers[t];
  trackers[t].busy := true;
  trackers[t].kind := VictimTracker;
  trackers[t].phase := WaitAcks;
  trackers[t].line := e.line;
  trackers[t].dirty := false;
  trackers[t].inFlight := false;
  for c : Core do
    trackers[t].waiting[c] := Copies(e, c);
  end;
end;

procedure Respond(c : Core; l : Line; o : Opcode);
begin
  if o = ReadOwned then
    holds[c][l] := OwnedCopy;
  else
    holds[c][l] := SharedCopy;
  end;
  undefine ingress[c];
  ingress[c].valid := false;
end;

-- Cycle 4 of a request
procedure DecideRequest(k : Core; r : Row; var dirSet : DirSet; tag : TagEntry;
                        var next : WriteStage; var progress : boolean);
var hit : boolean;
    w : Way;
    invalidate : array [Core] of boolean;
    others : boolean;
    needVictim : boolean;
    needTracker : boolean;
    tagHit : boolean;
    found : boolean;
    t : Tracker;
begin
  alias q : ingress[k] do

    -- Replay during a walk and on a held line
    if walking | LineHeld(q.line) then
      q.inFlight := false;
      return;
    end;

    -- Look up the set
    hit := false;
    for i : Way do
      if dirSet[i].valid & dirSet[i].line = q.line then
        hit := true;
        w := i;
      end;
    end;
    tagHit := tag.valid & tag.line = q.line;
    needVictim := false;
    others := false;
    for c : Core do
      invalidate[c] := false;
    end;
    if hit then
      if dirSet[w].state = DirOwned & dirSet[w].owner = k then
        error "request from the recorded owner";
      end;
      if dirSet[w].state = DirOwned | q.opcode = ReadOwned then
        for c : Core do
          if c != k & Copies(dirSet[w], c) then
            invalidate[c] := true;
            others := true;
          end;
        end;
      end;
    else
      -- Choose a way, skipping ways that a tracker holds
      found := false;
      for i : Way do
        if !found & !dirSet[i].valid then
          found := true;
          w := i;
        end;
      end;
      if !found then
        w := plru[r];
        if WayHeld(r, w) & BROKEN != VICTIM_NOT_SKIPPED then
          w := OtherWay(w);
          if WayHeld(r, w) then
            q.inFlight := false;
            return;
          end;
        end;
        needVictim := true;
      end;
    end;

    -- Replay without enough trackers
    needTracker := others | !tagHit;
    if FreeCount() < (needTracker ? 1 : 0) + (needVictim ? 1 : 0) then
      q.inFlight := false;
      return;
    end;

    -- Update the set
    if needVictim then
      StartVictim(dirSet[w]);
    end;
    if q.opcode = ReadOwned then
      SetOwned(dirSet[w], q.line, k);
    elsif hit & dirSet[w].state = DirShared then
      dirSet[w].sharers[k] := true;
    else
      SetShared(dirSet[w], q.line, k);
    end;
    plru[r] := OtherWay(w);
    next.writeDir := true;
    progress := true;

    -- Answer now or hand to a tracker
    if needTracker then
      t := FirstFree();
      undefine trackers[t];
      trackers[t].busy := true;
      trackers[t].kind := RequestTracker;
      trackers[t].line := q.line;
      trackers[t].row := r;
      trackers[t].way := w;
      trackers[t].core := k;
      trackers[t].opcode := q.opcode;
      trackers[t].dirty := false;
      trackers[t].inFlight := false;
      for c : Core do
        trackers[t].waiting[c] := invalidate[c];
      end;
      if others then
        trackers[t].phase := WaitAcks;
      else
        trackers[t].phase := WaitMemory;
      end;
    else
      Respond(k, q.line, q.opcode);
    end;
  end;
end;

-- Cycle 4 of a tracker completion or fill
procedure DecideTracker(t : Tracker; var tag : TagEntry; var next : WriteStage;
                        var progress : boolean);
begin
  alias x : trackers[t] do
    x.inFlight := false;
    progress := true;
    if x.kind = VictimTracker then
      FreeTracker(t);
    elsif x.phase = MemoryDone | x.dirty then
      tag.valid := true;
      tag.line := x.line;
      next.writeTag := true;
      Respond(x.core, x.line, x.opcode);
      FreeTracker(t);
    elsif tag.valid & tag.line = x.line then
      Respond(x.core, x.line, x.opcode);
      FreeTracker(t);
    else
      x.phase := WaitMemory;
    end;
  end;
end;

-- Cycle 4 of a walker step
procedure DecideWalk(r : Row; var dirSet : DirSet; var next : WriteStage;
                     var progress : boolean);
var needs : boolean;
    chosen : boolean;
    w : Way;
begin
  walkInFlight := false;
  needs := false;
  chosen := false;
  for i : Way do
    if dirSet[i].valid & RowOf(dirSet[i].line, size) != r then
      needs := true;
      if !chosen & !WayHeld(r, i) then
        chosen := true;
        w := i;
      end;
    end;
  end;

  -- Advance past a clean row
  if !needs then
    progress := true;
    if walkRow = ROWS - 1 then
      walking := false;
      undefine walkRow;
    else
      walkRow := walkRow + 1;
    end;
    return;
  end;

  -- Come back later to held entries, or without a tracker
  if !chosen | FreeCount() = 0 then
    return;
  end;
  StartVictim(dirSet[w]);
  ClearEntry(dirSet[w]);
  next.writeDir := true;
  progress := true;
end;

function Eligible(t : Tracker) : boolean;
begin
  return trackers[t].busy & !trackers[t].inFlight
         & (trackers[t].phase = AcksDone | trackers[t].phase = MemoryDone);
end;

function Quiet() : boolean;
begin
  return !lookup.valid & !write.valid & !walking
         & (forall k : Core do !ingress[k].valid end)
         & (forall t : Tracker do !trackers[t].busy end);
end;

startstate "reset"
begin
  for k : Core do
    undefine ingress[k];
    ingress[k].valid := false;
    for l : Line do
      holds[k][l] := NoCopy;
    end;
  end;
  for t : Tracker do
    FreeTracker(t);
  end;
  for r : Row do
    for w : Way do
      ClearEntry(dirSram[r][w]);
    end;
    plru[r] := 0;
  end;
  dirGold := dirSram;
  undefine tagSram;
  tagSram.valid := false;
  tagGold := tagSram;
  undefine lookup;
  lookup.valid := false;
  undefine write;
  write.valid := false;
  size := SizeSmall;
  walking := false;
  undefine walkRow;
  walkInFlight := false;
  draining := false;
  stallCycles := 0;
end;

-- One clock edge
ruleset pick : Core do
  rule "clock"
    !Quiet()
  ==>
  var next4 : LookupStage;
      next5 : WriteStage;
      dirSet : DirSet;
      tag : TagEntry;
      progress : boolean;
      portBusy : boolean;
      hold : boolean;
      issued : boolean;
      k : Core;
  begin
    undefine next4;
    next4.valid := false;
    undefine next5;
    next5.valid := false;
    next5.writeDir := false;
    next5.writeTag := false;
    progress := false;
    hold := false;

    -- Take the set from the SRAM or the cycle-5 bypass
    if lookup.valid then
      dirSet := lookup.dirRead;
      tag := lookup.tagRead;
      if write.valid & write.writeDir & write.row = lookup.row & BROKEN != NO_BYPASS then
        dirSet := write.dirNew;
      end;
      if write.valid & write.writeTag & BROKEN != NO_BYPASS then
        tag := write.tagNew;
      end;
      assert dirSet = dirGold[lookup.row] "lookup saw a stale directory set";
      assert tag = tagGold "lookup saw a stale tag";

      switch lookup.kind
      case RequestOp:
        DecideRequest(lookup.link, lookup.row, dirSet, tag, next5, progress);
        if BROKEN = HOLD_IN_PIPELINE & ingress[lookup.link].valid
           & !ingress[lookup.link].inFlight & !next5.writeDir then
          -- Keep the request in cycle 4 instead of replaying it
          hold := true;
          ingress[lookup.link].inFlight := true;
          next4 := lookup;
          next4.dirRead := dirGold[lookup.row];
          next4.tagRead := tagGold;
        end;
      case TrackerOp:
        DecideTracker(lookup.tracker, tag, next5, progress);
      case WalkOp:
        DecideWalk(lookup.row, dirSet, next5, progress);
      end;

      -- Update the reference tables that later lookups must see
      if next5.writeDir | next5.writeTag then
        next5.valid := true;
        next5.row := lookup.row;
        if next5.writeDir then
          next5.dirNew := dirSet;
          dirGold[lookup.row] := dirSet;
        end;
        if next5.writeTag then
          next5.tagNew := tag;
          tagGold := tag;
        end;
      end;
    end;

    -- Arbitrate unless cycle 5 writes
    portBusy := write.valid & (write.writeDir | write.writeTag);
    if !hold & (!portBusy | BROKEN = NO_WRITE_SLOT) then
      issued := false;

      -- Fills and completions first, then the walker, then requests
      if BROKEN = REQUESTS_FIRST then
        for i : Core do
          k := (pick + i) % LINKS;
          if !issued & ingress[k].valid & !ingress[k].inFlight then
            issued := true;
            ingress[k].inFlight := true;
            next4.kind := RequestOp;
            next4.link := k;
            next4.row := RowOf(ingress[k].line, size);
          end;
        end;
      end;
      for t : Tracker do
        if !issued & Eligible(t) then
          issued := true;
          trackers[t].inFlight := true;
          next4.kind := TrackerOp;
          next4.tracker := t;
          if trackers[t].kind = RequestTracker then
            next4.row := trackers[t].row;
          else
            next4.row := 0;
          end;
        end;
      end;
      if !issued & walking & !walkInFlight then
        issued := true;
        walkInFlight := true;
        next4.kind := WalkOp;
        next4.row := walkRow;
      end;
      for i : Core do
        k := (pick + i) % LINKS;
        if !issued & ingress[k].valid & !ingress[k].inFlight then
          issued := true;
          ingress[k].inFlight := true;
          next4.kind := RequestOp;
          next4.link := k;
          next4.row := RowOf(ingress[k].line, size);
        end;
      end;

      -- Read both tables
      -- A read in the write cycle returns the old word, as the port is busy.
      if issued then
        next4.valid := true;
        next4.dirRead := dirSram[next4.row];
        next4.tagRead := tagSram;
      end;
    end;

    -- Write the tables in cycle 5
    if write.valid & write.writeDir then
      dirSram[write.row] := write.dirNew;
    end;
    if write.valid & write.writeTag then
      tagSram := write.tagNew;
    end;

    lookup := next4;
    write := next5;

    -- Count cycles without progress while nothing waits on a core or memory
    if draining & !progress & !WaitsOnCores() then
      assert stallCycles < PROGRESS_BOUND "pipeline makes no progress";
      stallCycles := stallCycles + 1;
    else
      stallCycles := 0;
    end;
  end;
end;

-- Cores and memory

ruleset k : Core; l : Line; o : Opcode do
  rule "core sends request"
    !draining & !ingress[k].valid
    & (l < LINES - 1 | k >= LAST_LINE_FIRST_CORE)
    & (o = ReadShared ? holds[k][l] = NoCopy : holds[k][l] != OwnedCopy)
  ==>
  begin
    ingress[k].valid := true;
    ingress[k].opcode := o;
    ingress[k].line := l;
    ingress[k].inFlight := false;
  end;
end;

ruleset k : Core; l : Line do
  rule "core drops shared copy"
    !draining & holds[k][l] = SharedCopy
  ==>
  begin
    holds[k][l] := NoCopy;
  end;
end;

ruleset t : Tracker; c : Core do
  rule "core answers invalidation"
    trackers[t].busy & trackers[t].phase = WaitAcks & trackers[t].waiting[c]
  ==>
  begin
    alias x : trackers[t] do
      if holds[c][x.line] = OwnedCopy then
        x.dirty := true;
      end;
      holds[c][x.line] := NoCopy;
      x.waiting[c] := false;
      if !exists i : Core do x.waiting[i] end then
        x.phase := AcksDone;
      end;
    end;
  end;
end;

ruleset t : Tracker do
  rule "memory answers"
    trackers[t].busy & trackers[t].phase = WaitMemory
  ==>
  begin
    trackers[t].phase := MemoryDone;
  end;
end;

rule "size packet"
  USE_RESIZE & !draining & !walking
==>
begin
  if size = SizeLarge then
    size := SizeSmall;
  else
    size := SizeLarge;
  end;
  walking := true;
  walkRow := 0;
  walkInFlight := false;
end;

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
        a = b | holds[a][l] != OwnedCopy | holds[b][l] = NoCopy
      end
    end
  end;

invariant "directory records every copy"
  forall c : Core do
    forall l : Line do
      holds[c][l] = NoCopy
      | (exists r : Row do exists w : Way do
           dirGold[r][w].valid & dirGold[r][w].line = l & Copies(dirGold[r][w], c)
         end end)
      | (exists t : Tracker do
           trackers[t].busy & trackers[t].line = l
           & trackers[t].phase = WaitAcks & trackers[t].waiting[c]
         end)
    end
  end;

invariant "one entry per line"
  forall r : Row do forall w : Way do forall s : Row do forall v : Way do
    (r = s & w = v) | !dirGold[r][w].valid | !dirGold[s][v].valid
    | dirGold[r][w].line != dirGold[s][v].line
  end end end end;

invariant "one tracker per line"
  forall a : Tracker do
    forall b : Tracker do
      a = b | !trackers[a].busy | !trackers[b].busy | trackers[a].line != trackers[b].line
    end
  end;
