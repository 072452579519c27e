-- SIZES

const
  HOST_COUNT: 2;
  SET_COUNT: 2;                   -- one bank, region line k lies in set k
  ENTRY_COUNT: 2;
  HOST_REQUESTS: 2;               -- requests host 0 may start
  SECOND_HOST_REQUESTS: 2;        -- requests host 1 may start
  REDIRECT_HOLD: 3;               -- cycles the redirect stays on after the last commit
  COPY: HOST_COUNT;               -- requester index of the copy engine

type
  HostId: 0..HOST_COUNT-1;
  Requester: 0..HOST_COUNT;
  SetId: 0..SET_COUNT-1;
  EntryId: 0..ENTRY_COUNT-1;
  EntryCount: 0..ENTRY_COUNT;
  Position: 0..SET_COUNT;
  QueueIndex: 0..HOST_COUNT;
  QueueLength: 0..HOST_COUNT+1;
  Passes: array[Requester] of boolean;

  Where: enum { Source, Destination, Other };   -- the lines of one set
  Kind: enum { KRead, KWrite, KWriteBack, KCopy };
  PortState: enum { PIdle, PNew, PReturning, PRetry, PReleased, PInFlight, PEntry };
  WayState: enum { WInvalid, WHeld, WPending };
  CopyState: enum { YNone, YEntry, YReady, YRead, YDone };
  ClaimState: enum { CNone, COpen, CKept };     -- CKept: the order has stood at the claim with its need available

  Request: record
    valid: boolean;
    kind: Kind;
    set: SetId;
    region: boolean;              -- in the moving region, else the set's other line
    newDecode: boolean;           -- decoded by the committed decoders
    released: boolean;            -- carries the index of its own entry
    target: Where;                -- chosen at C2
    reserve: EntryCount;          -- entries reserved at C2
    claiming: boolean;            -- passed C2 while its requester's claim was open
  end;

  Port: record
    state: PortState;
    kind: Kind;
    set: SetId;
    region: boolean;
    released: boolean;            -- keeps its entry index across retries
  end;

  Way: record
    state: WayState;
    tag: Where;
    holder: HostId;
  end;

  Entry: record
    valid: boolean;
    set: SetId;
    tag: Where;
    owner: Requester;
    victim: boolean;
    newLine: boolean;
    answered: boolean;
    released: boolean;
  end;

-- STATE

var
  port: array[HostId] of Port;
  started: array[HostId] of 0..HOST_REQUESTS;
  holds: array[HostId] of array[SetId] of boolean;
  holdTag: array[HostId] of array[SetId] of Where;
  c1: array[HostId] of Request;
  c2: array[Requester] of Request;
  c3: Request;
  c4: Request;
  c3Who: Requester;
  c4Who: Requester;
  c5Write: boolean;                         -- C5 writes the bank this cycle
  priority: Requester;                      -- bank arbitration pointer
  rotate: Requester;                        -- first in the capacity order
  nextHost: HostId;                         -- where the hosts' round robin of claims starts
  copyLast: boolean;                        -- the copy engine had the last claim
  turnCopy: boolean;                        -- the order last went to the copy engine's claim (check only)
  lastHost: HostId;                         -- the host whose claim the order last went to (check only)
  claim: array[Requester] of ClaimState;
  copyBlocked: boolean;                     -- the copy line was parked on a tracker match in the cycle before
  moveStarted: boolean;                     -- the copy engine presents lines from the second cycle
  refusedQueue: array[QueueIndex] of Requester;   -- requesters held back, oldest first
  refusedLength: QueueLength;
  queueFull: boolean;                       -- the issue queue has no room this cycle
  starving: array[Requester] of boolean;    -- the requester holds a place in the bank's queue
  placeNew: array[Requester] of boolean;    -- its place names a new request
  passedOver: array[Requester] of array[Requester] of boolean;  -- others that passed since it first failed
  way: array[SetId] of Way;
  tracker: array[EntryId] of Entry;
  watermark: Position;
  issue: Position;
  copyState: array[SetId] of CopyState;
  copyRead: array[SetId] of boolean;        -- the copy's source read has passed C2
  committed: array[HostId] of boolean;
  redirect: boolean;
  redirectCount: 0..REDIRECT_HOLD;

