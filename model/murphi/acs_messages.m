-- Sandalwood-ACS messages between ingress, one bank, the order partition, the cluster and memory

const
  EVENTS : 3;
  FLOWS : 2;
  WAYS : 1;
  FILL_ENTRIES : 2;
  SLOTS : 2;
  CONTEXT_DEPTH : 2;
  DISPATCH_CREDITS : 1;
  LIST_PLACES : 2;
  RELEASE_PLACES : 2;

  -- revision and rule switches, set by the make target for each run
  ORDERED_READS : true;
  FILL_ERRORS : true;
  WAITER_CLEARED_AT_POP : false;
  REPLAY_RESERVES_PLACE : true;
  LIST_CHANNEL_CREDITS : true;
  READ_WAITS_FOR_B : true;
  WANT_COUNTS_ENTRIES : true;
  INVALID_WAY_WAITS_FOR_SLOT : true;

type
  EventId : 0..EVENTS-1;
  EventCount : 0..EVENTS;
  Flow : 0..FLOWS-1;
  Way : 0..WAYS-1;
  Slot : 0..SLOTS-1;
  Entry : 0..FILL_ENTRIES-1;
  Value : 0..EVENTS;
  Half : 0..1;
  Data : array [Half] of Value;
  Mask : array [Half] of boolean;

  Stage : enum { NotYet, Buffered, Deferred, InQueue, WithCluster, Releasing, Done };

  EventState : record
    flow : Flow;
    ordered : boolean;
    stage : Stage;
    locked : boolean;
    failed : boolean;
    dispatched : boolean;
    way : Way;
  end;

  WayState : record
    valid : boolean;
    lock : boolean;
    waiter : boolean;
    pending : boolean;
    dirty : boolean;
    tag : Flow;
    slot : Slot;
    data : Data;
    holder : EventId;
  end;

  SlotState : record
    owned : boolean;
    way : Way;
    outstanding : EventCount;
    queued : EventCount;
    failed : boolean;
  end;

  ReadPhase : enum { ReadIdle, ReadIssued, ReadReturned };
  WritePhase : enum { WriteIdle, WriteIssued, WriteAcked };

  FillState : record
    busy : boolean;
    way : Way;
    flow : Flow;
    read : ReadPhase;
    readData : Data;
    readError : boolean;
    write : WritePhase;
    victim : Flow;
    victimData : Data;
  end;

  ContextEntry : record
    event : EventId;
    data : Data;
    unlocked : boolean;
    failed : boolean;
  end;

  ListKind : enum { Append, Pop, PopAll };
  ListOp : record
    kind : ListKind;
    slot : Slot;
    event : EventId;
  end;

  Replay : record
    event : EventId;
    slot : Slot;
  end;

  Release : record
    event : EventId;
    way : Way;
    data : Data;
    mask : Mask;
  end;

var
  -- ingress and ghost state
  events : array [EventId] of EventState;
  nextEvent : EventCount;
  expected : array [Flow] of Data;

  -- bank
  ways : array [Way] of WayState;
  slots : array [Slot] of SlotState;
  fills : array [Entry] of FillState;
  contextQueue : array [0..CONTEXT_DEPTH-1] of ContextEntry;
  contextCount : 0..CONTEXT_DEPTH;
  reserved : 0..CONTEXT_DEPTH;
  listCredits : 0..LIST_PLACES;
  readyPulses : 0..CONTEXT_DEPTH;
  wantSeen : boolean;
  wantCount : EventCount;

  -- list channel, bank to order partition
  listChannel : array [0..LIST_PLACES-1] of ListOp;
  listCount : 0..LIST_PLACES;

  -- order partition
  lists : array [Slot] of record
    items : array [0..EVENTS-1] of EventId;
    count : EventCount;
  end;
  ready : array [0..EVENTS-1] of Replay;
  readyCount : EventCount;
  grants : 0..CONTEXT_DEPTH;
  contextsSeen : 0..CONTEXT_DEPTH;
  dispatchCredits : 0..DISPATCH_CREDITS;

  -- replay channel, order partition to bank
  replays : array [0..EVENTS-1] of Replay;
  replayCount : EventCount;

  -- cluster
  creditsOwed : 0..DISPATCH_CREDITS;
  releases : array [0..RELEASE_PLACES-1] of Release;
  releaseCount : 0..RELEASE_PLACES;

  -- memory
  memory : array [Flow] of Data;


