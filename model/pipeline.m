-- ---------------------------------------------------------------
-- pipeline.m  Cycle model of the bank issue and data pipelines
-- ---------------------------------------------------------------

-- ===============================================================
-- Sizes and switches
-- ===============================================================

const
  CORE_COUNT        : 2;
  LINE_COUNT        : 2;
  WAY_COUNT         : 2;
  ENTRY_COUNT       : 2;
  QUEUE_DEPTH       : 2;
  SLOT_COUNT        : 2;
  ENGINE_COUNT      : 2;
  RESPONSE_CREDITS  : 8;
  BEATS             : 4;
  TAG_WRITE_LATENCY : 2;

  -- Core N allocates only in way N, so two lines give victims. The model
  -- has one set and no walker, WriteBack or one-beat response.

  -- Variant, 0 as specified. The Makefile flips it to show that the
  -- matching check fails.
  VICTIM_MAY_BE_BUSY : 0;

-- ===============================================================
-- Types
-- ===============================================================

type
  Core       : 0..CORE_COUNT-1;
  Line       : 0..LINE_COUNT-1;
  Way        : 0..WAY_COUNT-1;
  Entry      : 0..ENTRY_COUNT-1;
  Engine     : 0..ENGINE_COUNT-1;
  Beat       : 0..BEATS-1;
  Credit     : 0..RESPONSE_CREDITS;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  SlotIndex  : 0..SLOT_COUNT-1;
  SlotCount  : 0..SLOT_COUNT;
  Delay      : 0..TAG_WRITE_LATENCY;
  Flags      : array[Core] of boolean;

  TagEntry : record
    valid       : boolean;
    line        : Line;
    fillPending : boolean;
  end;

  TagRow : array[Way] of TagEntry;

  RequestQueue : record
    lines    : array[QueueIndex] of Line;
    count    : QueueCount;
    inFlight : boolean;
  end;

  Source : enum { FROM_CORE, FROM_SNOOP, FROM_FILL };

  Lookup : record
    valid  : boolean;
    source : Source;
    core   : Core;
    entry  : Entry;
    line   : Line;
    row    : TagRow;
  end;

  TagWrite : record
    valid     : boolean;
    wait      : Delay;
    row       : TagRow;
    overtaken : boolean;
  end;

  OpKind : enum { READ_HIT, VICTIM_READ, FILL_WRITE };

  LineOp : record
    kind      : OpKind;
    way       : Way;
    core      : Core;
    line      : Line;
    entry     : Entry;
    hasEntry  : boolean;
  end;

  DataQueue : record
    ops   : array[SlotIndex] of LineOp;
    count : SlotCount;
  end;

  ActiveOp : record
    busy : boolean;
    op   : LineOp;
    beat : Beat;
  end;

  Phase : enum { FREE, MISS, FILL_READY, FILL_ISSUED, SNOOP_WAIT, SNOOP_READY, SNOOP_ISSUED };

  TrackerEntry : record
    phase       : Phase;
    core        : Core;
    line        : Line;
    way         : Way;
    victimValid : boolean;
    victim      : Line;
    fillArrived : boolean;
  end;

-- ===============================================================
-- State
-- ===============================================================

var
  queues       : array[Core] of RequestQueue;
  outstanding  : array[Core] of array[Line] of boolean;
  roundRobin   : Core;
  overtaken    : array[Core] of 0..CORE_COUNT;
  lastLookup   : boolean;
  tags         : TagRow;
  lookup       : Lookup;
  tagWrite     : TagWrite;
  tracker      : array[Entry] of TrackerEntry;
  reserved     : SlotCount;
  dataQueue    : DataQueue;
  engines      : array[Engine] of ActiveOp;
  rows         : array[Way] of array[Beat] of Line;
  credits      : Credit;

-- ===============================================================
-- Functions
-- ===============================================================

function LineHeld(l : Line) : boolean;
begin
  for e : Entry do
    if tracker[e].phase != FREE then
      if tracker[e].line = l then
        return true;
      end;
      if tracker[e].victimValid then
        if tracker[e].victim = l then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Each core keeps one entry in reserve.
