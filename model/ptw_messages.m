-- Chitral-PTW message model

const
  TAGS: 3;
  WALKERS: 2;
  KEYS: 2;
  ENTRIES: 3;
  MERGE_SLOTS: 2;
  DOMAINS: 2;

type
  Tag: scalarset(TAGS);
  WalkerId: scalarset(WALKERS);
  Key: 0..KEYS-1;
  Entry: 0..ENTRIES-1;
  -- ENTRIES stands for the null pointer
  Pointer: 0..ENTRIES;
  Domain: 0..DOMAINS-1;

  Status: enum { StatusOk, TranslationFault };
  InvKind: enum { InvAll, InvDomain, InvPage };
  -- Covered means an invalidation issued after the unlink is running, and
  -- Revoked that it is done. Like the old, revoked, linked, early and
  -- oldConfig fields below, these states only serve the checks.
  EntryState: enum { Unused, Linked, Unlinked, Covered, Revoked };

  Port: record
    outstanding: boolean;
    key: Key;
  end;

  RequestState: enum { Free, Buffered, Walking };
  Request: record
    state: RequestState;
    walker: WalkerId;
  end;

  Completion: record
    valid: boolean;
    status: Status;
    entry: Entry;
    early: boolean;
  end;

  WalkerState: enum { Idle, CacheLookup, HeadRead, EntryRead, FillWait };
  Walker: record
    state: WalkerState;
    key: Key;
    entry: Pointer;
    cachedHead: boolean;
    stale: boolean;
    barred: boolean;
    linked: boolean;
  end;

  ReadKind: enum { HeadLine, EntryLine };
  Read: record
    valid: boolean;
    kind: ReadKind;
    address: Pointer;
  end;

  CacheLine: record
    valid: boolean;
    head: Pointer;
    oldConfig: boolean;
    barred: boolean;
    old: boolean;
    revoked: boolean;
  end;

  TlbEntry: record
    valid: boolean;
    entry: Entry;
    oldConfig: boolean;
  end;

  TlbFill: record
    valid: boolean;
    key: Key;
    entry: Entry;
  end;

var
  -- root port and requests
  port: array[Tag] of Port;
  request: array[Tag] of Request;
  completion: array[Tag] of Completion;

  -- slice
  tlb: array[Key] of TlbEntry;
  cache: CacheLine;
  walker: array[WalkerId] of Walker;
  read: array[WalkerId] of Read;
  tlbFill: array[WalkerId] of TlbFill;
  cacheFill: array[WalkerId] of CacheLine;

  -- table in memory, one bucket
  head: Pointer;
  next: array[Entry] of Pointer;
  entryState: array[Entry] of EntryState;

  -- invalidation
  invActive: boolean;
  invCleared: boolean;
  invKind: InvKind;
  invDomain: Domain;
  invKey: Key;

  -- configuration handshake and the STATUS flags that it drives
  cfgHold: boolean;
  cfgIdle: boolean;
  cfgBusy: boolean;
  -- The applied flag is kept only while the busy flag is set, so that it does
  -- not double the states between updates.
  applied: boolean;
  -- applied flag when CONFIG_APPLY was written, kept for the check
  appliedAtWrite: boolean;

function EntryKey(e: Entry): Key;
begin
  return e % KEYS;
end;

function DomainOf(k: Key): Domain;
begin
  return k;
end;

function InScope(kind: InvKind; d: Domain; page: Key; k: Key): boolean;
begin
  switch kind
  case InvAll:
    return true;
  case InvDomain:
    return DomainOf(k) = d;
  else
    return k = page;
  end;
end;

function Held(w: WalkerId): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: Tag do
    if request[t].state = Walking then
      if request[t].walker = w then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function Busy(w: WalkerId): boolean;
begin
  return walker[w].state != Idle;
end;

function KeyBusy(k: Key): boolean;
begin
  return exists w: WalkerId do Busy(w) & walker[w].key = k end;
end;

function PreviousUsed(e: Entry): boolean;
begin
  if e < KEYS then
    return true;
  end;
  return entryState[e - KEYS] != Unused;
end;

procedure ClearRead(w: WalkerId);
begin
  undefine read[w];
  read[w].valid := false;
end;

procedure SendRead(w: WalkerId; kind: ReadKind; address: Pointer);
begin
  if read[w].valid then
    error "second read from one walker";
  end;
  read[w].valid := true;
  read[w].kind := kind;
  if kind = EntryLine then
    read[w].address := address;
  end;
end;

