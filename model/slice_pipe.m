-- Slice pipeline model

const
  LINES: 2;
  WAYS: 2;
  QUEUE_DEPTH: 2;
  WORDS: 1;

  -- Set to true for the first plan's rule: an access waiting in the lookup register
  -- behind a parked miss keeps the tags that it read before the miss.
  OLD_CASE1_RULE: false;

  -- Set to false to load the lookup register without the same-cycle tag bypass.
  TAG_BYPASS: true;

type
  Line: 1..LINES;
  Way: 1..WAYS;
  WayOrNone: 0..WAYS;
  Half: 0..1;
  Word: 0..WORDS-1;
  Value: 0..1;
  QueueIndex: 1..QUEUE_DEPTH;
  QueueCount: 0..QUEUE_DEPTH;

  Words: array [Word] of Value;

  TagEntry: record
    tag: Line;
    valid: array [Half] of boolean;
    dirty: array [Half] of boolean;
  end;
  Tags: array [Way] of TagEntry;

  Op: enum { LOAD, STORE };
  Arrival: enum { NO_ACCESS, LOAD_ACCESS, FULL_STORE, PARTIAL_STORE };
  Event: enum { NO_EVENT, RSP_GRANT, MISS_GRANT, WB_GRANT, FILL_BEAT, FLUSH_REQ };

  Access: record
    op: Op;
    line: Line;
    half: Half;
    full: boolean;
    value: Value;
    expect: Words;
  end;


  MissPhase: enum { MISS_IDLE, MISS_VICTIM, MISS_REQ, MISS_WAIT0, MISS_WAIT1, MISS_REPLAY };

-- Arrays and tables
var
  tags: array [Way] of TagEntry;
  sram: array [Way] of array [Half] of Words;
  queue: array [QueueIndex] of Access;
  queueCount: QueueCount;
  lookupLoaded: boolean;
  lookupCopy: Tags;
  sramStage: boolean;
  response: boolean;
  rmwValid: boolean;
  rmwWay: Way;
  rmwHalf: Half;
  rmwData: Words;
  missPhase: MissPhase;
  missAccess: Access;
  missWay: Way;
  missFill: Words;
  wbValid: boolean;
  wbBeat: 0..1;
  wbLine: Line;
  wbHalf: Half;
  wbData: Words;
  flushing: boolean;
  l2: array [Line] of array [Half] of Words;
  stored: array [Line] of array [Half] of Words;

function HitWay(t: Tags; l: Line): WayOrNone;
var
  hit: WayOrNone;
begin
  hit := 0;
  for w: Way do
    if (t[w].valid[0] | t[w].valid[1]) & t[w].tag = l then
      hit := w;
    end;
  end;
  return hit;
end;

function Tracked(l: Line; h: Half): boolean;
begin
  return l = 1 & h = 0;
end;

-- Pick an invalid way first
function VictimAllowed(t: Tags; w: Way): boolean;
begin
  return (!t[w].valid[0] & !t[w].valid[1])
    | forall x: Way do t[x].valid[0] | t[x].valid[1] endforall;
end;

function NeedsVictim(): boolean;
begin
  return lookupLoaded & missPhase = MISS_IDLE & !rmwValid
    & HitWay(lookupCopy, queue[1].line) = 0;
end;

function HasDirty(e: TagEntry): boolean;
begin
  return e.dirty[0] | e.dirty[1];
end;

-- Drop the tag of a way with no valid half
procedure Canonicalize();
begin
  for w: Way do
    if !tags[w].valid[0] & !tags[w].valid[1] then
      undefine tags[w].tag;
      tags[w].dirty[0] := false;
      tags[w].dirty[1] := false;
    end;
  end;
end;

procedure PopQueue();
begin
  for i: QueueIndex do
    if i < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queueCount];
  queueCount := queueCount - 1;
end;

procedure EndMiss();
begin
  missPhase := MISS_IDLE;
  undefine missAccess;
  undefine missWay;
  undefine missFill;
end;

-- Read a half-line for a load and check it
procedure ReadForLoad(w: Way; a: Access);
begin
  for d: Word do
    if sram[w][a.half][d] != a.expect[d] then
      error "load returned a value other than the last one stored";
    end;
  end;
  sramStage := true;
end;

-- Read the next dirty half of a way into the write-back buffer
procedure ReadVictimHalf(w: Way);
var
  h: Half;
begin
  if tags[w].dirty[0] then
    h := 0;
  else
    h := 1;
  end;
  wbValid := true;
  wbBeat := 0;
  wbLine := tags[w].tag;
  wbHalf := h;
  wbData := sram[w][h];
  tags[w].valid[h] := false;
  tags[w].dirty[h] := false;
end;

-- Allocate a half-line in a way
procedure Allocate(w: Way; l: Line; h: Half);
begin
  if (tags[w].valid[0] | tags[w].valid[1]) & tags[w].tag != l then
    if HasDirty(tags[w]) then
      error "dirty half-line overwritten without write-back";
    end;
    tags[w].valid[0] := false;
    tags[w].valid[1] := false;
  end;
  tags[w].tag := l;
  tags[w].valid[h] := true;
