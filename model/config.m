-- ===========================================================================
-- config.m : configuration and sequence messages of dcmp
-- ===========================================================================

-- Two streams and two slots. A LOAD packet has two DICT beats where the
-- design has 128, and a SEQ beat makes one production step. LIT beats,
-- record faults and events of the per-record checks are left out, because
-- they touch no table.

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  STREAMS      : 2;
  SLOTS        : 2;
  DICT_BEATS   : 2;
  QUEUE_DEPTH  : 2;
  FLIGHT_DEPTH : 2;
  EVENT_DEPTH  : 4;
  CLOSE_LIMIT  : 4;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  stream_t : 0..STREAMS-1;
  slot_t   : 0..SLOTS-1;

  beat_kind_t : enum { B_SEQ, B_LOAD, B_OPEN, B_CLOSE, B_BAD_CMD, B_DICT };

  beat_t : record
    kind      : beat_kind_t;
    tid       : stream_t;
    slot      : slot_t;
    length_ok : boolean;
    last      : boolean;
  end;

  event_t : enum { LOAD_OK, OPEN_OK, CLOSE_OK, LOAD_IN_USE, OPEN_IS_OPEN,
                   OPEN_NO_DICT, CLOSE_IDLE, BAD_CMD, NOT_OPEN, LOAD_BAD,
                   BAD_BEAT };

  packet_t : enum { P_IDLE, P_DATA, P_DROP, P_LOAD, P_TAIL, P_DISCARD };

  parser_t : record
    state    : packet_t;
    stream   : stream_t;
    slot     : slot_t;
    beats    : 0..DICT_BEATS+1;
    accepted : boolean;
    bad      : boolean;
  end;

  table_t : record
    open   : array [stream_t] of boolean;
    bind   : array [stream_t] of slot_t;
    loaded : array [slot_t] of boolean;
    count  : array [slot_t] of 0..STREAMS;
  end;

  -- one parsed beat: an event, a step, a dictionary write
  action_t : record
    has_event : boolean;
    code      : event_t;
    stream    : stream_t;
    slot      : slot_t;
    step      : boolean;
    write     : boolean;
  end;

  entry_kind_t : enum { E_STEP, E_EVENT, E_CLOSE, E_DONE };

  entry_t : record
    kind   : entry_kind_t;
    code   : event_t;
    stream : stream_t;
    slot   : slot_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  ingress       : beat_t;
  ingress_valid : boolean;

  parser  : parser_t;
  table   : table_t;
  closing : 0..CLOSE_LIMIT;
  writing : array [slot_t] of boolean;

  queue       : array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count : 0..QUEUE_DEPTH;

  flight       : array [0..FLIGHT_DEPTH-1] of entry_t;
  flight_count : 0..FLIGHT_DEPTH;

  context_open : array [stream_t] of boolean;
  context_slot : array [stream_t] of slot_t;

  -- reference that executes every beat at its handshake
  spec_parser    : parser_t;
  spec_table     : table_t;
  expected       : array [0..EVENT_DEPTH-1] of event_t;
  expected_count : 0..EVENT_DEPTH;

-- ===========================================================================
-- Command semantics
-- ===========================================================================

procedure clear_action(var a : action_t);
begin
  a.has_event := false;
  undefine a.code;
  undefine a.stream;
  undefine a.slot;
  a.step := false;
  a.write := false;
end;

procedure set_event(var a : action_t; code : event_t);
begin
  a.has_event := true;
  a.code := code;
end;

procedure end_packet(var p : parser_t);
begin
  p.state := P_IDLE;
  undefine p.stream;
  undefine p.slot;
  undefine p.beats;
  undefine p.accepted;
  undefine p.bad;
end;

-- LOAD outcome at its packet end
procedure finish_load(var p : parser_t; var t : table_t; var a : action_t);
begin
  a.slot := p.slot;
  if !p.accepted then
    set_event(a, LOAD_IN_USE);
  elsif p.bad | p.beats != DICT_BEATS then
    set_event(a, LOAD_BAD);
  else
    set_event(a, LOAD_OK);
    t.loaded[p.slot] := true;
  end;
  end_packet(p);