procedure Complete(t: Tag; status: Status; e: Pointer; early: boolean);
begin
  if completion[t].valid then
    error "second completion for one request";
  end;
  completion[t].valid := true;
  completion[t].status := status;
  if status = StatusOk then
    completion[t].entry := e;
  end;
  completion[t].early := early;
  undefine request[t];
  request[t].state := Free;
end;

procedure FinishWalk(w: WalkerId; status: Status);
begin
  -- check that a walk finds an entry linked before it started
  if status = TranslationFault & walker[w].linked then
    error "walk missed an entry linked before it started";
  end;

  for t: Tag do
    if request[t].state = Walking then
      if request[t].walker = w then
        Complete(t, status, walker[w].entry, walker[w].barred);
      end;
    end;
  end;

  undefine walker[w];
  walker[w].state := Idle;
end;

procedure ClearCache();
begin
  undefine cache;
  cache.valid := false;
end;

startstate
begin
  for t: Tag do
    undefine port[t];
    port[t].outstanding := false;
    undefine request[t];
    request[t].state := Free;
    undefine completion[t];
    completion[t].valid := false;
  end;

  for k: Key do
    undefine tlb[k];
    tlb[k].valid := false;
  end;
  ClearCache();

  for w: WalkerId do
    undefine walker[w];
    walker[w].state := Idle;
    ClearRead(w);
    undefine tlbFill[w];
    tlbFill[w].valid := false;
    undefine cacheFill[w];
    cacheFill[w].valid := false;
  end;

  head := ENTRIES;
  for e: Entry do
    undefine next[e];
    entryState[e] := Unused;
  end;

  invActive := false;
  undefine invCleared;
  undefine invKind;
  undefine invDomain;
  undefine invKey;

  cfgHold := false;
  cfgIdle := false;
  cfgBusy := false;
  undefine applied;
  undefine appliedAtWrite;
end;

-- Root port

ruleset t: Tag do
  rule "root port takes a completion"
    completion[t].valid
  ==>
  begin
    if !port[t].outstanding then
      error "completion for a tag that is not outstanding";
    end;
    if completion[t].status = StatusOk then
      if EntryKey(completion[t].entry) != port[t].key then
        error "translation of another key";
      end;
      if entryState[completion[t].entry] = Revoked then
        error "translation removed by a completed invalidation";
      end;
    end;
    undefine completion[t];
    completion[t].valid := false;
    undefine port[t];
    port[t].outstanding := false;
  end;
end;

-- Lookup and miss check

-- Look up the TLB, then merge, buffer or allocate. A lookup that reads the
-- TLB before the invalidation has cleared it holds the invalidation's done.
procedure Lookup(t: Tag; w: WalkerId);
var k: Key;
begin
  k := port[t].key;
  if tlb[k].valid then
    if tlb[k].oldConfig then
      error "TLB hit on a translation of the old configuration";
    end;
    Complete(t, StatusOk, tlb[k].entry, invActive & !invCleared);
  elsif KeyBusy(k) then
    undefine request[t];
    request[t].state := Buffered;
    for x: WalkerId do
      if Busy(x) & walker[x].key = k then
        if !walker[x].stale & Held(x) <= MERGE_SLOTS then
          request[t].state := Walking;
          request[t].walker := x;
        end;
      end;
    end;
  elsif !Busy(w) then
    walker[w].state := CacheLookup;
    walker[w].key := k;
    walker[w].stale := false;
    walker[w].barred := false;
    walker[w].linked := exists e: Entry do entryState[e] = Linked & EntryKey(e) = k end;
    request[t].state := Walking;
    request[t].walker := w;
  else
    undefine request[t];
    request[t].state := Buffered;
  end;
end;

-- Pick the walker that a miss allocates. Other outcomes take w as the first free one.
function Chosen(k: Key; w: WalkerId): boolean;
begin
  if tlb[k].valid | KeyBusy(k) | !exists x: WalkerId do !Busy(x) end then
    return true;
  end;
  return !Busy(w);
end;

ruleset t: Tag; k: Key; w: WalkerId do
  rule "root port sends a request"
    !port[t].outstanding & !cfgHold & !cfgIdle & Chosen(k, w)
  ==>
  begin
    port[t].outstanding := true;
    port[t].key := k;
    Lookup(t, w);
  end;
end;

ruleset t: Tag; w: WalkerId do
  rule "miss buffer replays a request"
    request[t].state = Buffered
    & (exists x: WalkerId do !Busy(x) end | !KeyBusy(port[t].key))
    & Chosen(port[t].key, w)
  ==>
  begin
    Lookup(t, w);
  end;
end;

-- Walkers

