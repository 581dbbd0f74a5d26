-- ---------------------------------------------------------------
-- message.m  Shared-line message model of one bank
-- ---------------------------------------------------------------

-- ===============================================================
-- Sizes and switches
-- ===============================================================

const
  CORE_COUNT    : 2;
  LINE_COUNT    : 2;
  WAY_COUNT     : 1;
  ENTRY_COUNT   : 2;
  BUFFER_LINES  : 1;
  DATA_VALUES   : 2;
  QUEUE_DEPTH   : 2;
  LINK_DEPTH    : 1;

  -- One shared way makes the two lines compete, so misses evict, the
  -- victim is back-invalidated and the writeback buffer is used. The
  -- filter result reaches the tracker entry in the cycle of the query
  -- and the writeback buffer holds one line, to stay within five minutes.

  -- Variants, each 0 as specified. The Makefile flips one at a time to
  -- show that the matching check fails.
  COMPACK_ON_REQUEST_LINK : 0;
  VICTIM_MAY_BE_BUSY      : 0;
  NO_READ_AFTER_WRITE_HOLD : 0;

-- ===============================================================
-- Types
-- ===============================================================

type
  Core        : scalarset(CORE_COUNT);
  Line        : scalarset(LINE_COUNT);
  Way         : scalarset(WAY_COUNT);
  Entry       : scalarset(ENTRY_COUNT);
  BufferSlot  : scalarset(BUFFER_LINES);
  Data        : 0..DATA_VALUES-1;
  Count       : 0..CORE_COUNT;
  QueueIndex  : 0..QUEUE_DEPTH-1;
  QueueCount  : 0..QUEUE_DEPTH;

  CoreState   : enum { CORE_I, CORE_S, CORE_E, CORE_M };
  Waiting     : enum { IDLE, WAIT_READ_SHARED, WAIT_READ_UNIQUE, WAIT_CLEAN_UNIQUE,
                       WAIT_WRITE_BACK, WAIT_EVICT };
  Granted     : enum { GRANT_I, GRANT_S, GRANT_E };

  Kind        : enum { READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE, WRITE_BACK, EVICT,
                       COMP_ACK, RESPONSE, SNP_SHARED, SNP_UNIQUE, SNP_RESP,
                       SNP_RESP_DATA, FLT_QUERY, FLT_UPDATE, FLT_RESULT };
  QueryKind   : enum { FQ_SHARED, FQ_UNIQUE, FQ_BACKINV, FQ_READ };

  Holders     : array[Core] of boolean;

  Message : record
    kind       : Kind;
    op         : Kind;
    line       : Line;
    data       : Data;
    core       : Core;
    entry      : Entry;
    way        : Way;
    state      : Granted;
    ack        : boolean;
    query      : QueryKind;
    presence   : Holders;
    owner      : Core;
    ownerValid : boolean;
    snooped    : Holders;
  end;

  Queue : record
    items : array[QueueIndex] of Message;
    count : QueueCount;
  end;

  CoreLine : record
    state   : CoreState;
    waiting : Waiting;
    data    : Data;
  end;

  WayEntry : record
    valid       : boolean;
    line        : Line;
    dirty       : boolean;
    data        : Data;
    fillPending : boolean;
  end;

  FilterEntry : record
    presence   : Holders;
    owner      : Core;
    ownerValid : boolean;
  end;

  BufferEntry : record
    valid : boolean;
    line  : Line;
    data  : Data;
  end;

  Phase       : enum { SNOOP, COMPLETE, WAIT_ACK, MISS };
  VictimPhase : enum { VICTIM_NONE, VICTIM_SNOOP, VICTIM_WRITE };
  FillPhase   : enum { FILL_READ, FILL_DATA };

  TrackerEntry : record
    busy          : boolean;
    phase         : Phase;
    core          : Core;
    op            : Kind;
    line          : Line;
    data          : Data;
    way           : Way;
    victimPhase   : VictimPhase;
    victim        : Line;
    fillPhase     : FillPhase;
    resultSeen    : boolean;
    expected      : Count;
    received      : Count;
    presence      : Holders;
    owner         : Core;
    ownerValid    : boolean;
  end;

