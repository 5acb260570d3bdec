-- L2 link model

const
  SLICES: 2;
  ADDRS: 3;
  CREDITS: 2;
  VALUES: 2;
  RESETS: 2;

  -- Set to true to let L2 announce its credits while the port is still in reset.
  EARLY_CREDITS: false;

  -- Set to true to let L2 keep a write-back with one beat received across rst_n.
  KEEP_HALF_WRITEBACK: false;

type
  SliceId: 1..SLICES;
  SliceOrNone: 0..SLICES;
  Addr: 1..ADDRS;
  Value: 0..VALUES-1;
  CreditCount: 0..CREDITS;
  QueueIndex: 1..CREDITS;
  QueueCount: 0..CREDITS;

  Phase: enum { RUN, RESET_ASSERTED, PORT_SYNC };
  MissState: enum { MISS_IDLE, MISS_WB, MISS_REQ, MISS_BEAT0, MISS_BEAT1 };
  WbState: enum { WB_NONE, WB_BEAT0, WB_BEAT1 };
  ReqKind: enum { FILL_REQ, WB_BEAT0_REQ, WB_BEAT1_REQ };
  FillBeat: enum { BEAT0_DUE, BEAT1_DUE };

  Slice: record
    valid: boolean;
    tag: Addr;
    dirty: boolean;
    data: Value;
    miss: MissState;
    missAddr: Addr;
    missStore: boolean;
    missValue: Value;
    fillData: Value;
    wb: WbState;
    wbAddr: Addr;
    wbData: Value;
  end;

  Outstanding: record
    valid: boolean;
    addr: Addr;
  end;

  Request: record
    kind: ReqKind;
    addr: Addr;
    data: Value;
  end;

  Partial: record
    valid: boolean;
    data: Value;
  end;

  FillJob: record
    busy: boolean;
    addr: Addr;
    data: Value;
    beat: FillBeat;
  end;

var
  phase: Phase;
  resetsLeft: 0..RESETS;
  slice: array [SliceId] of Slice;
  portCredits: CreditCount;
  outstanding: array [SliceId] of Outstanding;
  wbLock: SliceOrNone;
  reserved: SliceOrNone;
  queue: array [QueueIndex] of Request;
  queueCount: QueueCount;
  partial: array [Addr] of Partial;
  jobs: array [SliceId] of FillJob;
  memory: array [Addr] of Value;
  creditsInFlight: CreditCount;
  creditsToAnnounce: CreditCount;
  expected: array [Addr] of Value;

function Home(a: Addr): SliceId;
begin
  return ((a - 1) % SLICES) + 1;
end;

-- Clear one slice to its reset state
procedure ClearSlice(s: SliceId);
begin
  slice[s].valid := false;
  undefine slice[s].tag;
  undefine slice[s].dirty;
  undefine slice[s].data;
  slice[s].miss := MISS_IDLE;
  undefine slice[s].missAddr;
  undefine slice[s].missStore;
  undefine slice[s].missValue;
  undefine slice[s].fillData;
  slice[s].wb := WB_NONE;
  undefine slice[s].wbAddr;
  undefine slice[s].wbData;
end;

-- Clear the port to its reset state
procedure ClearPort();
begin
  portCredits := 0;
  for s: SliceId do
    outstanding[s].valid := false;
    undefine outstanding[s].addr;
  end;
  wbLock := 0;
  reserved := 0;
end;

-- Drop every unfinished request at L2
procedure ClearL2();
begin
  for i: QueueIndex do
    undefine queue[i];
  end;
  queueCount := 0;
  for a: Addr do
    partial[a].valid := false;
    undefine partial[a].data;
  end;
  for j: SliceId do
    jobs[j].busy := false;
    undefine jobs[j].addr;
    undefine jobs[j].data;
    undefine jobs[j].beat;
  end;
  creditsInFlight := 0;
  creditsToAnnounce := 0;
end;

-- Append a request to the L2 input buffer
procedure SendToL2(kind: ReqKind; a: Addr; d: Value);
begin
  if queueCount = CREDITS then
    error "L2 received a request with its buffer full";
  end;
  portCredits := portCredits - 1;
  queueCount := queueCount + 1;
  queue[queueCount].kind := kind;
  queue[queueCount].addr := a;
  if kind = FILL_REQ then
    undefine queue[queueCount].data;
  else
    queue[queueCount].data := d;
  end;
end;

-- Remove entry i and keep the buffer packed
procedure RemoveFromQueue(i: QueueIndex);
begin
  for j: QueueIndex do
    if j >= i & j < queueCount then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[queueCount];
  queueCount := queueCount - 1;
end;

-- Install a filled or stored half-line in the slice
procedure Install(s: SliceId; a: Addr; d: Value; isDirty: boolean);
begin
  slice[s].valid := true;
  slice[s].tag := a;
  slice[s].dirty := isDirty;
  slice[s].data := d;
end;