ruleset w: WalkerId do
  rule "walker looks up the walk cache"
    walker[w].state = CacheLookup
    & !(invActive & !invCleared)
  ==>
  begin
    if cache.valid then
      if cache.revoked then
        error "walk cache holds a head read before a completed invalidation";
      end;
      if cache.oldConfig then
        error "walk cache holds a head of the old configuration";
      end;
      walker[w].cachedHead := true;
      walker[w].entry := cache.head;
      walker[w].state := EntryRead;
      SendRead(w, EntryLine, cache.head);
    else
      walker[w].cachedHead := false;
      walker[w].state := HeadRead;
      SendRead(w, HeadLine, ENTRIES);
    end;
  end;
end;

ruleset w: WalkerId do
  -- Memory samples the table when the beat returns. A walker takes no beat
  -- while its walk-cache fill is pending, so it never frees or sends a second
  -- fill before the first is written.
  rule "memory returns a read to the walker"
    read[w].valid & !cacheFill[w].valid
  ==>
  var kind: ReadKind;
  var address: Pointer;
  begin
    kind := read[w].kind;
    if kind = EntryLine then
      address := read[w].address;
    end;
    ClearRead(w);

    switch walker[w].state
    case HeadRead:
      if kind != HeadLine then
        error "entry returned for a head read";
      end;
      if head = ENTRIES then
        FinishWalk(w, TranslationFault);
      else
        -- send the head to the walk cache unless an invalidation barred this walk
        if !walker[w].barred then
          if cacheFill[w].valid then
            error "second walk-cache fill from one walker";
          end;
          cacheFill[w].valid := true;
          cacheFill[w].head := head;
          cacheFill[w].oldConfig := false;
          cacheFill[w].barred := false;
          cacheFill[w].old := false;
          cacheFill[w].revoked := false;
        end;
        walker[w].entry := head;
        walker[w].state := EntryRead;
        SendRead(w, EntryLine, head);
      end;

    case EntryRead:
      if kind != EntryLine then
        error "head returned for an entry read";
      end;
      if EntryKey(address) = walker[w].key then
        if walker[w].stale then
          FinishWalk(w, StatusOk);
        else
          tlbFill[w].valid := true;
          tlbFill[w].key := walker[w].key;
          tlbFill[w].entry := address;
          walker[w].state := FillWait;
        end;
      elsif next[address] = ENTRIES then
        -- reread the head once after a walk from a cached head ends empty
        if walker[w].cachedHead then
          walker[w].cachedHead := false;
          walker[w].state := HeadRead;
          SendRead(w, HeadLine, ENTRIES);
        else
          undefine walker[w].entry;
          FinishWalk(w, TranslationFault);
        end;
      else
        walker[w].entry := next[address];
        SendRead(w, EntryLine, next[address]);
      end;

    else
      error "read return to a walker that is not reading";
    end;
  end;
end;

ruleset w: WalkerId do
  rule "lookup writes a TLB fill"
    tlbFill[w].valid
  ==>
  begin
    if walker[w].state != FillWait then
      error "TLB fill from a walker that is not filling";
    end;
    if !walker[w].stale then
      tlb[tlbFill[w].key].valid := true;
      tlb[tlbFill[w].key].entry := tlbFill[w].entry;
      tlb[tlbFill[w].key].oldConfig := false;
    end;
    undefine tlbFill[w];
    tlbFill[w].valid := false;
    FinishWalk(w, StatusOk);
  end;

  rule "walk cache writes a fill"
    cacheFill[w].valid
  ==>
  begin
    if !cacheFill[w].barred then
      cache.valid := true;
      cache.head := cacheFill[w].head;
      cache.oldConfig := false;
      cache.old := cacheFill[w].old;
      cache.revoked := cacheFill[w].revoked;
    end;
    undefine cacheFill[w];
    cacheFill[w].valid := false;
  end;
end;

-- Software edits the table

ruleset e: Entry do
  rule "software links an entry at the bucket head"
    entryState[e] = Unused
    & PreviousUsed(e)
    & !exists x: Entry do entryState[x] = Linked & EntryKey(x) = EntryKey(e) end
  ==>
  begin
    next[e] := head;
    head := e;
    entryState[e] := Linked;
  end;

  rule "software unlinks an entry"
    entryState[e] = Linked
    & !exists x: Entry do entryState[x] = Unlinked end
  ==>
  begin
    if head = e then
      head := next[e];
    else
      for x: Entry do
        if entryState[x] = Linked then
          if next[x] = e then
            next[x] := next[e];
          end;
        end;
      end;
    end;
    entryState[e] := Unlinked;

    -- release walks of this key from finding it
    for w: WalkerId do
      if Busy(w) & walker[w].key = EntryKey(e) then
        walker[w].linked := false;
      end;
    end;
  end;
