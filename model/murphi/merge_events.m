const
  LINK_COUNT: 4;
  TAG_COUNT: 8;
  HALF_RANGE: 4;
  FIRST_TAG: 7;
  EVENT_COUNT: 2;
  FIFO_DEPTH: 2;
  HIT_MAX: 2;
  SUPERSTRIP_MAX: 1;

type
  link_t: 0..LINK_COUNT-1;
  source_link_t: 0..LINK_COUNT-2;
  tag_t: 0..TAG_COUNT-1;
  event_t: 0..EVENT_COUNT-1;
  source_event_t: 0..EVENT_COUNT;
  marker_count_t: 0..EVENT_COUNT;
  superstrip_t: 0..SUPERSTRIP_MAX;
  sequence_t: 0..HIT_MAX-1;
  hit_count_t: 0..HIT_MAX;
  slot_t: 0..FIFO_DEPTH-1;
  fill_t: 0..FIFO_DEPTH;

  kind_t: enum { HIT, HEADER, TRAILER };

  -- event and sequence of a hit are tracking fields that the hardware does not carry
  word_t: record
    kind: kind_t;
    tag: tag_t;
    dropped: boolean;
    superstrip: superstrip_t;
    event: event_t;
    sequence: sequence_t;
  end;

  fifo_t: record
    entry: array [slot_t] of word_t;
    fill: fill_t;
  end;

  phase_t: enum { SEND_STALE, SEND_HEADER, SEND_BODY, SOURCE_DONE };

  source_t: record
    phase: phase_t;
    event: source_event_t;
    count: hit_count_t;
    last: superstrip_t;
  end;

  part_t: enum { WAITING, OPEN, CLOSED };

  action_t: enum { NO_ACTION, DROP_WORD, OPEN_PART, CLOSE_KEEP, CLOSE_POP };

  view_kind_t: enum { BLOCKED, CANDIDATE, FINISHED };

  view_t: record
    kind: view_kind_t;
    link: link_t;
    superstrip: superstrip_t;
    sequence: sequence_t;
  end;

  key_t: record
    superstrip: superstrip_t;
    link: link_t;
    sequence: sequence_t;
  end;

var
  -- link side
  source: array [source_link_t] of source_t;
  refused: array [link_t] of boolean;
  resync: array [link_t] of boolean;
  resets_left: 0..1;

  -- ingress FIFOs
  fifo: array [link_t] of fifo_t;

  -- event check
  part: array [link_t] of part_t;
  expected: tag_t;
  truncated: boolean;
  dropped: boolean;
  mismatch: boolean;

  -- checker
  markers: marker_count_t;
  last_key: key_t;
  lost_in: array [event_t] of boolean;
  refused_in: array [event_t] of boolean;

function tag_of(event: source_event_t): tag_t;
begin
  return (FIRST_TAG + event) % TAG_COUNT;
end;

-- link 0 may repeat a superstrip, link 1 sends at most one hit an event, and
-- links 2 and 3 send control words only
function hit_limit(j: source_link_t): hit_count_t;
begin
  if j = 0 then
    return HIT_MAX;
  endif;
  if j = 1 then
    return 1;
  endif;
  return 0;
end;

function ahead(tag: tag_t): 0..TAG_COUNT-1;
begin
  return (tag + TAG_COUNT - expected) % TAG_COUNT;
end;

function is_newer(tag: tag_t): boolean;
begin
  return ahead(tag) >= 1 & ahead(tag) < HALF_RANGE;
end;

function is_older(tag: tag_t): boolean;
begin
  return ahead(tag) >= HALF_RANGE;
end;

procedure pop(j: link_t);
begin
  for s: slot_t do
    if s < FIFO_DEPTH - 1 then
      fifo[j].entry[s] := fifo[j].entry[s + 1];
    endif;
  end;
  undefine fifo[j].entry[FIFO_DEPTH - 1];
  fifo[j].fill := fifo[j].fill - 1;
end;

procedure push(j: link_t; w: word_t);
begin
  fifo[j].entry[fifo[j].fill] := w;
  fifo[j].fill := fifo[j].fill + 1;
end;

procedure empty_fifo(j: link_t);
begin
  for s: slot_t do
    if s < fifo[j].fill then
      if fifo[j].entry[s].kind = HIT then
        lost_in[fifo[j].entry[s].event] := true;
      endif;
    endif;
  end;
  undefine fifo[j].entry;
  fifo[j].fill := 0;
end;