-- Return the slice to idle after a miss completes
procedure EndMiss(s: SliceId);
begin
  slice[s].miss := MISS_IDLE;
  undefine slice[s].missAddr;
  undefine slice[s].missStore;
  undefine slice[s].missValue;
  undefine slice[s].fillData;
end;

-- Move the way's dirty victim into the write-back buffer
procedure EvictVictim(s: SliceId);
begin
  if slice[s].valid & slice[s].dirty then
    slice[s].wb := WB_BEAT0;
    slice[s].wbAddr := slice[s].tag;
    slice[s].wbData := slice[s].data;
  end;
  slice[s].valid := false;
  undefine slice[s].tag;
  undefine slice[s].dirty;
  undefine slice[s].data;
end;

startstate "reset released"
begin
  phase := RUN;
  resetsLeft := RESETS;
  for s: SliceId do
    ClearSlice(s);
  end;
  ClearPort();
  ClearL2();
  creditsToAnnounce := CREDITS;
  for a: Addr do
    memory[a] := 0;
    expected[a] := 0;
  end;
end;

-- Slice traffic
ruleset s: SliceId; a: Addr do

  rule "load hit"
    phase = RUN & Home(a) = s & slice[s].miss = MISS_IDLE
    & slice[s].valid & slice[s].tag = a
  ==>
  begin
    assert slice[s].data = expected[a] "load hit returned a stale value";
  end;

  rule "load miss"
    phase = RUN & Home(a) = s & slice[s].miss = MISS_IDLE & slice[s].wb = WB_NONE
    & !(slice[s].valid & slice[s].tag = a)
  ==>
  begin
    EvictVictim(s);
    slice[s].missAddr := a;
    slice[s].missStore := false;
    slice[s].miss := MISS_WB;
  end;

end;

ruleset s: SliceId; a: Addr; d: Value do

  rule "full store"
    phase = RUN & Home(a) = s & slice[s].miss = MISS_IDLE & slice[s].wb = WB_NONE
  ==>
  begin
    if slice[s].valid & slice[s].tag = a then
      slice[s].dirty := true;
      slice[s].data := d;
      expected[a] := d;
    elsif !(slice[s].valid & slice[s].dirty) then
      Install(s, a, d, true);
      expected[a] := d;
    else
      EvictVictim(s);
      slice[s].missAddr := a;
      slice[s].missStore := true;
      slice[s].missValue := d;
      slice[s].miss := MISS_WB;
    end;
  end;

end;

ruleset s: SliceId do

  rule "flush"
    phase = RUN & slice[s].miss = MISS_IDLE & slice[s].wb = WB_NONE & slice[s].valid
  ==>
  begin
    EvictVictim(s);
  end;

  rule "victim written back"
    phase = RUN & slice[s].miss = MISS_WB & slice[s].wb = WB_NONE
  ==>
  begin
    if slice[s].missStore then
      Install(s, slice[s].missAddr, slice[s].missValue, true);
      expected[slice[s].missAddr] := slice[s].missValue;
      EndMiss(s);
    else
      slice[s].miss := MISS_REQ;
    end;
  end;

end;

-- Port arbitration
ruleset s: SliceId do

  rule "grant fill request"
    phase = RUN & slice[s].miss = MISS_REQ & wbLock = 0 & reserved = 0 & portCredits >= 1
  ==>
  begin
    assert slice[s].wb = WB_NONE "fill request passed an earlier write-back";
    assert !outstanding[s].valid "second outstanding fill in one slice";
    outstanding[s].valid := true;
    outstanding[s].addr := slice[s].missAddr;
    slice[s].miss := MISS_BEAT0;
    SendToL2(FILL_REQ, slice[s].missAddr, 0);
  end;

  rule "reserve write-back"
    phase = RUN & slice[s].wb = WB_BEAT0 & wbLock = 0 & reserved = 0 & portCredits < 2
  ==>
  begin
    reserved := s;
  end;

  rule "grant write-back beat 0"
    phase = RUN & slice[s].wb = WB_BEAT0 & wbLock = 0 & (reserved = 0 | reserved = s)
    & portCredits >= 2
  ==>
  begin
    reserved := 0;
    wbLock := s;
    slice[s].wb := WB_BEAT1;
    SendToL2(WB_BEAT0_REQ, slice[s].wbAddr, slice[s].wbData);
  end;

  rule "grant write-back beat 1"
    phase = RUN & wbLock = s
  ==>
  begin
    assert slice[s].wb = WB_BEAT1 "write-back beat 1 missing after beat 0";
    assert portCredits >= 1 "no credit for write-back beat 1";
    wbLock := 0;
    SendToL2(WB_BEAT1_REQ, slice[s].wbAddr, slice[s].wbData);
    slice[s].wb := WB_NONE;
    undefine slice[s].wbAddr;
    undefine slice[s].wbData;
  end;

end;

