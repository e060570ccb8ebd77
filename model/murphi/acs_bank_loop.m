-- Sandalwood-ACS bank tag loop, one clock edge per rule firing

const
  EVENTS : 3;
  FLOWS : 2;
  WAYS : 1;
  FILL_ENTRIES : 1;
  SLOTS : 2;
  CONTEXT_DEPTH : 2;
  LIST_PLACES : 2;
  BUFFER_PLACES : 2;

  -- rule switches, set by the make target for each run
  BYPASS : true;
  MERGE_BUBBLES : 2;
  CANCEL_BEHIND_HELD : true;
  CREDIT_RETRIES_HELD : true;
  EVENTS_FIRST : true;
  PAIRS_FIRST : true;

type
  EventId : 0..EVENTS-1;
  EventCount : 0..EVENTS;
  Flow : 0..FLOWS-1;
  Way : 0..WAYS-1;
  Slot : 0..SLOTS-1;
  Entry : 0..FILL_ENTRIES-1;
  Value : 0..EVENTS;

  WayState : record
    valid : boolean;
    lock : boolean;
    waiter : boolean;
    pending : boolean;
    dirty : boolean;
    tag : Flow;
    slot : Slot;
  end;
  Word : array [Way] of WayState;

  OpKind : enum { Idle, Ingress, FillDone, Release, ReplayIn };
  Op : record
    kind : OpKind;
    event : EventId;
    entry : Entry;
    way : Way;
    slot : Slot;
    written : boolean;
  end;

  Stage : enum { NotYet, Buffered, Issued, Deferred, Ready, Replaying, InQueue, WithCluster, Releasing, Done };

var
  -- events and ghost state
  stage : array [EventId] of Stage;
  flowOf : array [EventId] of Flow;
  nextEvent : EventCount;
  expected : array [Flow] of Value;
  memory : array [Flow] of Value;
  holder : array [Way] of EventCount;

  -- tag regfile, its registered read and the write in flight
  regfile : Word;
  readData : Word;
  bypassValid : boolean;
  bypassWord : Word;

  -- loop pipeline: the operation whose address the regfile took at the last edge
  decide : Op;
  held : boolean;
  eventRun : 0..BUFFER_PLACES;
  replayNext : boolean;
  bubbles : 0..2;

  -- line RAMs
  line : array [Way] of Value;
  mergeRead : boolean;
  mergeWrite : boolean;
  mergeWay : Way;
  mergeValue : Value;
  mergeValueNext : Value;

  -- bank tables
  slotOwned : array [Slot] of boolean;
  slotWay : array [Slot] of Way;
  outstanding : array [Slot] of EventCount;
  queued : array [Slot] of EventCount;
  fillBusy : array [Entry] of boolean;
  fillWay : array [Entry] of Way;
  fillReturned : array [Entry] of boolean;
  contextQueue : array [0..CONTEXT_DEPTH-1] of EventId;
  contextCount : 0..CONTEXT_DEPTH;
  reserved : 0..CONTEXT_DEPTH;
  replayTurn : boolean;
  listCredits : 0..LIST_PLACES;
  wanted : EventCount;

  -- order partition and cluster, abstract
  listInFlight : 0..LIST_PLACES;
  lists : array [Slot] of array [0..EVENTS-1] of EventId;
  listLength : array [Slot] of EventCount;
  readyList : array [0..EVENTS-1] of EventId;
  readySlot : array [0..EVENTS-1] of Slot;
  readyCount : EventCount;
  replayArrived : boolean;
  replayEvent : EventId;
  replaySlot : Slot;
  releaseEvent : EventCount;
  releaseMask : boolean;


function HitWay(word : Word; flow : Flow) : 0..WAYS;
begin
  for w : Way do
    if word[w].valid & word[w].tag = flow then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function Free(word : Word; w : Way) : boolean;
begin
  return word[w].valid & !word[w].lock & !word[w].waiter & !word[w].pending;
end;

function Claimable(word : Word; w : Way) : boolean;
begin
  if !word[w].valid then
    return !word[w].waiter;
  endif;
  return Free(word, w);
end;

function FreeSlot() : 0..SLOTS;
begin
  for s : Slot do
    if !slotOwned[s] then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function FreeEntry() : 0..FILL_ENTRIES;
begin
  for f : Entry do
    if !fillBusy[f] then
      return f;
    endif;
  endfor;
  return FILL_ENTRIES;
end;