-- HELPERS

procedure Empty(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

function FreeEntries(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: EntryId do
    if !tracker[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- Wide enough for a seeded fault that reserves beyond the entries, so that the
-- fault reaches the check at C4 rather than this sum.
function Reserved(): 0..2 * ENTRY_COUNT;
var n: 0..2 * ENTRY_COUNT;
begin
  n := 0;
  if c3.valid then n := n + c3.reserve; endif;
  if c4.valid then n := n + c4.reserve; endif;
  return n;
end;

function Need(r: Request): EntryCount;
begin
  if r.released then return 0; endif;
  switch r.kind
  case KRead: return 2;
  case KWrite, KCopy: return 1;
  else return 0;
  endswitch;
end;

function OwnEntry(e: EntryId; who: Requester): boolean;
begin
  return tracker[e].valid & tracker[e].owner = who & !tracker[e].victim;
end;

function RequestLimit(h: HostId): 0..HOST_REQUESTS;
begin
  if h = 0 then return HOST_REQUESTS; endif;
  return SECOND_HOST_REQUESTS;
end;

function IsHolder(h: HostId; s: SetId; t: Where): boolean;
begin
  return holds[h][s] & holdTag[h][s] = t;
end;

-- C2 STEERING

-- The watermark, issue pointer and done bits are those of this cycle.
function Steer(r: Request): Where;
begin
  if r.kind = KCopy then return Source; endif;
  if !r.region then return Other; endif;
  if r.newDecode then return Destination; endif;
  if !redirect then return Source; endif;
  if r.set < watermark then return Destination; endif;
  if r.set >= issue then return Source; endif;
  if copyState[r.set] = YDone then return Destination; endif;
  if r.kind = KWriteBack then return Source; endif;
  return Other;                             -- in flight, which C2Clear tests first
end;

function InFlight(r: Request): boolean;
begin
  return r.kind != KCopy & r.region & !r.newDecode & redirect
         & r.set >= watermark & r.set < issue
         & copyState[r.set] != YDone & r.kind != KWriteBack;
end;

-- A released request goes to the line of its own entry and is not steered again.
function EntryTarget(who: Requester; s: SetId): Where;
var t: Where;
begin
  undefine t;
  for e: EntryId do
    if OwnEntry(e, who) & tracker[e].set = s then t := tracker[e].tag; endif;
  endfor;
  return t;
end;

function Target(who: Requester; r: Request): Where;
begin
  if r.released then return EntryTarget(who, r.set); endif;
  return Steer(r);
end;

function TrackerBlocks(who: Requester; r: Request; t: Where): boolean;
begin
  for e: EntryId do
    if tracker[e].valid & tracker[e].set = r.set & tracker[e].tag = t then
      if !(r.released & OwnEntry(e, who))
         & !(r.kind = KWriteBack & who != COPY & IsHolder(who, r.set, t)) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function SetBusy(s: SetId): boolean;
begin
  return (c3.valid & c3.set = s) | (c4.valid & c4.set = s);
end;

-- BANK READ

-- The bank picks its reader before the C2 decision, so a winner that C2 parks
-- has its read discarded.
function BankReads(who: Requester): boolean;
begin
  return c2[who].valid & !SetBusy(c2[who].set) & !c5Write;
end;

function Queued(who: Requester): boolean;
begin
  return exists i: QueueIndex do i < refusedLength & refusedQueue[i] = who end;
end;

-- Released requests and write-backs go ahead of new ones. While the bank's
-- queue holds a requester, only the first one may be read.
function FirstGroup(who: Requester): boolean;
begin
  return c2[who].released | c2[who].kind = KWriteBack;
end;

function BankAllows(who: Requester): boolean;
begin
  if refusedLength > 0 then
    return refusedQueue[0] = who;
  endif;
  return true;
end;

function Contender(who: Requester): boolean;
begin
  if !BankReads(who) | !BankAllows(who) then return false; endif;
  if FirstGroup(who) then return true; endif;
  return !exists q: Requester do
            c2[q].valid & BankAllows(q) & FirstGroup(q)
          end;
end;

procedure Dequeue(who: Requester);
var j: QueueLength;
begin
  j := 0;
  for i: QueueIndex do
    if i < refusedLength & refusedQueue[i] != who then
      refusedQueue[j] := refusedQueue[i];
      j := j + 1;
    endif;
  endfor;
  for i: QueueIndex do
    if i >= j then undefine refusedQueue[i]; endif;
  endfor;
  refusedLength := j;
end;

-- Checks of one requester but the bank and capacity. A released request is
-- compared with no entry, since only its own can hold its line.
function C2Clear(who: Requester): boolean;
var t: Where;
begin
  if !c2[who].valid then return false; endif;
  if !c2[who].released then
    if InFlight(c2[who]) then return false; endif;
    t := Steer(c2[who]);
    if TrackerBlocks(who, c2[who], t) then return false; endif;
  endif;
  return !SetBusy(c2[who].set);
end;

-- CAPACITY

-- In the cycle after a tracker match the copy line is not a claimant.
function Claimant(q: Requester): boolean;
begin
  return c2[q].valid & Need(c2[q]) > 0 & !(q = COPY & copyBlocked);
end;

function OrderPlace(q: Requester): Requester;
begin
  return (q + HOST_COUNT + 1 - rotate) % (HOST_COUNT + 1);
end;

-- The order stands at rotate while it names a requester with an open claim.
function Token(): boolean;
begin
  return claim[rotate] != CNone;
end;

-- A host has one request at a time, so its request at C2 is its claiming slot.
-- Fewer than ten entries are ever available at this size, so only the first
-- claimant in the order may reserve.
function CapacityOk(who: Requester): boolean;
var spare: 0..2;
begin
  if Need(c2[who]) = 0 then return true; endif;
  if !Claimant(who) then return false; endif;
  if exists q: Requester do
       q != who & Claimant(q) & OrderPlace(q) < OrderPlace(who)
     end then
    return false;
  endif;
  spare := 0;
  if Token() & rotate != who & !(rotate = COPY & copyBlocked) then spare := 2; endif;
  return Need(c2[who]) + spare + Reserved() <= FreeEntries();
end;

function C2Passes(who: Requester): boolean;
begin
  if !C2Clear(who) then return false; endif;
  if !CapacityOk(who) then return false; endif;
  if queueFull then return false; endif;
  return !c5Write;
end;

function MatchOrWindow(who: Requester): boolean;
begin
  if c2[who].released then return false; endif;
  return InFlight(c2[who]) | TrackerBlocks(who, c2[who], Steer(c2[who]));
end;

-- A request may hold a place unless C2 parks it on a match, the window or
-- capacity, since those waits can need the bank's other requests.
function Keeps(who: Requester): boolean;
begin
  if c2[who].released then return true; endif;
  if MatchOrWindow(who) then return false; endif;
  return CapacityOk(who);
end;

procedure Enqueue(who: Requester);
begin
  refusedQueue[refusedLength] := who;
  refusedLength := refusedLength + 1;
  placeNew[who] := !FirstGroup(who);
end;

-- A request that does not pass and may hold a place queues its requester. A
-- released line of the copy engine that replaced a queued new line moves its
-- place to the tail (a host has one request at a time here). A requester
-- leaves when its request passes or may no longer hold the place. The bound
-- is counted from a request's first failure until it passes or gives up.
procedure RecordPass(found: boolean; winner: Requester; passes: Passes);
begin
  if found & refusedLength > 0 then
    assert winner = refusedQueue[0] "bank read only for the first queued requester";
  endif;
  if found & c2[winner].released & !passes[winner] then
    assert queueFull "released request parked after its read only for queue room";
  endif;

  -- the bound check: while a request waits with a place, each other requester
  -- passes at its bank at most once
  for q: Requester do
    if starving[q] & found & passes[winner] & winner != q then
      assert !passedOver[q][winner] "queued request passes within its bound";
      passedOver[q][winner] := true;
    endif;
  endfor;
  for q: Requester do
    if c2[q].valid & (passes[q] | !Keeps(q)) then
      if Queued(q) then
        Dequeue(q);
        placeNew[q] := false;
      endif;
      starving[q] := false;
      for o: Requester do passedOver[q][o] := false; endfor;
    endif;
  endfor;
  for q: Requester do
    if c2[q].valid & !passes[q] & Keeps(q) then
      if !Queued(q) then
        Enqueue(q);
      elsif placeNew[q] & FirstGroup(q) then
        Dequeue(q);
        Enqueue(q);
        for o: Requester do passedOver[q][o] := false; endfor;
      endif;
      starving[q] := true;
    endif;
  endfor;
end;

-- CLAIMS

-- Most entries that a request of the requester needs.
function MostNeed(q: Requester): EntryCount;
begin
  if q = COPY then return 1; endif;
  return 2;
end;

-- A request that capacity refuses, and that is not parked on a match or the
-- window, opens its requester's claim. The claim closes at the C4 decision of
-- a request that passed C2 while it was open, or when a host's request is
-- parked on a match or the window. In every cycle that ends with no open claim
-- at it, the order goes to the next claim that was open in that cycle, the copy
-- engine's and the hosts' in turn and the hosts in round robin, or moves on by
-- one when there is none.
procedure UpdateClaims(passes: Passes);
var next: array[Requester] of boolean;
    other: array[Requester] of boolean;
    moving: boolean;
    picked: boolean;
    h: HostId;
begin
  for q: Requester do other[q] := claim[q] != CNone & q != rotate; endfor;

  -- the check: from the first cycle in which the order stands at a claim with
  -- the claimant's need available, the claiming request has capacity at every
  -- try until it passes. The cycle after a copy match lets the others reserve
  -- with no spare, so the copy engine's claim starts over.
  for q: Requester do
    if passes[q] | (q = COPY & copyBlocked) then
      if claim[q] = CKept then claim[q] := COpen; endif;
    elsif claim[q] = COpen & rotate = q & Reserved() + MostNeed(q) <= FreeEntries() then
      claim[q] := CKept;
    endif;
    if claim[q] = CKept & Claimant(q) then
      assert CapacityOk(q) "claiming request keeps its capacity";
    endif;
  endfor;

  for q: Requester do
    if claim[q] = CNone then
      next[q] := c2[q].valid & !CapacityOk(q) & !MatchOrWindow(q);
    else
      next[q] := !(q != COPY & c2[q].valid & Need(c2[q]) > 0 & MatchOrWindow(q))
               & !(c4.valid & c4Who = q & c4.claiming);
    endif;
  endfor;
  copyBlocked := c2[COPY].valid & MatchOrWindow(COPY);
  for q: Requester do
    if !next[q] then
      claim[q] := CNone;
    elsif claim[q] = CNone then
      claim[q] := COpen;
    endif;
  endfor;
  moving := !next[rotate];
  if moving then
    if other[COPY] & (!copyLast | !exists o: HostId do other[o] end) then
      rotate := COPY;
      copyLast := true;
    elsif exists o: HostId do other[o] end then
      picked := false;
      for step: HostId do
        h := (nextHost + step) % HOST_COUNT;
        if !picked & other[h] then
          picked := true;
          rotate := h;
          nextHost := (h + 1) % HOST_COUNT;
          copyLast := false;
        endif;
      endfor;
    else
      rotate := (rotate + 1) % (HOST_COUNT + 1);
    endif;
  endif;

  -- the check: while claims of both kinds are open, the order goes to the kind
  -- that it did not go to last, and it takes the hosts' claims in round robin
  if moving & other[rotate] then
    if other[COPY] & exists o: HostId do other[o] end then
      assert (rotate = COPY) != turnCopy "order takes the copy engine's and the hosts' claims in turn";
    endif;
    if rotate != COPY then
      assert forall o: HostId do
               other[o] -> (o + HOST_COUNT - lastHost - 1) % HOST_COUNT
                           >= (rotate + HOST_COUNT - lastHost - 1) % HOST_COUNT
             end "order takes the hosts' claims in round robin";
      lastHost := rotate;
    endif;
    turnCopy := rotate = COPY;
  endif;
end;

-- C4 DECISION

procedure Allocate(s: SetId; t: Where; owner: Requester; victim: boolean; newLine: boolean);
var done: boolean;
begin
  done := false;
  for e: EntryId do
    if !done & !tracker[e].valid then
      done := true;
      tracker[e].valid := true;
      tracker[e].set := s;
      tracker[e].tag := t;
      tracker[e].owner := owner;
      tracker[e].victim := victim;
      tracker[e].newLine := newLine;
      tracker[e].answered := newLine;
      tracker[e].released := false;
    endif;
  endfor;
  assert done "no free tracker entry at C4";
end;

-- The copy engine can own the entries of both lines, so only the entry of
-- the released request's set is freed.
procedure FreeOwn(who: Requester; s: SetId);
begin
  for e: EntryId do
    if OwnEntry(e, who) & tracker[e].set = s then
      undefine tracker[e];
      tracker[e].valid := false;
    endif;
  endfor;
end;

procedure Complete(h: HostId);
begin
  port[h].state := PIdle;
  undefine port[h].kind;
  undefine port[h].set;
  undefine port[h].region;
  port[h].released := false;
end;

procedure Decide(who: Requester; r: Request);
var w: Way;
begin
  w := way[r.set];

  -- no other request may reach a line held by an entry
  for e: EntryId do
    if tracker[e].valid & tracker[e].set = r.set & tracker[e].tag = r.target then
      assert (r.released & OwnEntry(e, who))
             | (r.kind = KWriteBack & who != COPY & IsHolder(who, r.set, r.target))
             "request reaches a line held by another entry";
    endif;
  endfor;

  if r.kind = KCopy then
    if r.released then
      FreeOwn(COPY, r.set);
      undefine way[r.set];
      way[r.set].state := WInvalid;
      copyRead[r.set] := true;
      copyState[r.set] := YRead;
    elsif w.state = WHeld & w.tag = Source then
      Allocate(r.set, Source, COPY, false, false);
      way[r.set].state := WPending;
      copyState[r.set] := YEntry;
    else
      copyRead[r.set] := true;
      copyState[r.set] := YRead;
    endif;
    return;
  endif;

  if r.released then
    FreeOwn(who, r.set);
    if r.kind = KRead then
      assert way[r.set].state = WPending & way[r.set].tag = r.target
             "released read lost its pending way";
      way[r.set].state := WHeld;
      way[r.set].holder := who;
      holds[who][r.set] := true;
      holdTag[who][r.set] := r.target;
    else
      undefine way[r.set];
      way[r.set].state := WInvalid;
    endif;
    Complete(who);
    return;
  endif;

  switch r.kind
  case KWriteBack:
    if w.state = WHeld & w.tag = r.target & w.holder = who then
      undefine way[r.set];
      way[r.set].state := WInvalid;
    endif;
    holds[who][r.set] := false;
    undefine holdTag[who][r.set];
    Complete(who);

  case KWrite:
    if w.state = WHeld & w.tag = r.target & w.holder != who then
      Allocate(r.set, r.target, who, false, false);
      way[r.set].state := WPending;
      port[who].state := PEntry;
    else
      Complete(who);
    endif;

  case KRead:
    if w.state = WHeld & w.tag = r.target then
      if w.holder = who then
        Complete(who);
      else
        Allocate(r.set, r.target, who, false, false);
        way[r.set].state := WPending;
        port[who].state := PEntry;
      endif;
    elsif w.state = WInvalid then
      way[r.set].state := WHeld;
      way[r.set].tag := r.target;
      way[r.set].holder := who;
      holds[who][r.set] := true;
      holdTag[who][r.set] := r.target;
      Complete(who);
    elsif w.state = WPending then
      port[who].state := PReturning;        -- no way to take: parked at C4
    else
      -- eviction: the victim entry and the entry that holds the new line
      Allocate(r.set, w.tag, who, true, false);
      Allocate(r.set, r.target, who, false, true);
      way[r.set].state := WPending;
      way[r.set].tag := r.target;
      undefine way[r.set].holder;
      port[who].state := PEntry;
    endif;
  endswitch;
end;

-- START STATE

startstate
begin
  for h: HostId do
    Complete(h);
    started[h] := 0;
    for s: SetId do
      holds[h][s] := false;
      undefine holdTag[h][s];
    endfor;
    Empty(c1[h]);
    committed[h] := false;
  endfor;
  for q: Requester do Empty(c2[q]); endfor;
  Empty(c3);
  Empty(c4);
  undefine c3Who;
  undefine c4Who;
  c5Write := false;
  priority := 0;
  rotate := 0;
  nextHost := 0;
  copyLast := false;
  turnCopy := false;
  lastHost := HOST_COUNT - 1;
  for q: Requester do claim[q] := CNone; endfor;
  copyBlocked := false;
  moveStarted := false;
  for i: QueueIndex do undefine refusedQueue[i]; endfor;
  refusedLength := 0;
  queueFull := false;
  for q: Requester do
    starving[q] := false;
    placeNew[q] := false;
    for o: Requester do passedOver[q][o] := false; endfor;
  endfor;
  for s: SetId do
    undefine way[s];
    way[s].state := WInvalid;
    copyState[s] := YNone;
    copyRead[s] := false;
  endfor;
  for e: EntryId do
    undefine tracker[e];
    tracker[e].valid := false;
  endfor;
  watermark := 0;
  issue := 0;
  redirect := true;
  redirectCount := 0;
end;

-- ENVIRONMENT

-- Only host 1 reads the line outside the region, and only in set 0. Only
-- host 0 writes, and only to region lines. Host 1 commits after host 0. These
-- limits keep the run within its time.
ruleset h: HostId; s: SetId; region: boolean do

  rule "host offers read"
    port[h].state = PIdle & started[h] < RequestLimit(h) & !holds[h][s]
    & (region | (h = 1 & s = 0))
  ==>
    started[h] := started[h] + 1;
    port[h].state := PNew;
    port[h].kind := KRead;
    port[h].set := s;
    port[h].region := region;
  end;

  rule "host offers write"
    port[h].state = PIdle & started[h] < RequestLimit(h)
    & !holds[h][s] & region & h = 0
  ==>
    started[h] := started[h] + 1;
    port[h].state := PNew;
    port[h].kind := KWrite;
    port[h].set := s;
    port[h].region := region;
  end;

end;

ruleset h: HostId; s: SetId do
  rule "host offers write-back"
    port[h].state = PIdle & holds[h][s]
  ==>
    port[h].state := PNew;
    port[h].kind := KWriteBack;
    port[h].set := s;
    port[h].region := holdTag[h][s] != Other;
  end;
end;

ruleset h: HostId do

  rule "host commits"
    watermark = SET_COUNT & !committed[h]
    & forall o: HostId do o < h -> committed[o] end
  ==>
    committed[h] := true;
    if forall o: HostId do committed[o] end then
      redirectCount := REDIRECT_HOLD;
    endif;
  end;

end;

-- Holders answer at any time, but a holder with a write-back under way
-- answers only after it. The holder of the line loses it.
ruleset e: EntryId do
  rule "holders answer"
    tracker[e].valid & !tracker[e].answered
    & forall h: HostId do
        IsHolder(h, tracker[e].set, tracker[e].tag)
        -> !(port[h].state != PIdle & port[h].kind = KWriteBack)
      end
  ==>
    tracker[e].answered := true;
    for h: HostId do
      if IsHolder(h, tracker[e].set, tracker[e].tag) then
        holds[h][tracker[e].set] := false;
        undefine holdTag[h][tracker[e].set];
      endif;
    endfor;
  end;
end;

-- The issue queue may lack room in any cycle, which covers every pattern of
-- room that the channel can give. To keep the state count down, it lacks room
-- for one cycle at a time, and only in a cycle in which a released request
-- would otherwise be read and pass.
rule "issue queue full this cycle"
  !queueFull
  & exists q: Requester do
      c2[q].valid & c2[q].released & Contender(q) & C2Passes(q)
    end
==>
  queueFull := true;
end;

ruleset s: SetId do
  rule "destination write accepted"
    copyState[s] = YRead
  ==>
    copyState[s] := YDone;
  end;
end;

-- CLOCK

function Busy(): boolean;
begin
  return (exists h: HostId do port[h].state != PIdle | c1[h].valid end)
         | (exists q: Requester do c2[q].valid end)
         | c3.valid | c4.valid | issue < SET_COUNT | watermark < SET_COUNT
         | (exists e: EntryId do tracker[e].valid end)
         | redirectCount > 0 | c5Write;
end;

rule "clock"
  Busy()
==>
var winner: Requester;
    found: boolean;
    contenders: 0..HOST_COUNT+1;
    passes: Passes;
    claimOpen: Passes;
    next4: Request;
    next4Who: Requester;
    wmNext: Position;
    ipNext: Position;
    nextC2: array[Requester] of Request;
    load: boolean;
begin
  -- Bank read by rotating priority, then the C2 decision against this
  -- cycle's tables. Only the winner can pass.
  found := false;
  undefine winner;
  contenders := 0;
  for i := 0 to HOST_COUNT do
    if Contender((priority + i) % (HOST_COUNT + 1)) then
      contenders := contenders + 1;
      if !found then
        found := true;
        winner := (priority + i) % (HOST_COUNT + 1);
      endif;
    endif;
  endfor;
  for q: Requester do
    passes[q] := found & q = winner & C2Passes(q);
  endfor;
  RecordPass(found, winner, passes);
  for q: Requester do claimOpen[q] := claim[q] != CNone; endfor;
  UpdateClaims(passes);

  -- C4 decision, then the directory write at C5
  c5Write := c4.valid;
  if c4.valid then
    Decide(c4Who, c4);
  endif;

  -- C3 moves to C4
  next4 := c3;
  if c3.valid then next4Who := c3Who; else undefine next4Who; endif;

  -- C2 winner moves to C3, the rest are parked
  Empty(c3);
  undefine c3Who;
  ipNext := issue;
  for q: Requester do
    if c2[q].valid then
      if passes[q] then
        c3 := c2[q];
        c3.target := Target(q, c2[q]);
        c3.reserve := Need(c2[q]);
        c3.claiming := claimOpen[q] & Need(c2[q]) > 0;
        c3Who := q;
        assert c3.target != Destination | copyState[c3.set] = YDone | c3.set < watermark
               "request steered to a destination line that is not yet written";
        assert c3.target != Source | !c3.region | !copyRead[c3.set]
               "request steered to a source line that is already copied";
        if q = COPY & !c2[q].released then ipNext := issue + 1; endif;
        if q = COPY & c2[q].released then copyState[c2[q].set] := YEntry; endif;
      elsif q != COPY then
        port[q].state := PReturning;
      endif;
    endif;
  endfor;
  if contenders > 1 then priority := (winner + 1) % (HOST_COUNT + 1); endif;
  c4 := next4;
  if next4.valid then c4Who := next4Who; else undefine c4Who; endif;

  -- The copy engine presents a released line first, else the line at its
  -- issue pointer. A line that waited is simply presented again. The first
  -- line waits one cycle, so that a host's first read can take it ahead of the
  -- copy and both lines can be owned.
  for q: Requester do Empty(nextC2[q]); endfor;
  for s: SetId do
    if copyState[s] = YReady & !nextC2[COPY].valid then
      nextC2[COPY].valid := true;
      nextC2[COPY].kind := KCopy;
      nextC2[COPY].set := s;
      nextC2[COPY].region := true;
      nextC2[COPY].newDecode := false;
      nextC2[COPY].released := true;
    endif;
  endfor;
  if !nextC2[COPY].valid & ipNext < SET_COUNT & moveStarted then
    nextC2[COPY].valid := true;
    nextC2[COPY].kind := KCopy;
    nextC2[COPY].set := ipNext;
    nextC2[COPY].region := true;
    nextC2[COPY].newDecode := false;
    nextC2[COPY].released := false;
  endif;

  -- C1 moves to C2, the host port loads C1
  for h: HostId do
    nextC2[h] := c1[h];
    load := false;
    if port[h].state = PReleased | port[h].state = PNew | port[h].state = PRetry then
      load := !c1[h].valid;
    endif;
    if load then
      c1[h].valid := true;
      c1[h].kind := port[h].kind;
      c1[h].set := port[h].set;
      c1[h].region := port[h].region;
      c1[h].newDecode := committed[h];
      c1[h].released := port[h].released;
      undefine c1[h].target;
      undefine c1[h].reserve;
      port[h].state := PInFlight;
    else
      Empty(c1[h]);
    endif;
    if port[h].state = PReturning & !(c2[h].valid & !passes[h]) then
      port[h].state := PRetry;
    endif;
  endfor;
  c2 := nextC2;

  -- released entries return their owners
  for e: EntryId do
    if tracker[e].valid & tracker[e].answered & !tracker[e].released
       & !(tracker[e].newLine
           & exists v: EntryId do tracker[v].valid & tracker[v].victim end) then
      if tracker[e].victim then
        undefine tracker[e];
        tracker[e].valid := false;
      elsif tracker[e].owner = COPY then
        tracker[e].released := true;
        copyState[tracker[e].set] := YReady;
      else
        tracker[e].released := true;
        port[tracker[e].owner].state := PReleased;
        port[tracker[e].owner].released := true;
      endif;
    endif;
  endfor;

  -- watermark, issue pointer and redirect for the next cycle
  wmNext := watermark;
  if watermark < issue then
    if copyState[watermark] = YDone then
      copyState[watermark] := YNone;
      wmNext := watermark + 1;
    endif;
  endif;
  watermark := wmNext;
  moveStarted := true;
  issue := ipNext;
  queueFull := false;
  if redirectCount > 0 then
    redirectCount := redirectCount - 1;
    if redirectCount = 0 then redirect := false; endif;
  endif;
end;

rule "every request complete"
  !Busy()
==>
end;

-- PROPERTIES

invariant "one operation per set in C3 and C4"
  !(c3.valid & c4.valid & c3.set = c4.set);

invariant "one entry per line"
  forall a: EntryId do
    forall b: EntryId do
      (a != b & tracker[a].valid & tracker[b].valid)
      -> !(tracker[a].set = tracker[b].set & tracker[a].tag = tracker[b].tag)
    end
  end;

invariant "pending way has its entry"
  forall s: SetId do
    way[s].state = WPending
    -> exists e: EntryId do
         tracker[e].valid & tracker[e].set = s & tracker[e].tag = way[s].tag & !tracker[e].victim
       end
  end;

invariant "one holder per line"
  forall a: HostId do
    forall b: HostId do
      forall s: SetId do
        (a != b & holds[a][s] & holds[b][s]) -> holdTag[a][s] != holdTag[b][s]
      end
    end
  end;

invariant "no host holds a copied source line"
  forall h: HostId do
    forall s: SetId do
      holds[h][s] -> !(holdTag[h][s] = Source & copyRead[s])
    end
  end;

liveness "every request completes"
  !Busy();

-- CAPACITY CASES
-- A cover that no state reaches fails the run.

cover "order stands at a host claim"
  exists h: HostId do claim[h] != CNone & rotate = h end;

cover "order stands at the copy engine's claim"
  claim[COPY] != CNone & rotate = COPY;

cover "claiming host request with its capacity kept"
  exists h: HostId do claim[h] = CKept & Claimant(h) end;

cover "claiming copy line with its capacity kept"
  claim[COPY] = CKept & Claimant(COPY);

cover "copy line after a match under its claim"
  copyBlocked & claim[COPY] != CNone & c2[COPY].valid;

cover "released copy line under the copy engine's claim"
  c2[COPY].valid & c2[COPY].released & claim[COPY] != CNone;

cover "claiming request at C4"
  c4.valid & c4.claiming & claim[c4Who] != CNone;

cover "request that fits refused for the spare"
  exists q: Requester do
    Claimant(q) & Token() & rotate != q & !CapacityOk(q)
    & Need(c2[q]) + Reserved() <= FreeEntries()
    & !exists o: Requester do o != q & Claimant(o) & OrderPlace(o) < OrderPlace(q) end
  end;