-- ===============================================================
-- State
-- ===============================================================

var
  cores         : array[Core] of array[Line] of CoreLine;
  requestLink   : array[Core] of Queue;
  responseLink  : array[Core] of Queue;
  snoopLink     : array[Core] of Queue;
  snoopRespLink : array[Core] of Queue;
  ways          : array[Way] of WayEntry;
  filter        : array[Way] of FilterEntry;
  tracker       : array[Entry] of TrackerEntry;
  writeBuffer   : array[BufferSlot] of BufferEntry;
  memory        : array[Line] of Data;
  latest        : array[Line] of Data;
  draining      : boolean;

-- ===============================================================
-- Queues
-- ===============================================================

procedure Push(var q : Queue; m : Message);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q : Queue);
begin
  assert q.count > 0 "pop of an empty queue";
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

function RequestRoom(q : Queue) : boolean;
begin
  return q.count < QUEUE_DEPTH;
end;

function Room(q : Queue) : boolean;
begin
  return q.count < LINK_DEPTH;
end;

function Blank() : Message;
var m : Message;
begin
  undefine m;
  return m;
end;

-- ===============================================================
-- Bank functions
-- ===============================================================

function LineHeld(l : Line) : boolean;
begin
  for e : Entry do
    if tracker[e].busy then
      if tracker[e].line = l then
        return true;
      end;
      if tracker[e].victimPhase != VICTIM_NONE then
        if tracker[e].victim = l then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Each core keeps one entry in reserve, so a core that already holds an
-- entry takes another only while a free one is left for every core that
-- holds none.
function EntryAvailable(c : Core) : boolean;
var free : 0..ENTRY_COUNT;
    own  : 0..ENTRY_COUNT;
    short : Count;
    holds : boolean;
begin
  free := 0;
  own := 0;
  for e : Entry do
    if !tracker[e].busy then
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
        if tracker[e].busy then
          if tracker[e].core = d then
            holds := true;
          end;
        end;
      end;
      if !holds then
        short := short + 1;
      end;
    end;
  end;
  if free = 0 then
    return false;
  end;
  return own = 0 | free > short;
end;

function Hit(l : Line) : boolean;
begin
  for w : Way do
    if ways[w].valid then
      if ways[w].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function InvalidWayFree() : boolean;
begin
  for w : Way do
    if !ways[w].valid & !ways[w].fillPending then
      return true;
    end;
  end;
  return false;
end;

function SnoopDone(t : TrackerEntry) : boolean;
begin
  return t.resultSeen & t.received = t.expected;
end;

procedure StartSnoopCount(var t : TrackerEntry);
begin
  t.resultSeen := false;
  t.expected := 0;
  t.received := 0;
  undefine t.presence;
  undefine t.owner;
  undefine t.ownerValid;
end;

procedure ClearSnoopCount(var t : TrackerEntry);
begin
  undefine t.resultSeen;
  undefine t.expected;
  undefine t.received;
end;

-- Leave the snoop phase once the result and every response are in.
procedure EndSnoopPhase(e : Entry);
begin
  alias t : tracker[e] do
    if SnoopDone(t) then
      if t.phase = SNOOP then
        t.phase := COMPLETE;
      else
        undefine t.presence;
        undefine t.owner;
        undefine t.ownerValid;
        t.victimPhase := VICTIM_WRITE;
      end;
      ClearSnoopCount(t);
    end;
  end;
end;

procedure Release(e : Entry);
begin
  undefine tracker[e];
  tracker[e].busy := false;
end;

-- ===============================================================
-- Hub filter
-- ===============================================================

