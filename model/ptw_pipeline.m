-- Chitral-PTW lookup and walker pipeline

const
  TAGS: 4;
  WALKERS: 2;
  KEYS: 3;
  WAYS: 2;
  BUFFER: 2;
  MERGE_SLOTS: 2;
  WALK_CYCLES: 2;

  -- The design forces a completion slot after 16 cycles. The model scales
  -- this to 3, and the bounds below are the worst cases found at these sizes.
  FORCE_WAIT: 3;
  QUEUE_WAIT_LIMIT: FORCE_WAIT + 5;
  BUFFER_WAIT_LIMIT: 9;

type
  Tag: scalarset(TAGS);
  WalkerId: 0..WALKERS-1;
  Key: 0..KEYS-1;
  Way: 0..WAYS-1;
  StageIndex: 0..5;
  BufferIndex: 0..BUFFER-1;
  BufferCount: 0..BUFFER;
  QueueIndex: 0..TAGS-1;
  QueueCount: 0..TAGS;

  WayData: record
    valid: boolean;
    key: Key;
  end;

  -- OtherSet is a lookup that hits in a set outside the model and carries no
  -- tag, so the root port can keep the pipeline full of hits.
  SlotKind: enum { Empty, Lookup, OtherSet, Fill };
  Slot: record
    kind: SlotKind;
    tag: Tag;
    replay: boolean;
    seen: array[Way] of WayData;
    hit: boolean;
    key: Key;
    way: Way;
    walker: WalkerId;
  end;

  WalkerState: enum { Idle, Walking, FillWait, Filling };
  Walker: record
    state: WalkerState;
    key: Key;
    way: Way;
    cycles: 0..WALK_CYCLES;
  end;

  Allocation: record
    valid: boolean;
    walker: WalkerId;
    key: Key;
    way: Way;
  end;

  RequestState: enum { Free, InPipe, Buffered, Held, Queued };
  Request: record
    state: RequestState;
    key: Key;
    walker: WalkerId;
  end;

  EntryState: enum { Waiting, Pending, Replaying };
  BufferEntry: record
    tag: Tag;
    state: EntryState;
  end;

  Outcome: enum { Continue, FinishOk, FinishFault };
  Input: enum { NoRequest, TrackedRequest, OtherRequest };

var
  ready: boolean;
  stage: array[StageIndex] of Slot;
  tlb: array[Way] of WayData;
  victim: Way;

  walker: array[WalkerId] of Walker;
  allocation: Allocation;
  request: array[Tag] of Request;
  outstanding: array[Tag] of boolean;

  buffer: array[BufferIndex] of BufferEntry;
  bufferCount: BufferCount;
  bufferWait: 0..BUFFER_WAIT_LIMIT;
  reservation: Allocation;

  queue: array[QueueIndex] of Tag;
  queueCount: QueueCount;
  queueWait: 0..QUEUE_WAIT_LIMIT;
  forcePending: boolean;