end;

-- Invalidation

-- The register port completes one command before it takes the next, so an
-- invalidation and a configuration update never overlap.
ruleset kind: InvKind; d: Domain; k: Key do
  rule "slice applies an invalidation"
    !invActive & !cfgBusy
    & (kind = InvAll -> (d = 0 & k = 0))
    & (kind = InvDomain -> (d = 1 & k = 1))
    & (kind = InvPage -> (d = 0 & k = 0))
  ==>
  begin
    invActive := true;
    invCleared := false;
    invKind := kind;
    invDomain := d;
    invKey := k;
    for e: Entry do
      if entryState[e] = Unlinked & InScope(kind, d, k, EntryKey(e)) then
        entryState[e] := Covered;
      end;
    end;

    -- bar every walk in flight, and make matching walks stale
    for w: WalkerId do
      if Busy(w) then
        walker[w].barred := true;
        walker[w].stale := InScope(kind, d, k, walker[w].key);
      end;
      if cacheFill[w].valid then
        cacheFill[w].barred := true;
        cacheFill[w].old := true;
      end;
    end;
    if cache.valid then
      cache.old := true;
    end;

    -- hold done for completions already queued
    for t: Tag do
      if completion[t].valid then
        completion[t].early := true;
      end;
    end;
  end;
end;

rule "slice clears the TLB and the walk cache"
  invActive & !invCleared
==>
begin
  for k: Key do
    if InScope(invKind, invDomain, invKey, k) then
      undefine tlb[k];
      tlb[k].valid := false;
    end;
  end;
  ClearCache();
  invCleared := true;
end;

rule "slice reports the invalidation done"
  invActive & invCleared
  & !exists w: WalkerId do Busy(w) & walker[w].barred end
  & !exists t: Tag do completion[t].valid & completion[t].early end
==>
begin
  invActive := false;
  undefine invCleared;
  undefine invKind;
  undefine invDomain;
  undefine invKey;

  -- revoke what the invalidation covered
  for e: Entry do
    if entryState[e] = Covered then
      entryState[e] := Revoked;
    end;
  end;
  if cache.valid & cache.old then
    cache.revoked := true;
  end;
  for w: WalkerId do
    if cacheFill[w].valid & cacheFill[w].old then
      cacheFill[w].revoked := true;
    end;
  end;
end;

-- Configuration update

-- The applied flag can be either value when CONFIG_APPLY is written: 0 after a
-- core reset, else 1.
ruleset before: boolean do
  rule "spine holds the slice for a configuration update"
    !cfgBusy & !invActive
  ==>
  begin
    cfgHold := true;
    cfgBusy := true;
    applied := before;
    appliedAtWrite := before;
  end;
end;

rule "slice reports idle"
  cfgHold & !cfgIdle
  & !exists t: Tag do request[t].state != Free | completion[t].valid end
  & !exists w: WalkerId do
      Busy(w) | read[w].valid | tlbFill[w].valid | cacheFill[w].valid
    end
==>
begin
  cfgIdle := true;
end;

rule "spine loads the configuration"
  cfgHold & cfgIdle
==>
begin
  -- mark what the old configuration left for the slice to clear
  for k: Key do
    if tlb[k].valid then
      tlb[k].oldConfig := true;
    end;
  end;
  if cache.valid then
    cache.oldConfig := true;
  end;
  cfgHold := false;
end;

rule "slice clears the TLB and the walk cache and resumes"
  !cfgHold & cfgIdle
==>
begin
  for k: Key do
    undefine tlb[k];
    tlb[k].valid := false;
  end;
  ClearCache();
  cfgIdle := false;
end;

-- The spine clears the busy flag and sets the applied flag at one edge, once
-- the slice has lowered its idle. Requests are taken again from the edge
-- before.
rule "spine ends the configuration update"
  cfgBusy & !cfgHold & !cfgIdle
==>
begin
  applied := true;
  cfgBusy := false;

  -- leave the update's flags behind
  undefine applied;
  undefine appliedAtWrite;
end;

-- Properties

invariant "two walkers never hold one key"
  forall w1: WalkerId do forall w2: WalkerId do
    (w1 != w2 & Busy(w1) & Busy(w2)) -> walker[w1].key != walker[w2].key
  end end;

invariant "a walker holds at most the starter and its merge slots"
  forall w: WalkerId do Held(w) <= MERGE_SLOTS + 1 end;

invariant "the applied flag keeps its value until the busy flag clears"
  cfgBusy -> applied = appliedAtWrite;

liveness "every request completes"
  forall t: Tag do !port[t].outstanding end;