function FreePlaces() : 0..CONTEXT_DEPTH;
begin
  return CONTEXT_DEPTH - contextCount - reserved;
end;

function BufferHead() : EventCount;
begin
  for e : EventId do
    if stage[e] = Buffered | stage[e] = Issued then
      return e;
    endif;
  endfor;
  return EVENTS;
end;

function NextToIssue() : EventCount;
begin
  for e : EventId do
    if stage[e] = Buffered then
      return e;
    endif;
  endfor;
  return EVENTS;
end;

function BufferedCount() : EventCount;
var count : EventCount;
begin
  count := 0;
  for e : EventId do
    if stage[e] = Buffered | stage[e] = Issued then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function AllDone() : boolean;
begin
  return forall e : EventId do stage[e] = Done endforall;
end;

procedure SendList(s : Slot; e : EventCount);
begin
  assert listCredits > 0 "list operation without a credit";
  listCredits := listCredits - 1;
  listInFlight := listInFlight + 1;
  if e < EVENTS then
    lists[s][listLength[s]] := e;
    listLength[s] := listLength[s] + 1;
  endif;
end;

-- a pop moves the list head to the ready list at once, since the order partition never waits
procedure PopHead(s : Slot);
begin
  assert listLength[s] > 0 "pop of an empty list";
  readyList[readyCount] := lists[s][0];
  readySlot[readyCount] := s;
  stage[lists[s][0]] := Ready;
  readyCount := readyCount + 1;
  for i : 0..EVENTS-2 do
    if i + 1 < listLength[s] then
      lists[s][i] := lists[s][i+1];
    endif;
  endfor;
  undefine lists[s][listLength[s]-1];
  listLength[s] := listLength[s] - 1;
  wanted := wanted + 1;
end;

procedure EnterQueue(e : EventId; value : Value);
begin
  assert contextCount < CONTEXT_DEPTH "context queue overflow";
  for earlier : EventId do
    if earlier < e & flowOf[earlier] = flowOf[e] & stage[earlier] != Done &
       stage[earlier] != WithCluster & stage[earlier] != Releasing & stage[earlier] != InQueue then
      error "event enters the context queue ahead of an earlier event of its flow";
    endif;
  endfor;
  if value != expected[flowOf[e]] then
    error "context differs from the line merged with earlier releases";
  endif;
  contextQueue[contextCount] := e;
  contextCount := contextCount + 1;
  stage[e] := InQueue;
end;

procedure Retry();
begin
  held := false;
end;

procedure InitialState();
begin
  for e : EventId do
    stage[e] := NotYet;
    undefine flowOf[e];
  endfor;
  nextEvent := 0;
  for fl : Flow do
    expected[fl] := 0;
    memory[fl] := 0;
  endfor;
  for w : Way do
    holder[w] := EVENTS;
    regfile[w].valid := false;
    regfile[w].lock := false;
    regfile[w].waiter := false;
    regfile[w].pending := false;
    regfile[w].dirty := false;
    undefine regfile[w].tag;
    undefine regfile[w].slot;
    undefine line[w];
  endfor;
  readData := regfile;
  bypassValid := false;
  undefine bypassWord;
  undefine decide;
  decide.kind := Idle;
  held := false;
  eventRun := 0;
  replayNext := false;
  bubbles := 0;
  mergeRead := false;
  mergeWrite := false;
  undefine mergeWay;
  undefine mergeValue;
  undefine mergeValueNext;
  for s : Slot do
    slotOwned[s] := false;
    undefine slotWay[s];
    outstanding[s] := 0;
    queued[s] := 0;
    undefine lists[s];
    listLength[s] := 0;
  endfor;
  for f : Entry do
    fillBusy[f] := false;
    undefine fillWay[f];
    fillReturned[f] := false;
  endfor;
  undefine contextQueue;
  contextCount := 0;
  reserved := 0;
  replayTurn := false;
  listCredits := LIST_PLACES;
  wanted := 0;
  listInFlight := 0;
  undefine readyList;
  undefine readySlot;
  readyCount := 0;
  replayArrived := false;
  undefine replayEvent;
  undefine replaySlot;
  releaseEvent := EVENTS;
  releaseMask := false;
end;


-- Decide the operation in the loop cycle and return the word to write. A held
-- ingress event leaves the word as it was and sets held.
procedure Decide(var word : Word; var writes : boolean; var ramRead : boolean; var ramWay : Way);
var w : 0..WAYS;
  s : 0..SLOTS;
  f : 0..FILL_ENTRIES;
  e : EventId;