function Other(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

function HeldCount(w: WalkerId): QueueCount;
var count: QueueCount;
begin
  count := 0;
  for t: Tag do
    if request[t].state = Held then
      if request[t].walker = w then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure ClearSlot(i: StageIndex);
begin
  undefine stage[i];
  stage[i].kind := Empty;
end;

procedure Deliver(t: Tag);
begin
  if !outstanding[t] then
    error "completion for a tag that is not outstanding";
  end;
  outstanding[t] := false;
  undefine request[t];
  request[t].state := Free;
end;

procedure Push(t: Tag);
begin
  if queueCount = TAGS then
    error "completion queue overflow";
  end;
  queue[queueCount] := t;
  queueCount := queueCount + 1;
  undefine request[t].walker;
  request[t].state := Queued;
end;

procedure Pop();
begin
  Deliver(queue[0]);
  for i: QueueIndex do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
  queueWait := 0;
end;

function EntryOf(t: Tag): BufferIndex;
var found: BufferIndex;
begin
  for i: BufferIndex do
    if i < bufferCount then
      if buffer[i].tag = t then
        found := i;
      end;
    end;
  end;
  return found;
end;

procedure RemoveEntry(t: Tag);
var index: BufferIndex;
begin
  index := EntryOf(t);
  if index = 0 then
    undefine reservation;
    reservation.valid := false;
    bufferWait := 0;
  end;
  for i: BufferIndex do
    if i >= index & i + 1 < bufferCount then
      buffer[i] := buffer[i + 1];
    end;
  end;
  bufferCount := bufferCount - 1;
  undefine buffer[bufferCount];
end;

procedure ToBuffer(t: Tag; replay: boolean);
begin
  if replay then
    buffer[EntryOf(t)].state := Waiting;
  else
    if bufferCount = BUFFER then
      error "miss buffer overflow";
    end;
    buffer[bufferCount].tag := t;
    buffer[bufferCount].state := Waiting;
    bufferCount := bufferCount + 1;
  end;
  undefine request[t].walker;
  request[t].state := Buffered;
end;

-- Queue the completions of a walk and wake the misses on its key
procedure Release(w: WalkerId);
begin
  for t: Tag do
    if request[t].state = Held then
      if request[t].walker = w then
        Push(t);
      end;
    end;
  end;

  for i: BufferIndex do
    if i < bufferCount then
      if request[buffer[i].tag].key = walker[w].key & buffer[i].state = Waiting then
        buffer[i].state := Pending;
      end;
    end;
  end;
  undefine walker[w];
  walker[w].state := Idle;
end;

-- Compare a key with the way data, and on a miss pick the way to fill
function Compare(seen: array[Way] of WayData; k: Key): Slot;
var result: Slot;
begin
  undefine result;
  result.hit := false;
  for w: Way do
    if seen[w].valid & seen[w].key = k then
      result.hit := true;
      result.way := w;
    end;
  end;
  if !result.hit then
    result.way := victim;
    for w: Way do
      if !seen[w].valid then
        result.way := w;
      end;
    end;
  end;
  return result;
end;

procedure Forward(var s: Slot; fill: Slot);
begin
  s.seen[fill.way].valid := true;
  s.seen[fill.way].key := fill.key;
end;

procedure MissCheck(s: Slot; previous: Allocation);
var t: Tag;
var k: Key;
var match: boolean;
var target: WalkerId;
var free: boolean;
var chosen: WalkerId;
begin
  t := s.tag;
  k := request[t].key;

  -- compare with every busy walker and the one allocated last cycle
  match := false;
  for w: WalkerId do
    if walker[w].state != Idle & walker[w].key = k then
      match := true;
      target := w;
    end;
  end;
  if previous.valid & previous.key = k then
    match := true;
    target := previous.walker;
  end;

  if match then
    if HeldCount(target) < MERGE_SLOTS + 1 then
      if s.replay then
        RemoveEntry(t);
      end;
      request[t].state := Held;
      request[t].walker := target;
    else
      ToBuffer(t, s.replay);
    end;
    return;
  end;

  -- allocate the lowest free walker that is not taken or reserved
  free := false;
  for w: WalkerId do
    if !free & walker[w].state = Idle
       & !(previous.valid & previous.walker = w)
       & !(reservation.valid & reservation.walker = w
           & !(s.replay & buffer[0].tag = t)) then
      free := true;
      chosen := w;
    end;
  end;

  if free then
    if s.replay then
      RemoveEntry(t);
    end;
    allocation.valid := true;
    allocation.walker := chosen;
    allocation.key := k;
    allocation.way := s.way;
    request[t].state := Held;
    request[t].walker := chosen;
  else
    ToBuffer(t, s.replay);
  end;
end;

procedure Clock(input: Input; k: Key; t: Tag; outcome0: Outcome; outcome1: Outcome);
var old: array[StageIndex] of Slot;
var previous: Allocation;
var bubble: boolean;
var result: Slot;
var outcome: Outcome;
var finished: array[WalkerId] of boolean;
var assigned: boolean;
var undecided: 0..6;
var needSlot: boolean;
begin
  old := stage;
  previous := allocation;
  undefine allocation;
  allocation.valid := false;
  bubble := !ready;

  -- walk progress
  for w: WalkerId do
    finished[w] := false;
    if w = 0 then
      outcome := outcome0;
    else
      outcome := outcome1;
    end;
    if walker[w].state = Walking then
      switch outcome
      case Continue:
        walker[w].cycles := walker[w].cycles + 1;
      case FinishOk:
        walker[w].state := FillWait;
        undefine walker[w].cycles;
      case FinishFault:
        finished[w] := true;
      end;
    end;
  end;

  -- edge 5: completion register
  if old[4].kind = Lookup & old[4].hit then
    Deliver(old[4].tag);
  elsif old[4].kind = OtherSet then
  elsif queueCount > 0 then
    Pop();
  end;

  -- edge 4: way select, or the miss check for a miss
  ClearSlot(4);
  if old[3].kind = Lookup then
    if old[3].hit then
      stage[4] := old[3];
      victim := Other(old[3].way);
      if old[3].replay then
        RemoveEntry(old[3].tag);
      end;
    else
      MissCheck(old[3], previous);
    end;
  else
    stage[4] := old[3];
  end;

  -- edge 3: tag compare, with fills forwarded from the two stages behind
  ClearSlot(3);
  if old[2].kind = Lookup then
    result := old[2];
    if old[1].kind = Fill then
      Forward(result, old[1]);
    end;
    if old[0].kind = Fill then
      Forward(result, old[0]);
    end;
    stage[3] := Compare(result.seen, request[old[2].tag].key);
    stage[3].kind := Lookup;
    stage[3].tag := old[2].tag;
    stage[3].replay := old[2].replay;
  else
    stage[3] := old[2];
  end;

  -- edge 2: way data registered
  stage[2] := old[1];

  -- edge 1: TLB read, or the fill write in a reserved slot
  stage[1] := old[0];
  if old[0].kind = Lookup then
    stage[1].seen := tlb;
  elsif old[0].kind = Fill then
    tlb[old[0].way].valid := true;
    tlb[old[0].way].key := old[0].key;
    victim := Other(old[0].way);
  end;

  -- edge 0: capture, or give the empty slot to a fill, a forced completion
  -- or a replay, in that order. A fill and a forced completion can share one
  -- slot because the fill uses it at edge 1 and the completion at edge 5.
  ClearSlot(0);
  if !bubble then
    if input = OtherRequest then
      stage[0].kind := OtherSet;
    elsif input = TrackedRequest then
      stage[0].kind := Lookup;
      stage[0].tag := t;
      stage[0].replay := false;
      outstanding[t] := true;
      request[t].state := InPipe;
      request[t].key := k;
    end;
  else
    assigned := false;
    for w: WalkerId do
      if !assigned & walker[w].state = FillWait then
        assigned := true;
        walker[w].state := Filling;
        stage[0].kind := Fill;
        stage[0].walker := w;
        stage[0].key := walker[w].key;
        stage[0].way := walker[w].way;
        forcePending := false;
      end;
    end;
    if !assigned & forcePending then
      assigned := true;
      forcePending := false;
    end;
    for i: BufferIndex do
      if !assigned & i < bufferCount then
        if buffer[i].state = Pending then
          assigned := true;
          buffer[i].state := Replaying;
          stage[0].kind := Lookup;
          stage[0].tag := buffer[i].tag;
          stage[0].replay := true;
          request[buffer[i].tag].state := InPipe;
        end;
      end;
    end;
  end;

  -- walker table takes last cycle's allocation
  if previous.valid then
    walker[previous.walker].state := Walking;
    walker[previous.walker].key := previous.key;
    walker[previous.walker].way := previous.way;
    walker[previous.walker].cycles := 0;
  end;

  -- free walkers that faulted or whose fill has passed the compare stage
  for w: WalkerId do
    if finished[w] then
      Release(w);
    end;
  end;
  if old[3].kind = Fill then
    Release(old[3].walker);
  end;

  -- age the oldest completion and ask for a forced slot
  if queueCount = 0 then
    queueWait := 0;
  else
    if queueWait = QUEUE_WAIT_LIMIT then
      error "completion waited past its bound";
    end;
    queueWait := queueWait + 1;
    if queueWait = FORCE_WAIT then
      forcePending := true;
    end;
  end;

  -- Reserve a free walker for the oldest buffered miss and replay it. This is
  -- checked every cycle, not only when a walker frees, because a miss can
  -- enter the buffer while the only free walker is reserved for an older
  -- entry that then hits and releases it.
  if bufferCount > 0 & !reservation.valid then
    for w: WalkerId do
      if !reservation.valid & walker[w].state = Idle
         & !(allocation.valid & allocation.walker = w) then
        reservation.valid := true;
        reservation.walker := w;
        if buffer[0].state = Waiting then
          buffer[0].state := Pending;
        end;
      end;
    end;
  end;

  -- age the oldest buffered miss
  if bufferCount > 0 then
    if bufferWait = BUFFER_WAIT_LIMIT then
      error "buffered miss waited past its bound";
    end;
    bufferWait := bufferWait + 1;
  end;

  -- Drop ready while the buffer could not take every lookup still before
  -- its miss check plus one more. Lookups to other sets always hit here, so
  -- they are left out of the count.
  undecided := 0;
  for i: StageIndex do
    if i <= 3 & stage[i].kind = Lookup then
      if !stage[i].replay then
        undecided := undecided + 1;
      end;
    end;
  end;
  needSlot := forcePending
              | exists w: WalkerId do walker[w].state = FillWait end
              | exists i: BufferIndex do i < bufferCount & buffer[i].state = Pending end;
  ready := !needSlot & BUFFER - bufferCount > undecided;
end;

startstate
begin
  ready := true;
  for i: StageIndex do
    ClearSlot(i);
  end;
  for w: Way do
    undefine tlb[w];
    tlb[w].valid := false;
  end;
  victim := 0;

  for w: WalkerId do
    undefine walker[w];
    walker[w].state := Idle;
  end;
  undefine allocation;
  allocation.valid := false;
  for t: Tag do
    undefine request[t];
    request[t].state := Free;
    outstanding[t] := false;
  end;

  undefine buffer;
  bufferCount := 0;
  bufferWait := 0;
  undefine reservation;
  reservation.valid := false;

  undefine queue;
  queueCount := 0;
  queueWait := 0;
  forcePending := false;
end;

function Legal(outcome0: Outcome; outcome1: Outcome): boolean;
begin
  return (outcome0 != Continue -> walker[0].state = Walking)
         & (outcome1 != Continue -> walker[1].state = Walking)
         & (walker[0].state = Walking -> (outcome0 != Continue | walker[0].cycles < WALK_CYCLES))
         & (walker[1].state = Walking -> (outcome1 != Continue | walker[1].cycles < WALK_CYCLES));
end;

ruleset outcome0: Outcome; outcome1: Outcome do
  rule "clock with no request"
    Legal(outcome0, outcome1)
  ==>
  var t: Tag;
  begin
    Clock(NoRequest, 0, t, outcome0, outcome1);
  end;

  rule "clock with a request to another set"
    ready & Legal(outcome0, outcome1)
  ==>
  var t: Tag;
  begin
    Clock(OtherRequest, 0, t, outcome0, outcome1);
  end;

  ruleset k: Key; t: Tag do
    rule "clock with a request"
      ready & !outstanding[t] & Legal(outcome0, outcome1)
    ==>
    begin
      Clock(TrackedRequest, k, t, outcome0, outcome1);
    end;
  end;
end;

invariant "two walkers never hold one key"
  forall w1: WalkerId do forall w2: WalkerId do
    (w1 != w2 & walker[w1].state != Idle & walker[w2].state != Idle)
    -> walker[w1].key != walker[w2].key
  end end
  & forall w: WalkerId do
    (allocation.valid & walker[w].state != Idle) -> walker[w].key != allocation.key
  end;

invariant "no key is held in two ways"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & tlb[w1].valid & tlb[w2].valid) -> tlb[w1].key != tlb[w2].key
  end end;

invariant "a walker holds at most the starter and its merge slots"
  forall w: WalkerId do HeldCount(w) <= MERGE_SLOTS + 1 end;

liveness "every request completes"
  forall t: Tag do !outstanding[t] end;