-- helpers

function Merge(old : Data; new : Data; mask : Mask) : Data;
var result : Data;
begin
  for h : Half do
    if mask[h] then
      result[h] := new[h];
    else
      result[h] := old[h];
    endif;
  endfor;
  return result;
end;

function Zero() : Data;
var result : Data;
begin
  for h : Half do
    result[h] := 0;
  endfor;
  return result;
end;

function FreePlaces() : 0..CONTEXT_DEPTH;
begin
  return CONTEXT_DEPTH - contextCount - reserved;
end;

function HitWay(flow : Flow) : 0..WAYS;
begin
  for w : Way do
    if ways[w].valid & ways[w].tag = flow then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function WayFree(w : Way) : boolean;
begin
  return ways[w].valid & !ways[w].lock & !ways[w].waiter & !ways[w].pending;
end;

function Claimable(w : Way) : boolean;
begin
  if !ways[w].valid then
    return !(INVALID_WAY_WAITS_FOR_SLOT & ways[w].waiter);
  endif;
  return WayFree(w);
end;

-- invalid before clean, clean before dirty, lower way first
function VictimWay() : 0..WAYS;
begin
  for w : Way do
    if Claimable(w) & !ways[w].valid then
      return w;
    endif;
  endfor;
  for w : Way do
    if Claimable(w) & !ways[w].dirty then
      return w;
    endif;
  endfor;
  for w : Way do
    if Claimable(w) then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function FreeSlot() : 0..SLOTS;
begin
  for s : Slot do
    if !slots[s].owned then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function FreeEntry() : 0..FILL_ENTRIES;
begin
  for f : Entry do
    if !fills[f].busy then
      return f;
    endif;
  endfor;
  return FILL_ENTRIES;
end;

function EvictionInFlight(flow : Flow) : boolean;
begin
  return exists f : Entry do
    fills[f].busy & fills[f].write != WriteIdle & fills[f].victim = flow
  endexists;
end;

function ListRoom() : boolean;
begin
  if LIST_CHANNEL_CREDITS then
    return listCredits > 0;
  endif;
  return true;
end;

function HeadEvent() : EventCount;
begin
  for e : EventId do
    if events[e].stage = Buffered then
      return e;
    endif;
  endfor;
  return EVENTS;
end;

function AllDone() : boolean;
begin
  return forall e : EventId do events[e].stage = Done endforall;
end;

procedure SendList(kind : ListKind; slot : Slot; event : EventId);
begin
  if listCount = LIST_PLACES then
    error "list channel overflow";
  endif;
  listChannel[listCount].kind := kind;
  listChannel[listCount].slot := slot;
  listChannel[listCount].event := event;
  listCount := listCount + 1;
  if LIST_CHANNEL_CREDITS then
    listCredits := listCredits - 1;
  endif;
end;

procedure EnterQueue(event : EventId; w : Way; data : Data; unlocked : boolean; failed : boolean);
begin
  if contextCount = CONTEXT_DEPTH then
    error "context queue overflow";
  endif;
  if !failed & data != expected[events[event].flow] then
    error "context differs from memory merged with earlier releases";
  endif;
  contextQueue[contextCount].event := event;
  contextQueue[contextCount].data := data;
  contextQueue[contextCount].unlocked := unlocked;
  contextQueue[contextCount].failed := failed;
  contextCount := contextCount + 1;
  readyPulses := readyPulses + 1;
  events[event].stage := InQueue;
  events[event].locked := !unlocked;
  events[event].failed := failed;
  if !unlocked then
    events[event].way := w;
  endif;
end;

-- a release or fill completion hands the lock on to the list head
procedure PassLock(w : Way);
var s : Slot;
begin
  s := ways[w].slot;
  SendList(Pop, s, 0);
  slots[s].queued := slots[s].queued - 1;
  undefine ways[w].holder;
  if WAITER_CLEARED_AT_POP & slots[s].queued = 0 then
    ways[w].waiter := false;
    undefine ways[w].slot;
  endif;
end;

