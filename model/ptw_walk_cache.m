-- Chitral-PTW walk-cache victim

const
  SETS: 2;
  TAGS: 3;
  WALKERS: 2;

type
  SetId: scalarset(SETS);
  TagId: scalarset(TAGS);
  WalkerId: scalarset(WALKERS);
  Way: 0..1;

  Line: record
    valid: boolean;
    tag: TagId;
  end;

  WalkerState: enum { Idle, HeadRead, Walking };
  Walker: record
    state: WalkerState;
    set: SetId;
    tag: TagId;
    -- way chosen by the lookup that missed, written by the fill
    way: Way;
    refetch: boolean;
    cached: boolean;
    barred: boolean;
    -- the chosen way was used after the lookup, kept for the check
    overtaken: boolean;
  end;

var
  cache: array[SetId] of array[Way] of Line;
  -- victim state: the way used last in each set
  victim: array[SetId] of Way;
  walker: array[WalkerId] of Walker;

  -- way used last in each set, kept apart from the victim state for the check
  lastUse: array[SetId] of Way;

function Other(w: Way): Way;
begin
  return 1 - w;
end;

function Holds(s: SetId; w: Way; t: TagId): boolean;
begin
  return cache[s][w].valid & cache[s][w].tag = t;
end;

procedure Use(s: SetId; w: Way);
begin
  victim[s] := w;
  lastUse[s] := w;
  for x: WalkerId do
    if walker[x].state = HeadRead then
      if walker[x].set = s & walker[x].way = w then
        walker[x].overtaken := true;
      end;
    end;
  end;
end;

-- The way that holds the bucket, else an invalid way (way 0 when both are),
-- else the way not used last
function Choose(s: SetId; t: TagId): Way;
begin
  for w: Way do
    if Holds(s, w, t) then
      return w;
    end;
  end;
  if !cache[s][0].valid then
    return 0;
  end;
  if !cache[s][1].valid then
    return 1;
  end;
  return Other(victim[s]);
end;

procedure StartRead(w: WalkerId; s: SetId; t: TagId; refetch: boolean);
begin
  walker[w].state := HeadRead;
  walker[w].set := s;
  walker[w].tag := t;
  walker[w].way := Choose(s, t);
  walker[w].refetch := refetch;
  walker[w].overtaken := false;
  undefine walker[w].cached;
end;

procedure Finish(w: WalkerId);
begin
  undefine walker[w];
  walker[w].state := Idle;
end;

startstate
begin
  for s: SetId do
    for w: Way do
      undefine cache[s][w];
      cache[s][w].valid := false;
    end;
    victim[s] := 0;
    lastUse[s] := 0;
  end;
  for w: WalkerId do
    undefine walker[w];
    walker[w].state := Idle;
  end;
end;

-- A lookup that hits uses its way. A lookup that misses chooses the way that
-- its walk's fill will write.
ruleset w: WalkerId; s: SetId; t: TagId do
  rule "walker looks up the walk cache"
    walker[w].state = Idle
  ==>
  var hit: boolean;
  begin
    hit := false;
    for x: Way do
      if Holds(s, x, t) then
        hit := true;
        Use(s, x);
      end;
    end;
    if hit then
      walker[w].state := Walking;
      walker[w].set := s;
      walker[w].tag := t;
      walker[w].cached := true;
      walker[w].barred := false;
    else
      walker[w].barred := false;
      StartRead(w, s, t, false);
    end;
  end;
end;

-- A zero head is not written, and a refresh to a zero head removes the
-- bucket. A walk barred by a clear writes nothing.
ruleset w: WalkerId; zero: boolean do
  rule "memory returns the head"
    walker[w].state = HeadRead
  ==>
  var s: SetId;
  var x: Way;
  begin
    s := walker[w].set;
    x := walker[w].way;
    if walker[w].barred then
      if zero then
        Finish(w);
      else
        walker[w].state := Walking;
        walker[w].cached := false;
      end;
    elsif zero then
      if walker[w].refetch & Holds(s, x, walker[w].tag) then
        undefine cache[s][x];
        cache[s][x].valid := false;
      end;
      Finish(w);
    else
      if cache[s][x].valid & cache[s][x].tag != walker[w].tag
         & cache[s][Other(x)].valid & lastUse[s] = x & !walker[w].overtaken then
        error "a fill evicts the way used last in its set";
      end;
      cache[s][x].valid := true;
      cache[s][x].tag := walker[w].tag;
      Use(s, x);
      walker[w].state := Walking;
      walker[w].cached := false;
    end;
  end;
end;

-- A walk from a cached head that ends in a fault rereads the head. Its
-- lookup never hits and uses no way.
ruleset w: WalkerId; fault: boolean do
  rule "walk ends"
    walker[w].state = Walking
  ==>
  begin
    if fault & walker[w].cached then
      StartRead(w, walker[w].set, walker[w].tag, true);
    else
      Finish(w);
    end;
  end;
end;

-- An invalidation, a configuration update or the post-reset clear
rule "slice clears the walk cache"
  true
==>
begin
  for s: SetId do
    for x: Way do
      undefine cache[s][x];
      cache[s][x].valid := false;
    end;
    victim[s] := 0;
    lastUse[s] := 0;
  end;
  for w: WalkerId do
    if walker[w].state != Idle then
      walker[w].barred := true;
    end;
  end;
end;

invariant "the victim state of each set is the way used last in it"
  forall s: SetId do victim[s] = lastUse[s] end;