procedure TakeResult(m : Message);
var n : Count;
begin
  alias t : tracker[m.entry] do
    assert t.busy & (t.phase = SNOOP | t.victimPhase = VICTIM_SNOOP) "unexpected filter result";
    assert !t.resultSeen "second filter result";
    n := 0;
    for d : Core do
      if m.snooped[d] then
        n := n + 1;
      end;
    end;
    t.resultSeen := true;
    t.expected := n;
    t.presence := m.presence;
    t.ownerValid := m.ownerValid;
    if m.ownerValid then
      t.owner := m.owner;
    end;
  end;
  EndSnoopPhase(m.entry);
end;

-- Filter requests of the bank are served in order as they are sent, which
-- is what the in-order filter link gives. The result reaches the entry at
-- once, so a snoop response never arrives ahead of its result here.
function HubReady() : boolean;
begin
  return forall d : Core do Room(snoopLink[d]) end;
end;

procedure HubServes(m : Message);
var r : Message;
    s : Message;
    target : boolean;
begin
  alias f : filter[m.way] do
    if m.kind = FLT_UPDATE then
      f.presence := m.presence;
      f.ownerValid := m.ownerValid;
      if m.ownerValid then
        f.owner := m.owner;
      else
        undefine f.owner;
      end;
    else
      r := Blank();
      r.kind := FLT_RESULT;
      r.entry := m.entry;
      r.presence := f.presence;
      r.ownerValid := f.ownerValid;
      if f.ownerValid then
        r.owner := f.owner;
      end;
      for d : Core do
        switch m.query
        case FQ_SHARED:
          target := false;
          if f.ownerValid then
            target := f.owner = d & d != m.core;
          end;
        case FQ_UNIQUE:
          target := f.presence[d] & d != m.core;
        case FQ_BACKINV:
          target := f.presence[d];
        else
          target := false;
        end;
        r.snooped[d] := target;
        if target then
          s := Blank();
          s.line := m.line;
          if m.query = FQ_SHARED then
            s.kind := SNP_SHARED;
          else
            s.kind := SNP_UNIQUE;
          end;
          Push(snoopLink[d], s);
        end;
      end;
      TakeResult(r);
    end;
  end;
end;

procedure SendFilterUpdate(w : Way; presence : Holders; owner : Core; ownerValid : boolean);
var m : Message;
begin
  m := Blank();
  m.kind := FLT_UPDATE;
  m.way := w;
  m.presence := presence;
  m.ownerValid := ownerValid;
  if ownerValid then
    m.owner := owner;
  end;
  HubServes(m);
end;

procedure SendResponse(c : Core; op : Kind; l : Line; state : Granted; ack : boolean;
                       withData : boolean; data : Data);
var m : Message;
begin
  m := Blank();
  m.kind := RESPONSE;
  m.op := op;
  m.line := l;
  m.state := state;
  m.ack := ack;
  if withData then
    m.data := data;
  end;
  Push(responseLink[c], m);
end;

-- ===============================================================
-- Cores
-- ===============================================================

procedure SendRequest(c : Core; op : Kind; l : Line);
var m : Message;
begin
  m := Blank();
  m.kind := op;
  m.line := l;
  if op = WRITE_BACK then
    m.data := cores[c][l].data;
  end;
  Push(requestLink[c], m);
end;