procedure Defer(e : EventId; w : Way; s : Slot);
begin
  SendList(Append, s, e);
  slots[s].outstanding := slots[s].outstanding + 1;
  slots[s].queued := slots[s].queued + 1;
  events[e].stage := Deferred;
end;


procedure startstate_body();
begin
  for e : EventId do
    undefine events[e];
    events[e].stage := NotYet;
    events[e].locked := false;
    events[e].dispatched := false;
  endfor;
  nextEvent := 0;
  for fl : Flow do
    memory[fl] := Zero();
    expected[fl] := Zero();
  endfor;

  for w : Way do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].lock := false;
    ways[w].waiter := false;
    ways[w].pending := false;
    ways[w].dirty := false;
  endfor;
  for s : Slot do
    undefine slots[s];
    slots[s].owned := false;
  endfor;
  for f : Entry do
    undefine fills[f];
    fills[f].busy := false;
    fills[f].read := ReadIdle;
    fills[f].write := WriteIdle;
  endfor;
  undefine contextQueue;
  contextCount := 0;
  reserved := 0;
  listCredits := LIST_PLACES;
  readyPulses := 0;
  wantSeen := false;
  wantCount := 0;

  undefine listChannel;
  listCount := 0;
  for s : Slot do
    undefine lists[s].items;
    lists[s].count := 0;
  endfor;
  undefine ready;
  readyCount := 0;
  grants := 0;
  contextsSeen := 0;
  dispatchCredits := DISPATCH_CREDITS;
  undefine replays;
  replayCount := 0;

  creditsOwed := 0;
  undefine releases;
  releaseCount := 0;
end;


-- ingress

ruleset flow : Flow; ordered : boolean do
  rule "ingress"
    nextEvent < EVENTS & (ORDERED_READS | !ordered)
  ==>
  begin
    events[nextEvent].flow := flow;
    events[nextEvent].ordered := ordered;
    events[nextEvent].stage := Buffered;
    nextEvent := nextEvent + 1;
  end;
end;


-- bank tag loop: ingress event at the head of the event buffer

rule "loop: ingress event"
  HeadEvent() < EVENTS
==>
var e : EventId;
  flow : Flow;
  w : 0..WAYS;
  s : 0..SLOTS;
  f : 0..FILL_ENTRIES;
  v : 0..WAYS;
begin
  e := HeadEvent();
  flow := events[e].flow;
  w := HitWay(flow);

  if w < WAYS then
    if WayFree(w) then
      if FreePlaces() > 0 then
        if !(ORDERED_READS & events[e].ordered) then
          ways[w].lock := true;
          ways[w].holder := e;
        endif;
        EnterQueue(e, w, ways[w].data, ORDERED_READS & events[e].ordered, false);
      endif;
    elsif ORDERED_READS & events[e].ordered & !ways[w].waiter & !ways[w].pending then
      if FreePlaces() > 0 then
        EnterQueue(e, w, ways[w].data, true, false);
      endif;
    elsif ways[w].waiter then
      if ListRoom() then
        s := ways[w].slot;
        assert slots[s].owned & slots[s].way = w "line's slot not owned by the line";
        Defer(e, w, s);
      endif;
    else
      s := FreeSlot();
      if s < SLOTS & ListRoom() then
        slots[s].owned := true;
        slots[s].way := w;
        slots[s].outstanding := 0;
        slots[s].queued := 0;
        slots[s].failed := false;
        ways[w].waiter := true;
        ways[w].slot := s;
        Defer(e, w, s);
      endif;
    endif;
  else
    v := VictimWay();
    s := FreeSlot();
    f := FreeEntry();
    if !(READ_WAITS_FOR_B & EvictionInFlight(flow)) & v < WAYS & s < SLOTS & f < FILL_ENTRIES & ListRoom() then
      fills[f].busy := true;
      fills[f].way := v;
      fills[f].flow := flow;
      fills[f].read := ReadIssued;
      if ways[v].valid & ways[v].dirty then
        fills[f].write := WriteIssued;
        fills[f].victim := ways[v].tag;
        fills[f].victimData := ways[v].data;
      endif;

      slots[s].owned := true;
      slots[s].way := v;
      slots[s].outstanding := 0;
      slots[s].queued := 0;
      slots[s].failed := false;

      ways[v].valid := true;
      ways[v].lock := true;
      ways[v].pending := true;
      ways[v].waiter := true;
      ways[v].dirty := false;
      ways[v].tag := flow;
      ways[v].slot := s;
      undefine ways[v].data;
      undefine ways[v].holder;
      Defer(e, v, s);
    endif;
  endif;