function EntryAvailable(c : Core) : boolean;
var free  : 0..ENTRY_COUNT;
    own   : 0..ENTRY_COUNT;
    short : 0..CORE_COUNT;
    holds : boolean;
begin
  free := 0;
  own := 0;
  for e : Entry do
    if tracker[e].phase = FREE then
      free := free + 1;
    elsif tracker[e].core = c then
      own := own + 1;
    end;
  end;
  short := 0;
  for d : Core do
    if d != c then
      holds := false;
      for e : Entry do
        if tracker[e].phase != FREE & tracker[e].core = d then
          holds := true;
        end;
      end;
      if !holds then
        short := short + 1;
      end;
    end;
  end;
  return free > 0 & (own = 0 | free > short);
end;

-- A grant reserves its slot, because its line operation enters the
-- queue only after the compare.
function SlotFree() : boolean;
begin
  return dataQueue.count + reserved < SLOT_COUNT;
end;

procedure Enqueue(op : LineOp);
begin
  assert dataQueue.count < SLOT_COUNT "data queue overflow";
  dataQueue.ops[dataQueue.count] := op;
  dataQueue.count := dataQueue.count + 1;
end;

procedure Unreserve();
begin
  assert reserved > 0 "slot reservation underflow";
  reserved := reserved - 1;
end;

procedure PopRequest(c : Core);
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queues[c].count then
      queues[c].lines[i] := queues[c].lines[i + 1];
    end;
  end;
  queues[c].count := queues[c].count - 1;
  undefine queues[c].lines[queues[c].count];
  queues[c].inFlight := false;
end;

procedure Release(e : Entry);
begin
  undefine tracker[e];
  tracker[e].phase := FREE;
end;

function CoreReady(c : Core) : boolean;
begin
  return queues[c].count > 0 & !queues[c].inFlight
         & !LineHeld(queues[c].lines[0]) & EntryAvailable(c) & SlotFree();
end;

function UsesResponse(op : LineOp) : boolean;
begin
  return op.kind != VICTIM_READ;
end;

-- ===============================================================
-- Data stage
-- ===============================================================

-- One beat of every active line operation. Each way macro and the
-- response register may be used once a cycle.
procedure DataBeats();
var macroUse : array[Way] of 0..ENGINE_COUNT;
    responseUse : 0..ENGINE_COUNT;
begin
  for w : Way do
    macroUse[w] := 0;
  end;
  responseUse := 0;

  for g : Engine do
    alias a : engines[g] do
      if a.busy then
        macroUse[a.op.way] := macroUse[a.op.way] + 1;
        switch a.op.kind
        case READ_HIT:
          assert !isundefined(rows[a.op.way][a.beat]) "read of a row never written";
          assert rows[a.op.way][a.beat] = a.op.line "response beat carries another line's data";
        case VICTIM_READ:
          assert !isundefined(rows[a.op.way][a.beat]) "victim read of a row never written";
          assert rows[a.op.way][a.beat] = a.op.line "victim beat carries another line's data";
        case FILL_WRITE:
          rows[a.op.way][a.beat] := a.op.line;
        end;
        if UsesResponse(a.op) then
          responseUse := responseUse + 1;
          assert credits > 0 "response beat sent without credit";
          credits := credits - 1;
        end;
        if a.beat = BEATS - 1 then
          switch a.op.kind
          case READ_HIT, FILL_WRITE:
            outstanding[a.op.core][a.op.line] := false;
            if a.op.hasEntry then
              Release(a.op.entry);
            end;
          case VICTIM_READ:
            -- the victim write is now in the writeback buffer
            tracker[a.op.entry].victimValid := false;
            undefine tracker[a.op.entry].victim;
          end;
          undefine a;
          a.busy := false;
        else
          a.beat := a.beat + 1;
        end;
      end;
    end;
  end;

  for w : Way do
    assert macroUse[w] <= 1 "way macro collision";
  end;
  assert responseUse <= 1 "response register collision";
end;

-- Start the queue head next cycle when its macro is free, the response
-- register is free and four beats of credit are in hand.
procedure DataStart();
var op : LineOp;
    blocked : boolean;
    started : boolean;