end;

procedure decide(b : beat_t; var p : parser_t; var t : table_t; var a : action_t);
begin
  clear_action(a);
  a.stream := b.tid;

  switch p.state

  -- first beat of a packet
  case P_IDLE:
    switch b.kind
    case B_SEQ:
      if t.open[b.tid] then
        a.step := true;
        a.slot := t.bind[b.tid];
        p.state := P_DATA;
        p.stream := b.tid;
        p.slot := t.bind[b.tid];
      else
        set_event(a, NOT_OPEN);
        p.state := P_DROP;
      end;

    case B_LOAD:
      p.state := P_LOAD;
      p.slot := b.slot;
      p.beats := 0;
      p.accepted := t.count[b.slot] = 0;
      p.bad := !b.length_ok;
      if p.accepted then
        t.loaded[b.slot] := false;
      end;

    case B_OPEN:
      a.slot := b.slot;
      if t.open[b.tid] then
        set_event(a, OPEN_IS_OPEN);
      elsif !t.loaded[b.slot] then
        set_event(a, OPEN_NO_DICT);
      else
        set_event(a, OPEN_OK);
        t.open[b.tid] := true;
        t.bind[b.tid] := b.slot;
        t.count[b.slot] := t.count[b.slot] + 1;
      end;
      p.state := P_TAIL;

    case B_CLOSE:
      if t.open[b.tid] then
        set_event(a, CLOSE_OK);
        a.slot := t.bind[b.tid];
        t.count[t.bind[b.tid]] := t.count[t.bind[b.tid]] - 1;
        t.open[b.tid] := false;
        undefine t.bind[b.tid];
      else
        set_event(a, CLOSE_IDLE);
      end;
      p.state := P_TAIL;

    case B_BAD_CMD:
      set_event(a, BAD_CMD);
      p.state := P_DISCARD;

    case B_DICT:
      set_event(a, BAD_BEAT);
      p.state := P_TAIL;
    end;

  -- rest of a data packet
  case P_DATA:
    a.stream := p.stream;
    if b.kind = B_SEQ then
      a.step := true;
      a.slot := p.slot;
    else
      set_event(a, BAD_BEAT);
    end;

  -- LOAD data beats, anything else makes the LOAD malformed
  case P_LOAD:
    a.slot := p.slot;
    if b.kind = B_DICT then
      if p.beats < DICT_BEATS then
        a.write := p.accepted;
        p.beats := p.beats + 1;
      else
        p.bad := true;
      end;
    else
      p.bad := true;
    end;

  case P_TAIL:
    set_event(a, BAD_BEAT);

  case P_DROP, P_DISCARD:
  end;

  -- packet end
  if b.last then
    if p.state = P_LOAD then
      finish_load(p, t, a);
    else
      end_packet(p);
    end;
  end;
end;

-- ===========================================================================
-- Checks
-- ===========================================================================

function reads_slot(e : entry_t; k : slot_t) : boolean;
begin
  switch e.kind
  case E_STEP:
    return e.slot = k;
  case E_EVENT:
    return e.code = OPEN_OK & e.slot = k;
  else
    return false;
  end;
end;

function slot_in_flight(k : slot_t) : boolean;
begin
  return (exists i : 0..QUEUE_DEPTH-1 do
            i < queue_count & reads_slot(queue[i], k) end)
       | (exists i : 0..FLIGHT_DEPTH-1 do
            i < flight_count & reads_slot(flight[i], k) end);
end;

function open_streams(t : table_t; k : slot_t) : 0..STREAMS;
var n : 0..STREAMS;
begin
  n := 0;
  for s : stream_t do
    if t.open[s] & t.bind[s] = k then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate "reset"