ruleset c : Core; l : Line do

  rule "core read shared"
    cores[c][l].state = CORE_I & cores[c][l].waiting = IDLE
    & RequestRoom(requestLink[c]) & !draining
  ==>
  begin
    SendRequest(c, READ_SHARED, l);
    cores[c][l].waiting := WAIT_READ_SHARED;
  end;

  rule "core read unique"
    cores[c][l].state = CORE_I & cores[c][l].waiting = IDLE
    & RequestRoom(requestLink[c]) & !draining
  ==>
  begin
    SendRequest(c, READ_UNIQUE, l);
    cores[c][l].waiting := WAIT_READ_UNIQUE;
  end;

  rule "core clean unique"
    cores[c][l].state = CORE_S & cores[c][l].waiting = IDLE
    & RequestRoom(requestLink[c]) & !draining
  ==>
  begin
    SendRequest(c, CLEAN_UNIQUE, l);
    cores[c][l].waiting := WAIT_CLEAN_UNIQUE;
  end;

  rule "core evict"
    (cores[c][l].state = CORE_S | cores[c][l].state = CORE_E)
    & cores[c][l].waiting = IDLE & RequestRoom(requestLink[c]) & !draining
  ==>
  begin
    SendRequest(c, EVICT, l);
    cores[c][l].state := CORE_I;
    undefine cores[c][l].data;
    cores[c][l].waiting := WAIT_EVICT;
  end;

  -- the core keeps the data to answer snoops until the response
  rule "core write back"
    cores[c][l].state = CORE_M & cores[c][l].waiting = IDLE
    & RequestRoom(requestLink[c]) & !draining
  ==>
  begin
    SendRequest(c, WRITE_BACK, l);
    cores[c][l].state := CORE_I;
    cores[c][l].waiting := WAIT_WRITE_BACK;
  end;

  -- One store per ownership keeps the data counter small. Every store
  -- still changes the value, so a stale copy shows.
  rule "core store"
    cores[c][l].state = CORE_E
    & cores[c][l].waiting = IDLE & !draining
  ==>
  begin
    cores[c][l].data := (cores[c][l].data + 1) % DATA_VALUES;
    cores[c][l].state := CORE_M;
    latest[l] := cores[c][l].data;
  end;

end;

ruleset c : Core do

  rule "core takes snoop"
    snoopLink[c].count > 0 & Room(snoopRespLink[c])
  ==>
  var s : Message;
      r : Message;
      l : Line;
  begin
    s := snoopLink[c].items[0];
    l := s.line;
    Pop(snoopLink[c]);
    r := Blank();
    r.line := l;
    r.kind := SNP_RESP;
    alias line : cores[c][l] do
      if line.waiting = WAIT_WRITE_BACK then
        r.kind := SNP_RESP_DATA;
        r.data := line.data;
      elsif line.waiting = WAIT_EVICT then
        r.kind := SNP_RESP;
      else
        assert line.waiting = IDLE | line.waiting = WAIT_CLEAN_UNIQUE "snoop reached a core ahead of its data";
        assert line.state != CORE_I "snoop to a core that does not hold the line";
        if line.state = CORE_M then
          r.kind := SNP_RESP_DATA;
          r.data := line.data;
        end;
        if s.kind = SNP_UNIQUE then
          line.state := CORE_I;
          undefine line.data;
        else
          line.state := CORE_S;
        end;
      end;
    end;
    Push(snoopRespLink[c], r);
  end;

  -- CompAck leaves with the last beat, so the core takes a response
  -- that needs one only with room on the CompAck link.
  rule "core takes response"
    responseLink[c].count > 0
    & (!responseLink[c].items[0].ack
       | COMPACK_ON_REQUEST_LINK = 0 & Room(snoopRespLink[c])
       | COMPACK_ON_REQUEST_LINK = 1 & RequestRoom(requestLink[c]))
  ==>
  var m : Message;
      r : Message;
  begin
    m := responseLink[c].items[0];
    Pop(responseLink[c]);
    alias line : cores[c][m.line] do
      switch m.op
      case READ_SHARED:
        assert line.waiting = WAIT_READ_SHARED "unexpected ReadShared response";
        assert m.state = GRANT_S | m.state = GRANT_E "ReadShared granted I";
        assert m.data = latest[m.line] "ReadShared returned stale data";
        line.data := m.data;
        if m.state = GRANT_S then line.state := CORE_S; else line.state := CORE_E; end;
      case READ_UNIQUE:
        assert line.waiting = WAIT_READ_UNIQUE "unexpected ReadUnique response";
        assert m.state = GRANT_E "ReadUnique not granted E";
        assert m.data = latest[m.line] "ReadUnique returned stale data";
        line.data := m.data;
        line.state := CORE_E;
      case CLEAN_UNIQUE:
        assert line.waiting = WAIT_CLEAN_UNIQUE "unexpected CleanUnique response";
        if m.state = GRANT_E then
          assert line.state = CORE_S "CleanUnique granted E to a core without a copy";
          line.state := CORE_E;
        else
          assert m.state = GRANT_I "CleanUnique granted S";
          assert line.state = CORE_I "CleanUnique refused while the core still holds S";
        end;
      case WRITE_BACK:
        assert line.waiting = WAIT_WRITE_BACK "unexpected WriteBack response";
        assert m.state = GRANT_I "WriteBack not granted I";
        undefine line.data;
      case EVICT:
        assert line.waiting = WAIT_EVICT "unexpected Evict response";
        assert m.state = GRANT_I "Evict not granted I";
      else
        error "unknown response";
      end;
      line.waiting := IDLE;
      if m.ack then
        r := Blank();
        r.kind := COMP_ACK;
        r.line := m.line;
        if COMPACK_ON_REQUEST_LINK = 1 then
          Push(requestLink[c], r);
        else
          Push(snoopRespLink[c], r);
        end;
      end;
    end;
  end;