begin
  if dataQueue.count > 0 then
    op := dataQueue.ops[0];
    blocked := false;
    for g : Engine do
      if engines[g].busy then
        if engines[g].op.way = op.way then
          blocked := true;
        end;
        if UsesResponse(engines[g].op) & UsesResponse(op) then
          blocked := true;
        end;
      end;
    end;
    if UsesResponse(op) & credits < BEATS then
      blocked := true;
    end;
    if !blocked then
      started := false;
      for g : Engine do
        if !started & !engines[g].busy then
          engines[g].busy := true;
          engines[g].op := op;
          engines[g].beat := 0;
          started := true;
        end;
      end;
      if started then
        for i : 0..SLOT_COUNT-2 do
          if i + 1 < dataQueue.count then
            dataQueue.ops[i] := dataQueue.ops[i + 1];
          end;
        end;
        dataQueue.count := dataQueue.count - 1;
        undefine dataQueue.ops[dataQueue.count];
      end;
    end;
  end;
end;

-- ===============================================================
-- Compare stage
-- ===============================================================

procedure NewTagWrite(row : TagRow);
begin
  assert !tagWrite.valid "second pending tag write";
  tagWrite.valid := true;
  tagWrite.wait := TAG_WRITE_LATENCY - 2;
  tagWrite.row := row;
  tagWrite.overtaken := false;
end;

procedure Compare(snoopNeeded : boolean);
var op : LineOp;
    row : TagRow;
    hit : boolean;
    hitWay : Way;
    victimFound : boolean;
    victimWay : Way;
    free : Entry;
    freeFound : boolean;
begin
  if lookup.valid then
    row := lookup.row;
    hit := false;
    for w : Way do
      if row[w].valid then
        if row[w].line = lookup.line then
          hit := true;
          hitWay := w;
        end;
      end;
    end;

    switch lookup.source
    case FROM_CORE:
      if hit then
        if snoopNeeded then
          -- a shared hit waits in the tracker for its snoop responses
          freeFound := false;
          for e : Entry do
            if !freeFound & tracker[e].phase = FREE then
              free := e;
              freeFound := true;
            end;
          end;
          assert freeFound "tracker entry taken after grant";
          tracker[free].phase := SNOOP_WAIT;
          tracker[free].core := lookup.core;
          tracker[free].line := lookup.line;
          tracker[free].way := hitWay;
          tracker[free].victimValid := false;
          Unreserve();
        else
          undefine op;
          op.kind := READ_HIT;
          op.way := hitWay;
          op.core := lookup.core;
          op.line := lookup.line;
          op.hasEntry := false;
          Enqueue(op);
          Unreserve();
        end;
        PopRequest(lookup.core);
      else
        -- core N allocates only in way N, invalid ways first
        victimFound := false;
        for w : Way do
          if w = lookup.core & !row[w].fillPending then
            victimFound := true;
            victimWay := w;
            if row[w].valid & VICTIM_MAY_BE_BUSY = 0 then
              victimFound := !LineHeld(row[w].line);
            end;
          end;
        end;
        if !victimFound then
          -- Every allowed way is fill-pending or holds a line that a tracker
          -- entry is working on, so the request retries.
          queues[lookup.core].inFlight := false;
          Unreserve();
        else
          for e : Entry do
            if tracker[e].phase != FREE & tracker[e].phase != SNOOP_WAIT
               & tracker[e].phase != SNOOP_READY & tracker[e].phase != SNOOP_ISSUED then
              assert tracker[e].way != victimWay "two misses picked one victim way";
            end;
          end;
          freeFound := false;
          for e : Entry do
            if !freeFound & tracker[e].phase = FREE then
              free := e;
              freeFound := true;
            end;
          end;
          assert freeFound "tracker entry taken after grant";
          tracker[free].phase := MISS;
          tracker[free].core := lookup.core;
          tracker[free].line := lookup.line;
          tracker[free].way := victimWay;
          tracker[free].fillArrived := false;
          tracker[free].victimValid := row[victimWay].valid;
          if row[victimWay].valid then
            tracker[free].victim := row[victimWay].line;
            undefine op;
            op.kind := VICTIM_READ;
            op.way := victimWay;
            op.core := lookup.core;
            op.line := row[victimWay].line;
            op.entry := free;
            op.hasEntry := true;
            Enqueue(op);
          end;
          Unreserve();
          row[victimWay].valid := false;
          undefine row[victimWay].line;
          row[victimWay].fillPending := true;
          NewTagWrite(row);
          PopRequest(lookup.core);
        end;
      end;

    case FROM_SNOOP:
      assert hit "snoop completion lost its line";
      undefine op;
      op.kind := READ_HIT;
      op.way := hitWay;
      op.core := lookup.core;
      op.line := lookup.line;
      op.entry := lookup.entry;
      op.hasEntry := true;
      Enqueue(op);
      Unreserve();
      NewTagWrite(row);

    case FROM_FILL:
      alias t : tracker[lookup.entry] do
        assert row[t.way].fillPending "fill into a way that is not fill-pending";
        row[t.way].valid := true;
        row[t.way].line := t.line;
        row[t.way].fillPending := false;
        undefine op;
        op.kind := FILL_WRITE;
        op.way := t.way;
        op.core := t.core;
        op.line := t.line;
        op.entry := lookup.entry;
        op.hasEntry := true;
        Enqueue(op);
        Unreserve();
        NewTagWrite(row);
      end;
    end;

    undefine lookup;
    lookup.valid := false;
  end;