-- ingress write and overflow policy
procedure offer(j: link_t; w: word_t);
begin
  if w.kind = HIT then
    if FIFO_DEPTH - fifo[j].fill < 2 | resync[j] then
      refused[j] := true;
      refused_in[w.event] := true;
      lost_in[w.event] := true;
    else
      push(j, w);
    endif;
  else
    if fifo[j].fill = FIFO_DEPTH then
      resync[j] := true;
    else
      push(j, w);
      if w.kind = HEADER then
        resync[j] := false;
        refused[j] := false;
      else
        refused[j] := false;
      endif;
    endif;
  endif;
end;

-- event check at one FIFO head
function head_action(j: link_t): action_t;
begin
  if fifo[j].fill = 0 then
    return NO_ACTION;
  endif;

  alias w: fifo[j].entry[0] do
    switch part[j]
    case CLOSED:
      return NO_ACTION;

    case OPEN:
      switch w.kind
      case HIT:
        return NO_ACTION;
      case HEADER:
        return CLOSE_KEEP;
      case TRAILER:
        return CLOSE_POP;
      end;

    case WAITING:
      if w.kind = HIT then
        return DROP_WORD;
      endif;
      if w.tag = expected then
        if w.kind = HEADER then
          return OPEN_PART;
        else
          return CLOSE_POP;
        endif;
      endif;
      if is_older(w.tag) then
        return DROP_WORD;
      endif;
      if is_newer(w.tag) then
        return CLOSE_KEEP;
      endif;
      error "control word with an unclassified tag";
    end;
  end;

  return NO_ACTION;
end;

procedure apply_action(j: link_t; action: action_t);
begin
  switch action
  case DROP_WORD:
    if fifo[j].entry[0].kind = HIT then
      lost_in[fifo[j].entry[0].event] := true;
    endif;
    pop(j);

  case OPEN_PART:
    pop(j);
    part[j] := OPEN;

  case CLOSE_KEEP:
    part[j] := CLOSED;
    truncated := true;

  case CLOSE_POP:
    alias w: fifo[j].entry[0] do
      if part[j] = WAITING then
        truncated := true;
      endif;
      if w.tag != expected then
        mismatch := true;
      elsif w.dropped then
        dropped := true;
      endif;
    end;
    pop(j);
    part[j] := CLOSED;

  else
    error "no action to apply";
  end;
end;

-- merge tree over the four heads
function leaf(j: link_t): view_t;
var v: view_t;
begin
  undefine v;
  if part[j] = CLOSED then
    v.kind := FINISHED;
  elsif part[j] = OPEN & fifo[j].fill > 0 & fifo[j].entry[0].kind = HIT then
    v.kind := CANDIDATE;
    v.link := j;
    v.superstrip := fifo[j].entry[0].superstrip;
    v.sequence := fifo[j].entry[0].sequence;
  else
    v.kind := BLOCKED;
  endif;
  return v;
end;

function node(a: view_t; b: view_t): view_t;
begin
  if a.kind = BLOCKED then
    return a;
  endif;
  if b.kind = BLOCKED then
    return b;
  endif;
  if a.kind = FINISHED then
    return b;
  endif;
  if b.kind = FINISHED then
    return a;
  endif;
  if a.link = b.link then
    error "one link on both inputs of a node";
  endif;
  if a.superstrip < b.superstrip | (a.superstrip = b.superstrip & a.link < b.link) then
    return a;
  endif;
  return b;
end;

function root(): view_t;
begin
  return node(node(leaf(0), leaf(1)), node(leaf(2), leaf(3)));
end;

function core_busy(): boolean;
var result: view_t;
begin
  result := root();
  return (exists j: link_t do head_action(j) != NO_ACTION end) | result.kind != BLOCKED;
end;

-- merged stream checks
procedure emit_hit(j: link_t);
begin
  alias w: fifo[j].entry[0] do
    assert w.event = markers "hit leaves in another event than its own";

    if !isundefined(last_key.link) then
      assert last_key.superstrip < w.superstrip
           | (last_key.superstrip = w.superstrip & last_key.link < j)
           | (last_key.superstrip = w.superstrip & last_key.link = j & last_key.sequence < w.sequence)
        "hits of an event out of key order or repeated";
    endif;

    last_key.superstrip := w.superstrip;
    last_key.link := j;
    last_key.sequence := w.sequence;
  end;
  pop(j);
end;

procedure emit_marker();
begin
  assert expected = tag_of(markers) "end markers out of tag order";

  if !truncated & !dropped & !mismatch then
    assert !lost_in[markers] "event without flags is missing hits";
  endif;
  if dropped then
    assert refused_in[markers] "dropped flag on an event that lost no hit at ingress";
  endif;

  markers := markers + 1;
  undefine last_key;
  expected := (expected + 1) % TAG_COUNT;
  truncated := false;
  dropped := false;
  mismatch := false;
  for j: link_t do
    part[j] := WAITING;
  end;