end;

-- ===============================================================
-- Bank issue loop
-- ===============================================================

procedure StartEntry(e : Entry; c : Core; m : Message);
begin
  undefine tracker[e];
  tracker[e].busy := true;
  tracker[e].core := c;
  tracker[e].op := m.kind;
  tracker[e].line := m.line;
  tracker[e].victimPhase := VICTIM_NONE;
  if m.kind = WRITE_BACK then
    tracker[e].data := m.data;
  end;
end;

procedure SendQuery(e : Entry);
var m : Message;
begin
  m := Blank();
  m.kind := FLT_QUERY;
  m.way := tracker[e].way;
  m.core := tracker[e].core;
  m.entry := e;
  if tracker[e].victimPhase = VICTIM_SNOOP then
    m.line := tracker[e].victim;
    m.query := FQ_BACKINV;
  else
    m.line := tracker[e].line;
    switch tracker[e].op
    case READ_SHARED:               m.query := FQ_SHARED;
    case READ_UNIQUE, CLEAN_UNIQUE: m.query := FQ_UNIQUE;
    else                            m.query := FQ_READ;
    end;
  end;
  HubServes(m);
end;

function FreeEntryIs(e : Entry) : boolean;
begin
  return !tracker[e].busy;
end;

-- Grant one core's queue head. Arbitration is free, which covers round
-- robin and every other fair order.
ruleset c : Core; e : Entry do

  rule "grant hit or non-allocating request"
    requestLink[c].count > 0
    & requestLink[c].items[0].kind != COMP_ACK
    & FreeEntryIs(e)
    & !LineHeld(requestLink[c].items[0].line)
    & EntryAvailable(c)
    & (Hit(requestLink[c].items[0].line) & HubReady()
       | !Hit(requestLink[c].items[0].line) & Room(responseLink[c])
         & (requestLink[c].items[0].kind = CLEAN_UNIQUE
            | requestLink[c].items[0].kind = WRITE_BACK
            | requestLink[c].items[0].kind = EVICT))
  ==>
  var m : Message;
  begin
    m := requestLink[c].items[0];
    Pop(requestLink[c]);
    StartEntry(e, c, m);
    if Hit(m.line) then
      for w : Way do
        if ways[w].valid then
          if ways[w].line = m.line then
            tracker[e].way := w;
          end;
        end;
      end;
      tracker[e].phase := SNOOP;
      StartSnoopCount(tracker[e]);
      SendQuery(e);
    else
      -- A CleanUnique, WriteBack or Evict that misses was overtaken by a
      -- back-invalidation, which already took the core's copy.
      SendResponse(c, m.kind, m.line, GRANT_I, false, false, 0);
      Release(e);
    end;
  end;