end;

startstate "slice reset"
begin
  for w: Way do
    undefine tags[w].tag;
    for h: Half do
      tags[w].valid[h] := false;
      tags[w].dirty[h] := false;
      undefine sram[w][h];
    end;
  end;
  for i: QueueIndex do
    undefine queue[i];
  end;
  queueCount := 0;
  lookupLoaded := false;
  undefine lookupCopy;
  sramStage := false;
  response := false;
  rmwValid := false;
  undefine rmwWay;
  undefine rmwHalf;
  undefine rmwData;
  EndMiss();
  wbValid := false;
  undefine wbBeat;
  undefine wbLine;
  undefine wbHalf;
  undefine wbData;
  flushing := false;
  for l: Line do
    for h: Half do
      for d: Word do
        l2[l][h][d] := 0;
        stored[l][h][d] := 0;
      end;
    end;
  end;
end;

-- One clock cycle with an arriving access and at most one other input event
ruleset arrival: Arrival; line: Line; half: Half; victim: Way; event: Event do
rule "clock"
  (arrival = NO_ACCESS -> (line = 1 & half = 0))
  & (arrival != NO_ACCESS -> (queueCount < QUEUE_DEPTH & !flushing))
  & (event = RSP_GRANT -> response)
  & (event = MISS_GRANT -> (missPhase = MISS_REQ & !wbValid))
  & (event = WB_GRANT -> (wbValid & wbBeat = 0))
  & (event = FILL_BEAT -> (missPhase = MISS_WAIT0 | missPhase = MISS_WAIT1))
  & (event = FLUSH_REQ -> (!flushing & arrival = NO_ACCESS & queueCount = 0 & missPhase = MISS_IDLE
                 & !rmwValid & !wbValid & !sramStage & !response))
  & (NeedsVictim() -> VictimAllowed(lookupCopy, victim))
  & (victim = 2 -> NeedsVictim())
==>
var
  rspGrant: boolean;
  missGrant: boolean;
  wbGrant: boolean;
  fillBeat: boolean;
  tagsBefore: Tags;
  missBusy: boolean;
  rmwBusy: boolean;
  wbBusy: boolean;
  drained: boolean;
  portUsers: 0..4;
  responseFree: boolean;
  sramFree: boolean;
  hit: WayOrNone;
  done: boolean;
  parked: boolean;
  a: Access;
  w: Way;
  dirtyWay: WayOrNone;
  value: Value;