end;

-- ===============================================================
-- Issue loop
-- ===============================================================

procedure Grant(source : Source; c : Core; e : Entry; l : Line);
begin
  assert !tagWrite.valid "lookup granted ahead of an earlier tag write";
  lookup.valid := true;
  lookup.source := source;
  lookup.core := c;
  lookup.entry := e;
  lookup.line := l;
  lookup.row := tags;
  lastLookup := true;
  reserved := reserved + 1;
end;

-- Priority: pending tag write, snoop completions, fill completions, then
-- the core queues round robin. Lookups to the set never go on two
-- consecutive cycles.
procedure Issue(writeReady : boolean; slotFree : boolean; ready : Flags);
var granted : boolean;
    c : Core;
begin
  granted := false;

  if writeReady then
    tags := tagWrite.row;
    undefine tagWrite;
    tagWrite.valid := false;
    granted := true;
  end;

  if !granted & !lastLookup & slotFree then
    for e : Entry do
      if !granted & tracker[e].phase = SNOOP_READY then
        Grant(FROM_SNOOP, tracker[e].core, e, tracker[e].line);
        tracker[e].phase := SNOOP_ISSUED;
        granted := true;
      end;
    end;
    for e : Entry do
      if !granted & tracker[e].phase = FILL_READY then
        Grant(FROM_FILL, tracker[e].core, e, tracker[e].line);
        tracker[e].phase := FILL_ISSUED;
        granted := true;
      end;
    end;
    for k : 0..CORE_COUNT-1 do
      c := (roundRobin + k) % CORE_COUNT;
      if !granted & ready[c] then
        Grant(FROM_CORE, c, 0, queues[c].lines[0]);
        queues[c].inFlight := true;
        roundRobin := (c + 1) % CORE_COUNT;
        overtaken[c] := 0;
        for d : Core do
          if d != c & ready[d] then
            assert overtaken[d] < CORE_COUNT - 1 "core request overtaken twice while ready";
            overtaken[d] := overtaken[d] + 1;
          end;
        end;
        granted := true;
      end;
    end;
    if granted then
      return;
    end;
  end;

  lastLookup := false;
end;

-- ===============================================================
-- Clock
-- ===============================================================