begin
  undefine ingress;
  ingress_valid := false;

  clear parser;
  end_packet(parser);
  clear spec_parser;
  end_packet(spec_parser);

  for s : stream_t do
    table.open[s] := false;
    undefine table.bind[s];
    context_open[s] := false;
    undefine context_slot[s];
  end;
  for k : slot_t do
    table.loaded[k] := false;
    table.count[k] := 0;
    writing[k] := false;
  end;
  spec_table := table;
  closing := 0;

  undefine queue;
  queue_count := 0;
  undefine flight;
  flight_count := 0;
  undefine expected;
  expected_count := 0;
end;

-- ===========================================================================
-- Ingress handshake
-- ===========================================================================

procedure handshake(b : beat_t);
var a : action_t;
begin
  ingress := b;
  ingress_valid := true;

  decide(b, spec_parser, spec_table, a);
  if a.has_event then
    assert expected_count < EVENT_DEPTH "expected events overflow";
    expected[expected_count] := a.code;
    expected_count := expected_count + 1;
  end;
end;

ruleset t : stream_t; last : boolean do
  rule "SEQ beat"
    !ingress_valid
  ==>
  var b : beat_t;
  begin
    b.kind := B_SEQ;
    b.tid := t;
    undefine b.slot;
    undefine b.length_ok;
    b.last := last;
    handshake(b);
  end;

  rule "CLOSE beat"
    !ingress_valid
  ==>
  var b : beat_t;
  begin
    b.kind := B_CLOSE;
    b.tid := t;
    undefine b.slot;
    undefine b.length_ok;
    b.last := last;
    handshake(b);
  end;

  rule "unknown command beat"
    !ingress_valid
  ==>
  var b : beat_t;
  begin
    b.kind := B_BAD_CMD;
    b.tid := t;
    undefine b.slot;
    undefine b.length_ok;
    b.last := last;
    handshake(b);
  end;
end;

ruleset t : stream_t; k : slot_t; last : boolean do
  rule "OPEN beat"
    !ingress_valid
  ==>
  var b : beat_t;
  begin
    b.kind := B_OPEN;
    b.tid := t;
    b.slot := k;
    undefine b.length_ok;
    b.last := last;
    handshake(b);
  end;
end;

-- the tid of a LOAD and of DICT beats is ignored, so one value is offered
ruleset k : slot_t; length_ok : boolean; last : boolean do
  rule "LOAD beat"
    !ingress_valid
  ==>
  var b : beat_t;
  begin
    b.kind := B_LOAD;
    b.tid := 0;
    b.slot := k;
    b.length_ok := length_ok;
    b.last := last;
    handshake(b);
  end;
end;

ruleset last : boolean do
  rule "DICT beat"
    !ingress_valid
  ==>
  var b : beat_t;
  begin
    b.kind := B_DICT;
    b.tid := 0;
    undefine b.slot;
    undefine b.length_ok;
    b.last := last;
    handshake(b);
  end;
end;

-- ===========================================================================
-- Parse
-- ===========================================================================

function must_wait(b : beat_t) : boolean;
begin
  return parser.state = P_IDLE
       & (b.kind = B_LOAD | b.kind = B_OPEN)
       & closing > 0;
end;

rule "parse"
  ingress_valid & !must_wait(ingress) & queue_count < QUEUE_DEPTH