begin
  rspGrant := event = RSP_GRANT;
  missGrant := event = MISS_GRANT;
  wbGrant := event = WB_GRANT;
  fillBeat := event = FILL_BEAT;
  tagsBefore := tags;
  missBusy := missPhase != MISS_IDLE;
  rmwBusy := rmwValid;
  wbBusy := wbValid;
  drained := queueCount = 0 & !missBusy & !rmwBusy;
  portUsers := 0;

  -- Return the granted beat
  responseFree := !response | rspGrant;
  if rspGrant then
    response := false;
  end;

  -- Move SRAM output into the response register
  if sramStage & responseFree then
    response := true;
    sramStage := false;
  end;
  sramFree := !sramStage;

  -- Send write-back beats
  if wbValid then
    if wbBeat = 1 then
      l2[wbLine][wbHalf] := wbData;
      wbValid := false;
      undefine wbBeat;
      undefine wbLine;
      undefine wbHalf;
      undefine wbData;
    elsif wbGrant then
      wbBeat := 1;
    end;
  end;

  -- Finish the read-merge-write
  if rmwBusy then
    portUsers := portUsers + 1;
    sram[rmwWay][rmwHalf] := rmwData;
    rmwValid := false;
    undefine rmwWay;
    undefine rmwHalf;
    undefine rmwData;
  end;

  -- Step the miss register
  switch missPhase
  case MISS_VICTIM:
    if HasDirty(tags[missWay]) then
      if !wbBusy & sramFree then
        portUsers := portUsers + 1;
        ReadVictimHalf(missWay);
      end;
    else
      tags[missWay].valid[0] := false;
      tags[missWay].valid[1] := false;
      if missAccess.op = STORE & missAccess.full then
        portUsers := portUsers + 1;
        Allocate(missWay, missAccess.line, missAccess.half);
        tags[missWay].dirty[missAccess.half] := true;
        for d: Word do
          sram[missWay][missAccess.half][d] := missAccess.value;
        end;
        EndMiss();
      else
        missPhase := MISS_REQ;
      end;
    end;
  case MISS_REQ:
    if missGrant then
      missFill := l2[missAccess.line][missAccess.half];
      missPhase := MISS_WAIT0;
    end;
  case MISS_WAIT0:
    if fillBeat then
      portUsers := portUsers + 1;
      for d: Word do
        if 2 * d < WORDS then
          sram[missWay][missAccess.half][d] := missFill[d];
        end;
      end;
      missPhase := MISS_WAIT1;
    end;
  case MISS_WAIT1:
    if fillBeat then
      portUsers := portUsers + 1;
      for d: Word do
        if 2 * d >= WORDS then
          sram[missWay][missAccess.half][d] := missFill[d];
        end;
      end;
      for x: Way do
        if x != missWay & (tags[x].valid[0] | tags[x].valid[1]) & tags[x].tag = missAccess.line then
          error "fill places a line that another way holds";
        end;
      end;
      Allocate(missWay, missAccess.line, missAccess.half);
      undefine missFill;
      missPhase := MISS_REPLAY;
    end;
  case MISS_REPLAY:
    if missAccess.op = LOAD then
      if sramFree then
        portUsers := portUsers + 1;
        ReadForLoad(missWay, missAccess);
        sramFree := false;
        EndMiss();
      end;
    else
      portUsers := portUsers + 1;
      sram[missWay][missAccess.half][0] := missAccess.value;
      tags[missWay].dirty[missAccess.half] := true;
      EndMiss();
    end;
  end;

  -- Look up the access in the lookup register
  done := false;
  parked := false;
  if lookupLoaded & !missBusy & !rmwBusy then
    a := queue[1];
    hit := HitWay(lookupCopy, a.line);
    if hit != 0 & lookupCopy[hit].valid[a.half] then
      w := hit;
      if a.op = LOAD then
        if sramFree then
          portUsers := portUsers + 1;
          ReadForLoad(w, a);
          sramFree := false;
          done := true;
        end;
      elsif a.full then
        portUsers := portUsers + 1;
        for d: Word do
          sram[w][a.half][d] := a.value;
        end;
        tags[w].dirty[a.half] := true;
        done := true;
      elsif sramFree then
        -- The dirty bit is set now, not with the write a cycle later, so the
        -- same-cycle bypass covers the next access.
        portUsers := portUsers + 1;
        rmwValid := true;
        rmwWay := w;
        rmwHalf := a.half;
        rmwData := sram[w][a.half];
        rmwData[0] := a.value;
        tags[w].dirty[a.half] := true;
        done := true;
      end;
    elsif hit != 0 then
      w := hit;
      if a.op = STORE & a.full then
        portUsers := portUsers + 1;
        for d: Word do
          sram[w][a.half][d] := a.value;
        end;
        Allocate(w, a.line, a.half);
        tags[w].dirty[a.half] := true;
        done := true;
      else
        missAccess := a;
        missWay := w;
        missPhase := MISS_REQ;
        parked := true;
      end;
    else
      w := victim;
      if a.op = STORE & a.full & !HasDirty(lookupCopy[w]) then
        portUsers := portUsers + 1;
        Allocate(w, a.line, a.half);
        tags[w].dirty[a.half] := true;
        for d: Word do
          sram[w][a.half][d] := a.value;
        end;
        done := true;
      else
        missAccess := a;
        missWay := w;
        missPhase := MISS_VICTIM;
        parked := true;
      end;
    end;
  end;

  if done | parked then
    PopQueue();
    lookupLoaded := false;
    undefine lookupCopy;
  end;

  -- Flush every half-line once the slice is drained
  if flushing & drained then
    dirtyWay := 0;
    for x: Way do
      if HasDirty(tags[x]) then
        dirtyWay := x;
      end;
    end;
    if dirtyWay != 0 then
      if !wbBusy & sramFree then
        portUsers := portUsers + 1;
        ReadVictimHalf(dirtyWay);
      end;
    else
      for x: Way do
        tags[x].valid[0] := false;
        tags[x].valid[1] := false;
      end;
      if !wbValid then
        flushing := false;
      end;
    end;
  end;
  if event = FLUSH_REQ then
    flushing := true;
  end;

  -- Take an arriving access
  if arrival != NO_ACCESS then
    queueCount := queueCount + 1;
    alias q: queue[queueCount] do
      q.line := line;
      q.half := half;
      if arrival = LOAD_ACCESS then
        q.op := LOAD;
        q.full := true;
        undefine q.value;
        q.expect := stored[line][half];
      else
        if Tracked(line, half) then
          value := 1 - stored[line][half][0];
        else
          value := 0;
        end;
        q.op := STORE;
        q.full := arrival = FULL_STORE;
        q.value := value;
        undefine q.expect;
        stored[line][half][0] := value;
        if arrival = FULL_STORE then
          for d: Word do
            stored[line][half][d] := value;
          end;
        end;
      end;
    end;
  end;

  Canonicalize();

  -- Load the lookup register from the queue head
  if !lookupLoaded & queueCount > 0 & (OLD_CASE1_RULE | missPhase = MISS_IDLE) then
    lookupLoaded := true;
    if TAG_BYPASS then
      lookupCopy := tags;
    else
      lookupCopy := tagsBefore;
    end;
  end;

  if portUsers > 1 then
    error "two users of the SRAM port in one cycle";
  end;
end;
end;

-- Ownership
invariant "a line in at most one way"
  forall x: Way do
    forall y: Way do
      (x < y & (tags[x].valid[0] | tags[x].valid[1]) & (tags[y].valid[0] | tags[y].valid[1]))
      -> tags[x].tag != tags[y].tag
    endforall
  endforall;

invariant "dirty only when valid"
  forall x: Way do
    forall h: Half do
      tags[x].dirty[h] -> tags[x].valid[h]
    endforall
  endforall;