begin
  writes := false;
  ramRead := false;
  switch decide.kind
  case Idle:

  case FillDone:
    w := decide.way;
    assert word[w].valid & word[w].pending & word[w].waiter "fill for a line not being filled";
    if listCredits = 0 then
      return;
    endif;
    line[w] := memory[word[w].tag];
    word[w].pending := false;
    SendList(word[w].slot, EVENTS);
    PopHead(word[w].slot);
    queued[word[w].slot] := queued[word[w].slot] - 1;
    holder[w] := EVENTS;
    fillBusy[decide.entry] := false;
    fillReturned[decide.entry] := false;
    undefine fillWay[decide.entry];
    writes := true;
    Retry();

  case Release:
    e := decide.event;
    w := decide.way;
    if !(word[w].valid & word[w].lock & word[w].tag = flowOf[e] & holder[w] = e) then
      error "release of a line that the event does not hold";
    endif;
    if word[w].waiter & queued[word[w].slot] > 0 & listCredits = 0 then
      return;
    endif;
    if releaseMask then
      word[w].dirty := true;
      mergeRead := true;
      mergeWay := w;
      mergeValue := e + 1;
      expected[flowOf[e]] := e + 1;
    endif;
    stage[e] := Done;
    releaseEvent := EVENTS;
    if word[w].waiter & queued[word[w].slot] > 0 then
      SendList(word[w].slot, EVENTS);
      PopHead(word[w].slot);
      queued[word[w].slot] := queued[word[w].slot] - 1;
    else
      word[w].lock := false;
    endif;
    holder[w] := EVENTS;
    writes := true;
    Retry();

  case ReplayIn:
    e := decide.event;
    s := decide.slot;
    w := slotWay[s];
    assert word[w].valid & word[w].lock & word[w].tag = flowOf[e] & holder[w] = EVENTS "replay of a line not kept for it";
    assert reserved > 0 "replay without a reserved place";
    reserved := reserved - 1;
    holder[w] := e;
    ramRead := true;
    ramWay := w;
    EnterQueue(e, line[w]);
    replayArrived := false;
    undefine replayEvent;
    undefine replaySlot;
    outstanding[s] := outstanding[s] - 1;
    if outstanding[s] = 0 then
      assert word[w].waiter & word[w].slot = s "waiter of another slot";
      word[w].waiter := false;
      undefine word[w].slot;
      slotOwned[s] := false;
      undefine slotWay[s];
    endif;
    writes := true;
    Retry();

  case Ingress:
    e := decide.event;
    w := HitWay(word, flowOf[e]);
    if w < WAYS then
      if Free(word, w) then
        if FreePlaces() > 0 & !(replayTurn & wanted > 0) then
          word[w].lock := true;
          holder[w] := e;
          ramRead := true;
          ramWay := w;
          EnterQueue(e, line[w]);
          replayTurn := true;
          writes := true;
        endif;
      elsif word[w].waiter then
        if listCredits > 0 then
          s := word[w].slot;
          SendList(s, e);
          outstanding[s] := outstanding[s] + 1;
          queued[s] := queued[s] + 1;
          stage[e] := Deferred;
          writes := true;
        endif;
      else
        s := FreeSlot();
        if s < SLOTS & listCredits > 0 then
          slotOwned[s] := true;
          slotWay[s] := w;
          word[w].waiter := true;
          word[w].slot := s;
          SendList(s, e);
          outstanding[s] := 1;
          queued[s] := 1;
          stage[e] := Deferred;
          writes := true;
        endif;
      endif;
    else
      w := WAYS;
      for v : Way do
        if w = WAYS & Claimable(word, v) & !word[v].valid then
          w := v;
        endif;
      endfor;
      for v : Way do
        if w = WAYS & Claimable(word, v) & !word[v].dirty then
          w := v;
        endif;
      endfor;
      for v : Way do
        if w = WAYS & Claimable(word, v) then
          w := v;
        endif;
      endfor;
      s := FreeSlot();
      f := FreeEntry();
      if w < WAYS & s < SLOTS & f < FILL_ENTRIES & listCredits > 0 then
        -- the victim goes to memory at once; the B wait is in the message model
        if word[w].valid & word[w].dirty then
          memory[word[w].tag] := line[w];
        endif;
        fillBusy[f] := true;
        fillWay[f] := w;
        slotOwned[s] := true;
        slotWay[s] := w;
        word[w].valid := true;
        word[w].lock := true;
        word[w].pending := true;
        word[w].waiter := true;
        word[w].dirty := false;
        word[w].tag := flowOf[e];
        word[w].slot := s;
        undefine line[w];
        SendList(s, e);
        outstanding[s] := 1;
        queued[s] := 1;
        stage[e] := Deferred;
        writes := true;
      endif;
    endif;
    if !writes then
      held := true;
      stage[e] := Buffered;
    endif;
  endswitch;