end;


-- bank tag loop: fill completion

ruleset f : Entry do
  rule "loop: fill completion"
    fills[f].busy & fills[f].read = ReadReturned & ListRoom()
  ==>
  var w : Way;
    s : Slot;
  begin
    w := fills[f].way;
    s := ways[w].slot;
    assert ways[w].valid & ways[w].pending & ways[w].lock & ways[w].waiter "fill for a line not being filled";
    assert slots[s].queued > 0 "fill completion with an empty list";
    ways[w].pending := false;

    if fills[f].readError then
      SendList(PopAll, s, 0);
      slots[s].queued := 0;
      slots[s].failed := true;
      ways[w].valid := false;
      ways[w].lock := false;
      undefine ways[w].data;
      undefine ways[w].tag;
      undefine ways[w].holder;
      if WAITER_CLEARED_AT_POP then
        ways[w].waiter := false;
        undefine ways[w].slot;
      endif;
    else
      ways[w].data := fills[f].readData;
      PassLock(w);
    endif;

    fills[f].read := ReadIdle;
    undefine fills[f].readData;
    undefine fills[f].readError;
    if fills[f].write = WriteIdle then
      fills[f].busy := false;
      undefine fills[f].way;
      undefine fills[f].flow;
    endif;
  end;
end;


-- bank tag loop: release

rule "loop: release"
  releaseCount > 0 &
  (ListRoom() | !(ways[releases[0].way].waiter & !isundefined(ways[releases[0].way].slot) &
                  slots[ways[releases[0].way].slot].queued > 0))
==>
var r : Release;
  w : Way;
  e : EventId;
begin
  r := releases[0];
  for i : 0..RELEASE_PLACES-2 do
    if i + 1 < releaseCount then
      releases[i] := releases[i+1];
    endif;
  endfor;
  undefine releases[releaseCount-1];
  releaseCount := releaseCount - 1;

  w := r.way;
  e := r.event;
  if !(ways[w].valid & ways[w].lock & ways[w].tag = events[e].flow) then
    error "release of a line that the cluster does not hold";
  endif;
  if isundefined(ways[w].holder) then
    error "release while the lock is on its way to a deferred event";
  endif;
  if ways[w].holder != e then
    error "release by an event that does not hold the lock";
  endif;

  ways[w].data := Merge(ways[w].data, r.data, r.mask);
  expected[events[e].flow] := ways[w].data;
  if r.mask[0] | r.mask[1] then
    ways[w].dirty := true;
  endif;
  events[e].stage := Done;
  events[e].locked := false;

  if ways[w].waiter & !isundefined(ways[w].slot) then
    if slots[ways[w].slot].queued > 0 then
      PassLock(w);
    else
      ways[w].lock := false;
      undefine ways[w].holder;
    endif;
  else
    ways[w].lock := false;
    undefine ways[w].holder;
  endif;
end;


-- bank tag loop: replay arrival

rule "loop: replay arrival"
  replayCount > 0
==>
var r : Replay;
  s : Slot;
  w : Way;