-- One rule firing is one clock cycle. The parameters are the inputs of
-- the cycle: a new request from each core (LINE_COUNT is none), a memory
-- fill for one entry, one entry's snoop responses complete, a response
-- beat drained by the switch, and whether a hit needs snoops.
ruleset arrive0 : 0..LINE_COUNT; arrive1 : 0..LINE_COUNT;
        fill : 0..ENTRY_COUNT; snoops : 0..ENTRY_COUNT;
        drain : boolean; snoopNeeded : boolean do

  rule "cycle"
    (arrive0 = LINE_COUNT
     | queues[0].count < QUEUE_DEPTH & !outstanding[0][arrive0])
    & (arrive1 = LINE_COUNT
       | queues[1].count < QUEUE_DEPTH & !outstanding[1][arrive1])
    & (fill = ENTRY_COUNT
       | tracker[fill].phase = MISS & !tracker[fill].fillArrived)
    & (snoops = ENTRY_COUNT | tracker[snoops].phase = SNOOP_WAIT)
    & (!drain | credits < RESPONSE_CREDITS)
    & (!snoopNeeded | lookup.valid & lookup.source = FROM_CORE)
  ==>
  var slotFree : boolean;
      writeReady : boolean;
      ready : Flags;
  begin
    -- issue inputs are the registers at the start of the cycle
    slotFree := SlotFree();
    for c : Core do
      ready[c] := CoreReady(c);
    end;
    writeReady := tagWrite.valid & tagWrite.wait = 0;
    if tagWrite.valid then
      if tagWrite.wait > 0 then
        tagWrite.wait := tagWrite.wait - 1;
      end;
    end;

    DataBeats();
    DataStart();
    Compare(snoopNeeded);

    Issue(writeReady, slotFree, ready);

    -- hub and memory
    if fill != ENTRY_COUNT then
      tracker[fill].fillArrived := true;
    end;
    if snoops != ENTRY_COUNT then
      tracker[snoops].phase := SNOOP_READY;
    end;
    for e : Entry do
      if tracker[e].phase = MISS & tracker[e].fillArrived & !tracker[e].victimValid then
        tracker[e].phase := FILL_READY;
      end;
    end;
    if drain then
      credits := credits + 1;
    end;

    -- core requests
    if arrive0 != LINE_COUNT then
      queues[0].lines[queues[0].count] := arrive0;
      queues[0].count := queues[0].count + 1;
      outstanding[0][arrive0] := true;
    end;
    if arrive1 != LINE_COUNT then
      queues[1].lines[queues[1].count] := arrive1;
      queues[1].count := queues[1].count + 1;
      outstanding[1][arrive1] := true;
    end;
  end;

end;

-- ===============================================================
-- Reset
-- ===============================================================

startstate "reset"
begin
  undefine queues;
  for c : Core do
    queues[c].count := 0;
    queues[c].inFlight := false;
    overtaken[c] := 0;
    for l : Line do
      outstanding[c][l] := false;
    end;
  end;
  roundRobin := 0;
  lastLookup := false;
  undefine tags;
  for w : Way do
    tags[w].valid := false;
    tags[w].fillPending := false;
  end;
  undefine lookup;
  lookup.valid := false;
  undefine tagWrite;
  tagWrite.valid := false;
  undefine tracker;
  for e : Entry do
    tracker[e].phase := FREE;
  end;
  reserved := 0;
  undefine dataQueue;
  dataQueue.count := 0;
  undefine engines;
  for g : Engine do
    engines[g].busy := false;
  end;
  undefine rows;
  credits := RESPONSE_CREDITS;
end;

-- ===============================================================
-- Properties
-- ===============================================================

invariant "one tracker entry a line"
  forall e : Entry do forall f : Entry do forall l : Line do
    e = f | tracker[e].phase = FREE | tracker[f].phase = FREE
    | !((tracker[e].line = l | (tracker[e].victimValid & tracker[e].victim = l))
        & (tracker[f].line = l | (tracker[f].victimValid & tracker[f].victim = l)))
  end end end;

invariant "a line in one way at most"
  forall v : Way do forall w : Way do
    v = w | !tags[v].valid | !tags[w].valid | tags[v].line != tags[w].line
  end end;

liveness "every request completes and the bank drains"
  forall c : Core do queues[c].count = 0 end
  & forall e : Entry do tracker[e].phase = FREE end
  & dataQueue.count = 0
  & forall g : Engine do !engines[g].busy end;