end;


-- One clock edge. The parameters are what the rest of the chip does in this
-- cycle: a new event, a fill return, a list operation taken, a replay sent, a
-- dispatch grant and a release. The model has no beats, so whether the
-- waiting release has two (pair) is free in every cycle.
ruleset arrive : 0..FLOWS; fillBack : boolean; listTaken : boolean; replaySend : boolean;
        grant : boolean; release : 0..EVENTS; mask : boolean; pair : boolean do
  rule "clock"
    (arrive < FLOWS -> (nextEvent < EVENTS & BufferedCount() < BUFFER_PLACES)) &
    (fillBack -> exists f : Entry do fillBusy[f] & !fillReturned[f] endexists) &
    (listTaken -> listInFlight > 0) &
    (replaySend -> (readyCount > 0 & !replayArrived & reserved > 0 &
                    !(decide.kind = ReplayIn))) &
    (grant -> contextCount > 0) &
    (release < EVENTS -> (stage[release] = WithCluster & releaseEvent = EVENTS)) &
    (mask -> release < EVENTS)
  ==>
  var word : Word;
    writes : boolean;
    ramRead : boolean;
    ramWay : Way;
    ramAccesses : 0..3;
    next : Op;
    cand : EventCount;
    othersReady : boolean;
    pairFirst : boolean;
    e : EventId;
  begin
    -- next operation, chosen from the registers as they stand at the start of the cycle
    undefine next;
    next.kind := Idle;
    if decide.kind = Release & releaseMask & MERGE_BUBBLES > 0 then
      bubbles := MERGE_BUBBLES - 1;
    elsif bubbles > 0 then
      bubbles := bubbles - 1;
    else
      for f : Entry do
        if next.kind = Idle & fillReturned[f] & !(decide.kind = FillDone & decide.entry = f) then
          next.kind := FillDone;
          next.entry := f;
          next.way := fillWay[f];
        endif;
      endfor;
      -- An ingress event goes ahead of a release or replay until it is held or
      -- BUFFER_PLACES events in a row have gone ahead of them. A release of two
      -- beats goes ahead of both.
      othersReady := (releaseEvent < EVENTS & decide.kind != Release) |
                     (replayArrived & decide.kind != ReplayIn);
      pairFirst := PAIRS_FIRST & pair & releaseEvent < EVENTS & decide.kind != Release;
      if next.kind = Idle & EVENTS_FIRST & !held & eventRun < BUFFER_PLACES & !pairFirst then
        cand := NextToIssue();
        if cand < EVENTS then
          next.kind := Ingress;
          next.event := cand;
          if othersReady then
            eventRun := eventRun + 1;
          endif;
        endif;
      endif;
      -- Releases and replays take turns when both wait.
      if next.kind = Idle & releaseEvent < EVENTS & decide.kind != Release &
         !(EVENTS_FIRST & replayNext & replayArrived & decide.kind != ReplayIn & !pairFirst) then
        next.kind := Release;
        next.event := releaseEvent;
        for w : Way do
          if holder[w] = releaseEvent then
            next.way := w;
          endif;
        endfor;
        if isundefined(next.way) then
          error "release of an event that holds no line";
        endif;
      endif;
      if next.kind = Idle & replayArrived & decide.kind != ReplayIn then
        next.kind := ReplayIn;
        next.event := replayEvent;
        next.slot := replaySlot;
      endif;
      if next.kind = Release | next.kind = ReplayIn | !othersReady then
        eventRun := 0;
      endif;
      if next.kind = Release | next.kind = ReplayIn then
        replayNext := next.kind = Release;
      endif;
      if next.kind = Idle & !held then
        cand := NextToIssue();
        if cand < EVENTS then
          next.kind := Ingress;
          next.event := cand;
        endif;
      endif;
    endif;

    -- loop cycle
    if BYPASS & bypassValid then
      word := bypassWord;
    else
      word := readData;
    endif;
    if decide.kind != Idle then
      for w : Way do
        if word[w].valid != regfile[w].valid | word[w].lock != regfile[w].lock |
           word[w].waiter != regfile[w].waiter | word[w].pending != regfile[w].pending then
          error "loop decided on a stale tag word";
        endif;
      endfor;
    endif;
    if decide.kind = Ingress & BufferHead() != decide.event & CANCEL_BEHIND_HELD then
      stage[decide.event] := Buffered;
      writes := false;
      ramRead := false;
    else
      Decide(word, writes, ramRead, ramWay);
    endif;
    if next.kind = Ingress then
      if held & CANCEL_BEHIND_HELD then
        next.kind := Idle;
        undefine next.event;
      else
        stage[next.event] := Issued;
      endif;
    endif;

    -- line RAM port at this edge
    ramAccesses := 0;
    if ramRead then
      ramAccesses := ramAccesses + 1;
    endif;
    if decide.kind = FillDone & writes then
      ramAccesses := ramAccesses + 1;
    endif;
    if mergeWrite then
      ramAccesses := ramAccesses + 1;
      line[mergeWay] := mergeValueNext;
      mergeWrite := false;
      undefine mergeValueNext;
      undefine mergeWay;
    endif;
    if mergeRead & !(decide.kind = Release & writes) then
      ramAccesses := ramAccesses + 1;
      mergeRead := false;
      mergeWrite := true;
      mergeValueNext := mergeValue;
      undefine mergeValue;
    endif;
    if ramAccesses > 1 then
      error "two line RAM accesses at one edge";
    endif;

    -- rest of the chip
    if grant then
      e := contextQueue[0];
      for i : 0..CONTEXT_DEPTH-2 do
        if i + 1 < contextCount then
          contextQueue[i] := contextQueue[i+1];
        endif;
      endfor;
      undefine contextQueue[contextCount-1];
      contextCount := contextCount - 1;
      stage[e] := WithCluster;
      Retry();
    endif;
    if fillBack then
      for f : Entry do
        if fillBusy[f] & !fillReturned[f] then
          fillReturned[f] := true;
        endif;
      endfor;
      Retry();
    endif;
    if listTaken then
      listInFlight := listInFlight - 1;
      listCredits := listCredits + 1;
      if CREDIT_RETRIES_HELD then
        Retry();
      endif;
    endif;
    if replaySend then
      replayArrived := true;
      replayEvent := readyList[0];
      replaySlot := readySlot[0];
      stage[readyList[0]] := Replaying;
      for i : 0..EVENTS-2 do
        if i + 1 < readyCount then
          readyList[i] := readyList[i+1];
          readySlot[i] := readySlot[i+1];
        endif;
      endfor;
      undefine readyList[readyCount-1];
      undefine readySlot[readyCount-1];
      readyCount := readyCount - 1;
    endif;
    if release < EVENTS then
      releaseEvent := release;
      releaseMask := mask;
      stage[release] := Releasing;
    endif;
    if arrive < FLOWS then
      flowOf[nextEvent] := arrive;
      stage[nextEvent] := Buffered;
      nextEvent := nextEvent + 1;
    endif;

    -- replay place, alternating with hits that wait
    if wanted > 0 & FreePlaces() > 0 & (replayTurn | !held) then
      reserved := reserved + 1;
      wanted := wanted - 1;
      replayTurn := false;
    endif;

    -- clock edge: registered read takes the old word, then the write lands
    readData := regfile;
    if writes then
      regfile := word;
      bypassWord := word;
      bypassValid := true;
    else
      bypassValid := false;
      undefine bypassWord;
    endif;
    decide := next;
  end;
end;

rule "restart"
  AllDone() & listInFlight = 0 & decide.kind = Idle & !mergeRead & !mergeWrite
==>
begin
  assert contextCount = 0 & reserved = 0 & readyCount = 0 & wanted = 0 "context places left reserved";
  assert forall s : Slot do !slotOwned[s] endforall "list slot never freed";
  assert forall w : Way do !regfile[w].lock & !regfile[w].waiter & !regfile[w].pending endforall "line left busy";
  InitialState();
end;

startstate "reset"
begin
  InitialState();
end;

invariant "one locked holder per flow"
  forall a : EventId do
    forall b : EventId do
      (a != b & (stage[a] = InQueue | stage[a] = WithCluster | stage[a] = Releasing) &
                (stage[b] = InQueue | stage[b] = WithCluster | stage[b] = Releasing))
      -> flowOf[a] != flowOf[b]
    endforall
  endforall;

liveness "every event leaves"
  AllDone();