==>
var a : action_t;
var k : slot_t;
var load_start : boolean;
var load_end : boolean;
begin
  load_start := parser.state = P_IDLE & ingress.kind = B_LOAD;
  load_end := parser.state = P_LOAD & ingress.last;
  if load_end then
    k := parser.slot;
  end;

  decide(ingress, parser, table, a);

  -- LOAD accepted, slot owned by the load until its packet ends
  if load_start & parser.state = P_LOAD then
    if parser.accepted then
      assert !slot_in_flight(ingress.slot) "LOAD accepted while a step of the slot is in flight";
      assert forall s : stream_t do !(context_open[s] & context_slot[s] = ingress.slot) end
        "LOAD accepted into a slot with an open context";
      writing[ingress.slot] := true;
    end;
  end;
  if load_end then
    writing[k] := false;
  end;

  if a.write then
    assert open_streams(table, a.slot) = 0 "dictionary write into a slot in use";
    assert !slot_in_flight(a.slot) "dictionary write while a step reads the slot";
  end;

  if a.has_event & a.code = CLOSE_OK then
    assert closing < CLOSE_LIMIT "close counter overflow";
    closing := closing + 1;
  end;

  -- queue entry
  if a.step | a.has_event then
    if a.step then
      queue[queue_count].kind := E_STEP;
      undefine queue[queue_count].code;
    else
      queue[queue_count].kind := E_EVENT;
      queue[queue_count].code := a.code;
    end;
    if a.step | a.code = OPEN_OK | a.code = CLOSE_OK then
      queue[queue_count].stream := a.stream;
      queue[queue_count].slot := a.slot;
    else
      undefine queue[queue_count].stream;
      undefine queue[queue_count].slot;
    end;
    queue_count := queue_count + 1;
  end;

  undefine ingress;
  ingress_valid := false;
end;

-- ===========================================================================
-- Scheduler take
-- ===========================================================================

rule "take"
  queue_count > 0 & flight_count < FLIGHT_DEPTH
==>
var e : entry_t;
begin
  e := queue[0];

  switch e.kind
  case E_STEP:
    assert context_open[e.stream] "step of a stream with no open context";
    assert context_slot[e.stream] = e.slot "step reads another slot than its context";

  case E_EVENT:
    assert expected_count > 0 "event with no command";
    assert expected[0] = e.code "event differs from ingress order execution";
    for i : 0..EVENT_DEPTH-2 do
      if i + 1 < expected_count then
        expected[i] := expected[i+1];
      else
        undefine expected[i];
      end;
    end;
    undefine expected[EVENT_DEPTH-1];
    expected_count := expected_count - 1;

    if e.code = OPEN_OK then
      assert !context_open[e.stream] "OPEN of an open context";
      context_open[e.stream] := true;
      context_slot[e.stream] := e.slot;
    elsif e.code = CLOSE_OK then
      assert context_open[e.stream] "CLOSE of a closed context";
      context_open[e.stream] := false;
      undefine context_slot[e.stream];
    end;
  end;

  -- past the take only slot readers and CLOSE matter
  if e.kind = E_STEP then
    undefine e.stream;
  elsif e.code = OPEN_OK then
    e.kind := E_STEP;
    undefine e.code;
    undefine e.stream;
  elsif e.code = CLOSE_OK then
    e.kind := E_CLOSE;
    undefine e.code;
    undefine e.stream;
  else
    undefine e;
    e.kind := E_DONE;
  end;
  flight[flight_count] := e;
  flight_count := flight_count + 1;

  for i : 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- ===========================================================================
-- Leave stage 8
-- ===========================================================================

rule "leave"
  flight_count > 0
==>
begin
  if flight[0].kind = E_CLOSE then
    assert closing > 0 "close counter underflow";
    closing := closing - 1;
  end;

  for i : 0..FLIGHT_DEPTH-2 do
    flight[i] := flight[i+1];
  end;
  undefine flight[FLIGHT_DEPTH-1];
  flight_count := flight_count - 1;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "no step reads a slot that a LOAD writes"
  forall k : slot_t do writing[k] -> !slot_in_flight(k) end;

invariant "steps read loaded slots"
  forall k : slot_t do slot_in_flight(k) -> table.loaded[k] end;

invariant "slot counts exact"
  forall k : slot_t do table.count[k] = open_streams(table, k) end;

invariant "reference counts exact"
  forall k : slot_t do spec_table.count[k] = open_streams(spec_table, k) end;

invariant "tables agree when the ingress register is empty"
  !ingress_valid -> (table = spec_table & parser = spec_parser);

invariant "every command has exactly one outcome when drained"
  (queue_count = 0 & flight_count = 0 & !ingress_valid) -> expected_count = 0;

liveness "pipeline drains"
  queue_count = 0 & flight_count = 0 & !ingress_valid & parser.state = P_IDLE;