end;

ruleset c : Core; e : Entry; w : Way do

  rule "grant allocating miss"
    requestLink[c].count > 0
    & (requestLink[c].items[0].kind = READ_SHARED | requestLink[c].items[0].kind = READ_UNIQUE)
    & FreeEntryIs(e)
    & !LineHeld(requestLink[c].items[0].line)
    & EntryAvailable(c)
    & !Hit(requestLink[c].items[0].line)
    & !ways[w].fillPending
    & (!ways[w].valid | !InvalidWayFree())
    & (!ways[w].valid | VICTIM_MAY_BE_BUSY = 1 | !LineHeld(ways[w].line))
    & (!ways[w].valid | HubReady())
  ==>
  var m : Message;
  begin
    m := requestLink[c].items[0];
    Pop(requestLink[c]);
    StartEntry(e, c, m);
    tracker[e].phase := MISS;
    tracker[e].way := w;
    tracker[e].fillPhase := FILL_READ;
    ways[w].fillPending := true;
    if ways[w].valid then
      tracker[e].victim := ways[w].line;
      tracker[e].victimPhase := VICTIM_SNOOP;
      StartSnoopCount(tracker[e]);
      SendQuery(e);
    end;
  end;

end;

ruleset c : Core do

  rule "CompAck leaves the request queue"
    COMPACK_ON_REQUEST_LINK = 1
    & requestLink[c].count > 0
    & requestLink[c].items[0].kind = COMP_ACK
  ==>
  var m : Message;
      found : boolean;
  begin
    m := requestLink[c].items[0];
    Pop(requestLink[c]);
    found := false;
    for e : Entry do
      if tracker[e].busy then
        if tracker[e].phase = WAIT_ACK & tracker[e].line = m.line & tracker[e].core = c then
          Release(e);
          found := true;
        end;
      end;
    end;
    assert found "CompAck with no waiting entry";
  end;

end;

-- ===============================================================
-- Bank tracker
-- ===============================================================