begin
  r := replays[0];
  for i : 0..EVENTS-2 do
    if i + 1 < replayCount then
      replays[i] := replays[i+1];
    endif;
  endfor;
  undefine replays[replayCount-1];
  replayCount := replayCount - 1;

  s := r.slot;
  if !slots[s].owned | slots[s].outstanding = 0 then
    error "replay for a slot with nothing outstanding";
  endif;
  w := slots[s].way;

  if REPLAY_RESERVES_PLACE then
    if reserved = 0 then
      error "replay without a reserved place";
    endif;
    reserved := reserved - 1;
  endif;

  if slots[s].failed then
    EnterQueue(r.event, w, Zero(), true, true);
  else
    if !(ways[w].valid & ways[w].lock & ways[w].tag = events[r.event].flow) then
      error "replay of an event whose line is not locked for it";
    endif;
    if !isundefined(ways[w].holder) then
      error "replay while another event holds the lock";
    endif;
    ways[w].holder := r.event;
    EnterQueue(r.event, w, ways[w].data, false, false);
  endif;

  slots[s].outstanding := slots[s].outstanding - 1;
  if slots[s].outstanding = 0 then
    if !WAITER_CLEARED_AT_POP then
      if !ways[w].waiter | isundefined(ways[w].slot) then
        error "waiter cleared on a line that owns no slot";
      endif;
      if ways[w].slot != s then
        error "waiter cleared on a line that another slot owns";
      endif;
      ways[w].waiter := false;
      undefine ways[w].slot;
    endif;
    slots[s].owned := false;
    undefine slots[s].way;
    undefine slots[s].outstanding;
    undefine slots[s].queued;
    undefine slots[s].failed;
  endif;
end;


-- bank: reserve a context place for a replay

rule "bank: replay grant"
  REPLAY_RESERVES_PLACE & FreePlaces() > 0 &
  (WANT_COUNTS_ENTRIES -> wantCount > 0) & (!WANT_COUNTS_ENTRIES -> wantSeen)
==>
begin
  reserved := reserved + 1;
  grants := grants + 1;
  if WANT_COUNTS_ENTRIES then
    wantCount := wantCount - 1;
  endif;
end;

-- the level rpl_want reaches the bank through port flops, so the bank may see it late
rule "order: want level reaches bank"
  !WANT_COUNTS_ENTRIES & wantSeen != (readyCount > 0)
==>
begin
  wantSeen := readyCount > 0;
end;


-- order partition: list channel in arrival order

rule "order: list operation"
  listCount > 0
==>
var op : ListOp;
  s : Slot;
begin
  op := listChannel[0];
  for i : 0..LIST_PLACES-2 do
    if i + 1 < listCount then
      listChannel[i] := listChannel[i+1];
    endif;
  endfor;
  undefine listChannel[listCount-1];
  listCount := listCount - 1;
  if LIST_CHANNEL_CREDITS then
    listCredits := listCredits + 1;
  endif;

  s := op.slot;
  switch op.kind
  case Append:
    lists[s].items[lists[s].count] := op.event;
    lists[s].count := lists[s].count + 1;
  case Pop:
    if lists[s].count = 0 then
      error "pop of an empty list";
    endif;
    ready[readyCount].event := lists[s].items[0];
    ready[readyCount].slot := s;
    readyCount := readyCount + 1;
    for i : 0..EVENTS-2 do
      if i + 1 < lists[s].count then
        lists[s].items[i] := lists[s].items[i+1];
      endif;
    endfor;
    undefine lists[s].items[lists[s].count-1];
    lists[s].count := lists[s].count - 1;
    if WANT_COUNTS_ENTRIES then
      wantCount := wantCount + 1;
    endif;
  case PopAll:
    for i : 0..EVENTS-1 do
      if i < lists[s].count then
        ready[readyCount].event := lists[s].items[i];
        ready[readyCount].slot := s;
        readyCount := readyCount + 1;
        if WANT_COUNTS_ENTRIES then
          wantCount := wantCount + 1;
        endif;
      endif;
    endfor;
    undefine lists[s].items;
    lists[s].count := 0;
  endswitch;
end;


-- order partition: replay one ready entry

rule "order: replay"
  readyCount > 0 &
  (REPLAY_RESERVES_PLACE -> grants > 0) &
  (!REPLAY_RESERVES_PLACE -> contextsSeen + replayCount < CONTEXT_DEPTH)
==>
begin
  replays[replayCount] := ready[0];
  replayCount := replayCount + 1;
  for i : 0..EVENTS-2 do
    if i + 1 < readyCount then
      ready[i] := ready[i+1];
    endif;
  endfor;
  undefine ready[readyCount-1];
  readyCount := readyCount - 1;
  if REPLAY_RESERVES_PLACE then
    grants := grants - 1;
  endif;
end;


-- order partition: ctx_ready pulses and dispatch grant

rule "order: context ready arrives"
  readyPulses > 0