-- L2 processing in half-line order
ruleset i: QueueIndex do

  rule "L2 takes request"
    phase = RUN & i <= queueCount
    & !exists j: QueueIndex do j < i & queue[j].addr = queue[i].addr endexists
  ==>
  var
    r: Request;
    free: SliceOrNone;
  begin
    r := queue[i];
    RemoveFromQueue(i);
    creditsInFlight := creditsInFlight + 1;
    switch r.kind
    case FILL_REQ:
      free := 0;
      for j: SliceId do
        if free = 0 & !jobs[j].busy then
          free := j;
        end;
      end;
      assert free != 0 "L2 has no room for a fill";
      jobs[free].busy := true;
      jobs[free].addr := r.addr;
      jobs[free].data := memory[r.addr];
      jobs[free].beat := BEAT0_DUE;
    case WB_BEAT0_REQ:
      if partial[r.addr].valid then
        error "L2 received write-back beat 0 twice";
      end;
      partial[r.addr].valid := true;
      partial[r.addr].data := r.data;
    case WB_BEAT1_REQ:
      if !partial[r.addr].valid then
        error "L2 received write-back beat 1 without beat 0";
      end;
      assert partial[r.addr].data = r.data "write-back beats from two write-backs";
      memory[r.addr] := r.data;
      partial[r.addr].valid := false;
      undefine partial[r.addr].data;
    end;
  end;

end;

-- Credit return and fill beats
rule "L2 returns a credit"
  phase = RUN & creditsInFlight > 0
==>
begin
  creditsInFlight := creditsInFlight - 1;
  if portCredits = CREDITS then
    error "port received more credits than L2 holds";
  end;
  portCredits := portCredits + 1;
end;

rule "L2 announces a credit"
  (phase = RUN | (EARLY_CREDITS & phase = PORT_SYNC)) & creditsToAnnounce > 0
==>
begin
  creditsToAnnounce := creditsToAnnounce - 1;
  if phase = RUN then
    if portCredits = CREDITS then
      error "port received more credits than L2 holds";
    end;
    portCredits := portCredits + 1;
  end;
end;

ruleset j: SliceId do

  rule "L2 sends fill beat"
    phase = RUN & jobs[j].busy
  ==>
  var
    target: SliceOrNone;
  begin
    target := 0;
    for s: SliceId do
      if outstanding[s].valid & outstanding[s].addr = jobs[j].addr then
        target := s;
      end;
    end;
    if target = 0 then
      error "fill beat matched no outstanding fill address";
    end;

    alias sl: slice[target] do
      if jobs[j].beat = BEAT0_DUE then
        if sl.miss != MISS_BEAT0 then
          error "slice received fill beat 0 in the wrong state";
        end;
        sl.fillData := jobs[j].data;
        sl.miss := MISS_BEAT1;
        jobs[j].beat := BEAT1_DUE;
      else
        if sl.miss != MISS_BEAT1 then
          error "slice received fill beat 1 before beat 0";
        end;
        assert sl.fillData = jobs[j].data "fill beats carry two values";
        assert jobs[j].data = expected[jobs[j].addr] "fill returned a stale value";
        Install(target, jobs[j].addr, jobs[j].data, false);
        EndMiss(target);
        outstanding[target].valid := false;
        undefine outstanding[target].addr;
        jobs[j].busy := false;
        undefine jobs[j].addr;
        undefine jobs[j].data;
        undefine jobs[j].beat;
      end;
    end;
  end;

end;

-- Link reset
rule "assert rst_n"
  phase != RESET_ASSERTED & resetsLeft > 0
==>
var
  saved: array [Addr] of Partial;
begin
  resetsLeft := resetsLeft - 1;
  phase := RESET_ASSERTED;
  for s: SliceId do
    ClearSlice(s);
  end;
  ClearPort();
  saved := partial;
  ClearL2();
  if KEEP_HALF_WRITEBACK then
    partial := saved;
  end;

  -- Dirty data is discarded, so L2 holds the reference value again.
  for a: Addr do
    expected[a] := memory[a];
  end;
end;

rule "release rst_n at L2"
  phase = RESET_ASSERTED
==>
begin
  phase := PORT_SYNC;
  creditsToAnnounce := CREDITS;
end;

rule "release port reset synchronizer"
  phase = PORT_SYNC
==>
begin
  phase := RUN;
end;

-- Ownership
invariant "one copy of a half-line"
  forall a: Addr do
    forall s: SliceId do
      (slice[s].valid & slice[s].tag = a) -> Home(a) = s
    endforall
    & forall s: SliceId do
      !(slice[s].valid & slice[s].tag = a & slice[s].wb != WB_NONE & slice[s].wbAddr = a)
    endforall
  endforall;

invariant "no fill for a resident half-line"
  forall s: SliceId do
    outstanding[s].valid -> !(slice[s].valid & slice[s].tag = outstanding[s].addr)
  endforall;

-- Credit conservation
invariant "credits conserved"
  phase = RUN ->
    portCredits + creditsInFlight + creditsToAnnounce + queueCount = CREDITS;

-- Deadlock
liveness "every request drains"
  forall s: SliceId do
    slice[s].miss = MISS_IDLE & slice[s].wb = WB_NONE
  endforall;