ruleset e : Entry do

  -- The victim stops blocking its line once the write is in the buffer.
  rule "victim write"
    tracker[e].busy & tracker[e].victimPhase = VICTIM_WRITE
  ==>
  var placed : boolean;
  begin
    alias way : ways[tracker[e].way] do
      placed := !way.dirty;
      if way.dirty then
        for b : BufferSlot do
          if !placed & !writeBuffer[b].valid then
            writeBuffer[b].valid := true;
            writeBuffer[b].line := way.line;
            writeBuffer[b].data := way.data;
            placed := true;
          end;
        end;
      end;
      if placed then
        way.valid := false;
        undefine way.line;
        undefine way.dirty;
        undefine way.data;
        tracker[e].victimPhase := VICTIM_NONE;
        undefine tracker[e].victim;
      end;
    end;
  end;

  rule "fill completion"
    tracker[e].busy & tracker[e].phase = MISS
    & tracker[e].victimPhase = VICTIM_NONE & tracker[e].fillPhase = FILL_DATA
    & Room(responseLink[tracker[e].core])
  ==>
  var presence : Holders;
      granted : Granted;
  begin
    alias t : tracker[e] do
      alias way : ways[t.way] do
        way.valid := true;
        way.line := t.line;
        way.dirty := false;
        way.data := t.data;
        way.fillPending := false;
      end;
      for d : Core do
        presence[d] := (d = t.core);
      end;
      if t.op = READ_UNIQUE then
        granted := GRANT_E;
      else
        granted := GRANT_S;
      end;
      SendFilterUpdate(t.way, presence, t.core, t.op = READ_UNIQUE);
      SendResponse(t.core, t.op, t.line, granted, true, true, t.data);
      undefine t.fillPhase;
      undefine t.data;
      t.phase := WAIT_ACK;
    end;
  end;

  rule "request completion"
    tracker[e].busy & tracker[e].phase = COMPLETE
    & Room(responseLink[tracker[e].core])
  ==>
  var presence : Holders;
      listed : boolean;
      ownerValid : boolean;
  begin
    alias t : tracker[e] do
      alias way : ways[t.way] do
        listed := t.presence[t.core];
        switch t.op
        case READ_SHARED:
          presence := t.presence;
          presence[t.core] := true;
          SendFilterUpdate(t.way, presence, t.core, false);
          SendResponse(t.core, t.op, t.line, GRANT_S, true, true, way.data);
          t.phase := WAIT_ACK;
        case READ_UNIQUE:
          for d : Core do
            presence[d] := (d = t.core);
          end;
          SendFilterUpdate(t.way, presence, t.core, true);
          SendResponse(t.core, t.op, t.line, GRANT_E, true, true, way.data);
          t.phase := WAIT_ACK;
        case CLEAN_UNIQUE:
          for d : Core do
            presence[d] := listed & (d = t.core);
          end;
          SendFilterUpdate(t.way, presence, t.core, listed);
          if listed then
            SendResponse(t.core, t.op, t.line, GRANT_E, true, false, 0);
            t.phase := WAIT_ACK;
          else
            SendResponse(t.core, t.op, t.line, GRANT_I, false, false, 0);
            Release(e);
          end;
        case WRITE_BACK, EVICT:
          -- A WriteBack from a core that is no longer listed lost its data to
          -- a SnpUnique already, so it is dropped.
          if listed then
            if t.op = WRITE_BACK then
              way.data := t.data;
              way.dirty := true;
            end;
            presence := t.presence;
            presence[t.core] := false;
            ownerValid := t.ownerValid;
            if ownerValid then
              if t.owner = t.core then
                ownerValid := false;
              end;
            end;
            if ownerValid then
              SendFilterUpdate(t.way, presence, t.owner, true);
            else
              SendFilterUpdate(t.way, presence, t.core, false);
            end;
          end;
          SendResponse(t.core, t.op, t.line, GRANT_I, false, false, 0);
          Release(e);
        else
          error "unknown tracker operation";
        end;
      end;
    end;
  end;

end;

-- ===============================================================
-- Bank snoop-response queue
-- ===============================================================

-- The bank drains this queue every cycle, so the rule has no guard on
-- bank state. A flit that no entry expects is an error.
ruleset c : Core do

  rule "bank takes snoop response or CompAck"
    snoopRespLink[c].count > 0
  ==>
  var m : Message;
      found : boolean;
  begin
    m := snoopRespLink[c].items[0];
    Pop(snoopRespLink[c]);
    found := false;
    for e : Entry do
      alias t : tracker[e] do
        if t.busy & !found then
          if m.kind = COMP_ACK then
            if t.phase = WAIT_ACK & t.line = m.line & t.core = c then
              Release(e);
              found := true;
            end;
          elsif (t.phase = SNOOP & t.line = m.line)
                | (t.victimPhase = VICTIM_SNOOP & t.victim = m.line) then
            assert t.received < CORE_COUNT "too many snoop responses";
            t.received := t.received + 1;
            if m.kind = SNP_RESP_DATA then
              ways[t.way].data := m.data;
              ways[t.way].dirty := true;
            end;
            EndSnoopPhase(e);
            found := true;
          end;
        end;
      end;
    end;
    assert found "snoop response or CompAck that no entry expects";
  end;

end;

-- ===============================================================
-- Hub: filter, writeback buffer and memory
-- ===============================================================

-- The hub holds a read of a line that sits in the writeback buffer until
-- that write's B response, because memory still holds the old data.
function HeldByBuffer(l : Line) : boolean;
begin
  if NO_READ_AFTER_WRITE_HOLD = 1 then
    return false;
  end;
  return exists b : BufferSlot do writeBuffer[b].valid & writeBuffer[b].line = l end;