end;

-- one source drives links 2 and 3 in the same link cycles
procedure send(j: link_t; w: word_t);
begin
  offer(j, w);
  if j = 2 then
    offer(3, w);
  endif;
end;

-- link traffic, until both events have their end markers
ruleset j: source_link_t do
  -- link 0 starts with the trailer of the event before, so that its FIFO can
  -- be full when the first event's trailer arrives
  rule "send previous trailer"
    source[j].phase = SEND_STALE
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := TRAILER;
    w.tag := (FIRST_TAG + TAG_COUNT - 1) % TAG_COUNT;
    w.dropped := false;
    send(j, w);
    source[j].phase := SEND_HEADER;
  end;

  rule "send header"
    markers < EVENT_COUNT
    & source[j].phase = SEND_HEADER & source[j].event < EVENT_COUNT
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := HEADER;
    w.tag := tag_of(source[j].event);
    send(j, w);
    source[j].phase := SEND_BODY;
    source[j].count := 0;
  end;

  -- the header that follows the last event stands for later traffic, so it is
  -- offered until it is kept, and again after a link reset
  rule "send next header"
    markers < EVENT_COUNT
    & source[j].phase = SEND_HEADER & source[j].event = EVENT_COUNT
    & fifo[j].fill < FIFO_DEPTH
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := HEADER;
    w.tag := tag_of(source[j].event);
    send(j, w);
    source[j].phase := SOURCE_DONE;
    undefine source[j].event;
    undefine source[j].count;
  end;

  ruleset s: superstrip_t do
    rule "send hit"
      markers < EVENT_COUNT
      & source[j].phase = SEND_BODY & source[j].count < hit_limit(j)
      & (source[j].count = 0 | source[j].last <= s)
    ==>
    var w: word_t;
    begin
      undefine w;
      w.kind := HIT;
      w.superstrip := s;
      w.event := source[j].event;
      w.sequence := source[j].count;
      send(j, w);
      source[j].count := source[j].count + 1;
      source[j].last := s;
    end;
  end;

  rule "send trailer"
    markers < EVENT_COUNT
    & source[j].phase = SEND_BODY
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := TRAILER;
    w.tag := tag_of(source[j].event);
    w.dropped := refused[j];
    send(j, w);
    source[j].phase := SEND_HEADER;
    source[j].event := source[j].event + 1;
    undefine source[j].count;
    undefine source[j].last;
  end;
end;

-- link reset of the layer, as one pulse between two link words
rule "link reset"
  markers < EVENT_COUNT & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for j: source_link_t do
    if source[j].phase = SOURCE_DONE then
      source[j].phase := SEND_HEADER;
      source[j].event := EVENT_COUNT;
    endif;
  end;
  for j: link_t do
    empty_fifo(j);
    refused[j] := false;
    resync[j] := false;
    if part[j] = OPEN then
      part[j] := CLOSED;
      truncated := true;
    endif;
  end;
end;

-- core side, one clock cycle
rule "core cycle"
  markers < EVENT_COUNT & core_busy()
==>
var acted: boolean;
    result: view_t;
begin
  acted := false;
  for j: link_t do
    if head_action(j) != NO_ACTION then
      apply_action(j, head_action(j));
      acted := true;
    endif;
  end;

  if !acted then
    result := root();
    switch result.kind
    case FINISHED:
      emit_marker();
    case CANDIDATE:
      emit_hit(result.link);
    else
      error "core cycle without work";
    end;
  endif;
end;

-- later events are not checked
rule "idle"
  markers = EVENT_COUNT
==>
begin
end;

startstate
begin
  for j: source_link_t do
    if j = 0 then
      source[j].phase := SEND_STALE;
    else
      source[j].phase := SEND_HEADER;
    endif;
    source[j].event := 0;
    undefine source[j].count;
    undefine source[j].last;
  end;
  for j: link_t do
    refused[j] := false;
    resync[j] := false;
    undefine fifo[j].entry;
    fifo[j].fill := 0;
    part[j] := WAITING;
  end;
  resets_left := 1;
  expected := FIRST_TAG;
  truncated := false;
  dropped := false;
  mismatch := false;
  markers := 0;
  undefine last_key;
  for e: event_t do
    lost_in[e] := false;
    refused_in[e] := false;
  end;
end;