==>
begin
  readyPulses := readyPulses - 1;
  contextsSeen := contextsSeen + 1;
end;

rule "order: dispatch grant"
  contextsSeen > 0 & dispatchCredits > 0
==>
var head : ContextEntry;
  e : EventId;
begin
  contextsSeen := contextsSeen - 1;
  dispatchCredits := dispatchCredits - 1;

  if contextCount = 0 then
    error "grant with an empty context queue";
  endif;
  head := contextQueue[0];
  for i : 0..CONTEXT_DEPTH-2 do
    if i + 1 < contextCount then
      contextQueue[i] := contextQueue[i+1];
    endif;
  endfor;
  undefine contextQueue[contextCount-1];
  contextCount := contextCount - 1;

  e := head.event;
  for earlier : EventId do
    if earlier < e & events[earlier].flow = events[e].flow & !events[earlier].dispatched then
      error "event dispatched ahead of an earlier event of its flow";
    endif;
  endfor;
  if !head.failed & head.data != expected[events[e].flow] & !head.unlocked then
    error "locked context differs from memory merged with earlier releases";
  endif;

  events[e].dispatched := true;
  creditsOwed := creditsOwed + 1;
  if head.unlocked then
    events[e].stage := Done;
    events[e].locked := false;
  else
    events[e].stage := WithCluster;
  endif;
end;


-- cluster

rule "cluster: credit return"
  creditsOwed > 0
==>
begin
  creditsOwed := creditsOwed - 1;
  dispatchCredits := dispatchCredits + 1;
end;

ruleset e : EventId; m0 : boolean; m1 : boolean do
  rule "cluster: release"
    events[e].stage = WithCluster & releaseCount < RELEASE_PLACES
  ==>
  begin
    events[e].stage := Releasing;
    releases[releaseCount].event := e;
    releases[releaseCount].way := events[e].way;
    releases[releaseCount].mask[0] := m0;
    releases[releaseCount].mask[1] := m1;
    for h : Half do
      releases[releaseCount].data[h] := e + 1;
    endfor;
    releaseCount := releaseCount + 1;
  end;
end;


-- memory

ruleset f : Entry; failing : boolean do
  rule "memory: read"
    fills[f].busy & fills[f].read = ReadIssued & (FILL_ERRORS | !failing)
  ==>
  begin
    fills[f].read := ReadReturned;
    fills[f].readError := failing;
    if failing then
      fills[f].readData := Zero();
    else
      fills[f].readData := memory[fills[f].flow];
    endif;
  end;
end;

ruleset f : Entry do
  rule "memory: write"
    fills[f].busy & fills[f].write = WriteIssued
  ==>
  begin
    memory[fills[f].victim] := fills[f].victimData;
    fills[f].write := WriteAcked;
  end;

  rule "bank: write response"
    fills[f].busy & fills[f].write = WriteAcked
  ==>
  begin
    fills[f].write := WriteIdle;
    undefine fills[f].victim;
    undefine fills[f].victimData;
    if fills[f].read = ReadIdle then
      fills[f].busy := false;
      undefine fills[f].way;
      undefine fills[f].flow;
    endif;
  end;
end;


-- all events have left: check the idle state, then start again

rule "restart"
  AllDone() & creditsOwed = 0 & forall f : Entry do !fills[f].busy endforall
==>
begin
  assert contextCount = 0 & reserved = 0 & grants = 0 & readyCount = 0 & replayCount = 0 "context places left reserved";
  assert listCount = 0 & releaseCount = 0 "messages left in flight";
  assert forall s : Slot do !slots[s].owned endforall "list slot never freed";
  assert forall w : Way do !ways[w].lock & !ways[w].waiter & !ways[w].pending endforall "line left busy";
  assert dispatchCredits = DISPATCH_CREDITS "dispatch credit lost";
  startstate_body();
end;


startstate "reset"
begin
  startstate_body();
end;


-- properties

invariant "one locked holder per flow"
  forall a : EventId do
    forall b : EventId do
      (a != b & events[a].locked & events[b].locked) -> events[a].flow != events[b].flow
    endforall
  endforall;

invariant "context places within the queue"
  contextCount + reserved <= CONTEXT_DEPTH;

liveness "every event leaves"
  AllDone();