end;

ruleset e : Entry do

  rule "memory read returns fill"
    tracker[e].busy & tracker[e].phase = MISS & tracker[e].fillPhase = FILL_READ
    & !HeldByBuffer(tracker[e].line)
  ==>
  begin
    tracker[e].data := memory[tracker[e].line];
    tracker[e].fillPhase := FILL_DATA;
  end;

end;

ruleset b : BufferSlot do

  rule "memory write B response"
    writeBuffer[b].valid
  ==>
  begin
    memory[writeBuffer[b].line] := writeBuffer[b].data;
    undefine writeBuffer[b];
    writeBuffer[b].valid := false;
  end;

end;

-- ===============================================================
-- Drain
-- ===============================================================

-- From any state the cores may stop issuing and storing. The run uses
-- stuck-state deadlock detection, so a drain that cannot reach an idle
-- bank is reported as a deadlock. This stands in for a liveness check,
-- which does not finish in time at this state count.
function Quiescent() : boolean;
begin
  return forall c : Core do
           requestLink[c].count = 0 & responseLink[c].count = 0
           & snoopLink[c].count = 0 & snoopRespLink[c].count = 0
           & forall l : Line do cores[c][l].waiting = IDLE end
         end
         & forall e : Entry do !tracker[e].busy end
         & forall b : BufferSlot do !writeBuffer[b].valid end;
end;

rule "cores stop issuing"
  !draining
==>
begin
  draining := true;
end;

rule "bank idle after drain"
  draining & Quiescent()
==>
begin
end;

-- ===============================================================
-- Reset
-- ===============================================================

startstate "reset"
begin
  undefine cores;
  for c : Core do
    for l : Line do
      cores[c][l].state := CORE_I;
      cores[c][l].waiting := IDLE;
    end;
  end;
  undefine requestLink;
  undefine responseLink;
  undefine snoopLink;
  undefine snoopRespLink;
  for c : Core do
    requestLink[c].count := 0;
    responseLink[c].count := 0;
    snoopLink[c].count := 0;
    snoopRespLink[c].count := 0;
  end;
  undefine ways;
  undefine filter;
  for w : Way do
    ways[w].valid := false;
    ways[w].fillPending := false;
    for c : Core do
      filter[w].presence[c] := false;
    end;
    filter[w].ownerValid := false;
  end;
  undefine tracker;
  for e : Entry do
    tracker[e].busy := false;
  end;
  undefine writeBuffer;
  for b : BufferSlot do
    writeBuffer[b].valid := false;
  end;
  for l : Line do
    memory[l] := 0;
    latest[l] := 0;
  end;
  draining := false;
end;

-- ===============================================================
-- Properties
-- ===============================================================

invariant "single writer, multiple readers"
  forall l : Line do forall c : Core do forall d : Core do
    c = d
    | !(cores[c][l].state = CORE_E | cores[c][l].state = CORE_M)
    | cores[d][l].state = CORE_I
  end end end;

invariant "every valid core copy holds the latest data"
  forall l : Line do forall c : Core do
    cores[c][l].state = CORE_I | cores[c][l].data = latest[l]
  end end;

invariant "a line held by a core is in the L2"
  forall l : Line do forall c : Core do
    cores[c][l].state = CORE_I | Hit(l)
  end end;

invariant "one tracker entry a line"
  forall e : Entry do forall f : Entry do forall l : Line do
    e = f | !tracker[e].busy | !tracker[f].busy
    | !((tracker[e].line = l | (tracker[e].victimPhase != VICTIM_NONE & tracker[e].victim = l))
        & (tracker[f].line = l | (tracker[f].victimPhase != VICTIM_NONE & tracker[f].victim = l)))
  end end end;

invariant "a line in one way at most"
  forall v : Way do forall w : Way do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].line != ways[w].line
  end end;

