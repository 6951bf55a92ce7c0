const
  EVENT_COUNT: 4;
  CAPACITY: 2;
  HIT_MAX: 3;
  REQUEST_MAX: 2;
  READ_LIMIT: 3;
  SUPERSTRIP_MAX: 1;
  TAG_COUNT: 8;
  HALF_RANGE: 4;
  FIRST_TAG: 6;
  QUEUE_DEPTH: 2;
  SKIPS: 1;

type
  buffer_t: 0..1;
  address_t: 0..CAPACITY-1;
  fill_t: 0..CAPACITY;
  tag_t: 0..TAG_COUNT-1;
  superstrip_t: 0..SUPERSTRIP_MAX;
  event_t: 0..EVENT_COUNT-1;
  stream_event_t: 0..EVENT_COUNT;
  hit_count_t: 0..HIT_MAX;
  request_count_t: 0..REQUEST_MAX;
  read_count_t: 0..READ_LIMIT;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_fill_t: 0..QUEUE_DEPTH;
  result_count_t: 0..REQUEST_MAX*CAPACITY;

  -- event and sequence are tracking fields, not stored bits
  hit_t: record
    superstrip: superstrip_t;
    event: event_t;
    sequence: 0..HIT_MAX-1;
  end;

  buffer_record_t: record
    hit: array [address_t] of hit_t;
    count: fill_t;
    tag: tag_t;
    overflow: boolean;
    event: event_t;
  end;

  request_t: record
    last: boolean;
    superstrip: superstrip_t;
    tag: tag_t;
    group: event_t;
    index: 0..REQUEST_MAX-1;
  end;

  result_t: record
    last: boolean;
    hit: hit_t;
    group: event_t;
    index: 0..REQUEST_MAX-1;
    tag: tag_t;
    overflow: boolean;
    cut: boolean;
    tag_error: boolean;
  end;

  fill_state_t: enum { FILL_READY, FILLING, FILL_WAIT, FILL_DROP };

  join_state_t: enum { JOIN_IDLE, JOIN_FETCH, JOIN_ADDRESS, JOIN_DATA, JOIN_DISCARD, JOIN_SKIP, JOIN_END };

  stream_choice_t: enum { STREAM_IDLE, STREAM_HIT_LOW, STREAM_HIT_HIGH, STREAM_MARKER };

  request_choice_t: enum { REQUEST_IDLE, REQUEST_LOW, REQUEST_HIGH, REQUEST_END, REQUEST_SKIP };

var
  -- hit store
  store: array [buffer_t] of buffer_record_t;
  full: array [buffer_t] of boolean;
  fill_buffer: buffer_t;
  fill_state: fill_state_t;
  fill_count: 0..HIT_MAX;
  fill_overflow: boolean;

  -- request and result queues
  request_queue: array [queue_index_t] of request_t;
  request_fill: queue_fill_t;
  result_queue: array [queue_index_t] of result_t;
  result_fill: queue_fill_t;

  -- join engine
  join_state: join_state_t;
  join_buffer: buffer_t;
  current: request_t;
  address: fill_t;
  run_start: fill_t;
  previous: superstrip_t;
  reads: read_count_t;
  data: hit_t;
  cut: boolean;
  end_tag: tag_t;
  end_group: event_t;
  next_tag: tag_t;

  -- traffic
  stream_event: stream_event_t;
  stream_hits: hit_count_t;
  stream_last: superstrip_t;
  group: stream_event_t;
  group_requests: request_count_t;
  group_last: superstrip_t;
  skips_left: 0..SKIPS;

  -- checker
  last_joined: event_t;
  wrong_pairings: 0..EVENT_COUNT;
  results_sent: result_count_t;
  results_expected: result_count_t;
  last_address: address_t;
  lost: 0..EVENT_COUNT;

function tag_of(event: stream_event_t): tag_t;
begin
  return (FIRST_TAG + event) % TAG_COUNT;
end;

function ahead(tag: tag_t; reference: tag_t): 0..TAG_COUNT-1;
begin
  return (tag + TAG_COUNT - reference) % TAG_COUNT;
end;

function other(b: buffer_t): buffer_t;
begin
  return 1 - b;
end;

procedure release(b: buffer_t);
begin
  full[b] := false;
  undefine store[b];
end;

-- hits of the stored event that a request selects
function matches(b: buffer_t; superstrip: superstrip_t): result_count_t;
var n: result_count_t;
begin
  n := 0;
  for a: address_t do
    if a < store[b].count then
      if store[b].hit[a].superstrip = superstrip then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

procedure push_result(r: result_t);
begin
  result_queue[result_fill] := r;
  result_fill := result_fill + 1;
end;

procedure pop_request();
begin
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      request_queue[i] := request_queue[i + 1];
    endif;
  end;
  undefine request_queue[QUEUE_DEPTH - 1];
  request_fill := request_fill - 1;
end;

procedure pop_result();
begin
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      result_queue[i] := result_queue[i + 1];
    endif;
  end;
  undefine result_queue[QUEUE_DEPTH - 1];
  result_fill := result_fill - 1;
end;

-- one read through the address register
procedure issue_read();
begin
  if reads = READ_LIMIT then
    cut := true;
    join_state := JOIN_DISCARD;
    undefine current;
  else
    join_state := JOIN_ADDRESS;
  endif;
end;

-- next request from the prefetch register; requests is the queue fill at the
-- start of the cycle, and a defined data register holds the hit at address
procedure next_request(requests: queue_fill_t);
var r: request_t;
    repeat: boolean;
begin
  if requests = 0 then
    join_state := JOIN_FETCH;
    undefine current;
    return;
  endif;

  r := request_queue[0];
  pop_request();

  if r.last then
    join_state := JOIN_END;
    end_tag := r.tag;
    end_group := r.group;
    undefine current;
    undefine data;
    return;
  endif;

  join_state := JOIN_FETCH;
  undefine current;
  repeat := false;
  if !isundefined(previous) then
    if r.superstrip < previous then
      return;
    endif;
    repeat := r.superstrip = previous;
  endif;

  results_expected := results_expected + matches(join_buffer, r.superstrip);
  if repeat then
    address := run_start;
    undefine data;
  else
    run_start := address;
  endif;
  previous := r.superstrip;
  undefine last_address;

  -- the hit that ended the last run is compared again without a read
  if address < store[join_buffer].count then
    current := r;
    if isundefined(data.superstrip) then
      issue_read();
    else
      join_state := JOIN_DATA;
    endif;
  endif;
end;

-- end word of a pairing, with the tag alignment rule
procedure finish_pairing();
var r: result_t;
    distance: 0..TAG_COUNT-1;
    group_tag: tag_t;
    b: buffer_t;
begin
  undefine r;
  r.last := true;
  r.group := end_group;
  r.tag := store[join_buffer].tag;
  r.overflow := store[join_buffer].overflow;
  r.cut := cut;
  group_tag := end_tag;
  distance := ahead(end_tag, store[join_buffer].tag);
  r.tag_error := distance != 0;
  push_result(r);

  if distance = 0 then
    assert end_group = store[join_buffer].event "equal tags on a group of another event";
    if !cut then
      assert results_sent = results_expected "pairing without flags is missing results";
    endif;
  endif;

  if distance != 0 then
    wrong_pairings := wrong_pairings + 1;
    assert wrong_pairings <= 1 + SKIPS - skips_left "group joined with another event after alignment";
  endif;
  next_tag := (group_tag + 1) % TAG_COUNT;

  join_state := JOIN_FETCH;
  undefine current;
  undefine data;
  address := 0;
  undefine run_start;
  undefine previous;
  reads := 0;
  cut := false;
  undefine end_tag;
  undefine end_group;
  results_sent := 0;
  results_expected := 0;
  undefine last_address;

  -- an older group leaves the event stored for the next group
  if distance < HALF_RANGE then
    b := join_buffer;
    release(b);
    join_buffer := other(b);
    join_state := JOIN_IDLE;
    undefine address;
  endif;
end;

-- pairing of the oldest stored event with the next group, whose tag is known
-- once one end word has been seen
procedure start_pairing();
var distance: 0..TAG_COUNT-1;
begin
  if !isundefined(next_tag) then
    distance := ahead(next_tag, store[join_buffer].tag);
    if distance >= HALF_RANGE then
      join_state := JOIN_SKIP;
      return;
    endif;
    if distance != 0 then
      release(join_buffer);
      join_buffer := other(join_buffer);
      lost := lost + 1;
      return;
    endif;
  endif;

  if !isundefined(last_joined) then
    assert last_joined < store[join_buffer].event "stored events joined out of order";
  endif;
  last_joined := store[join_buffer].event;
  address := 0;
  join_state := JOIN_FETCH;
end;

-- one core cycle
ruleset s: stream_choice_t; q: request_choice_t; ready: boolean do
  rule "cycle"
    (s = STREAM_IDLE
     | (stream_event < EVENT_COUNT
        & (s = STREAM_MARKER
           | (stream_hits < HIT_MAX
              & (s = STREAM_HIT_HIGH | stream_hits = 0 | stream_last = 0)))))
    & (q = REQUEST_IDLE
       | (group < EVENT_COUNT
          & (q = REQUEST_END
             | (q = REQUEST_SKIP & skips_left > 0 & group_requests = 0 & group > 0)
             | ((q = REQUEST_LOW | q = REQUEST_HIGH) & group_requests < REQUEST_MAX & group > 0
                & (q = REQUEST_HIGH | group_requests = 0 | group_last = 0)))))
    & (!ready | result_fill > 0)
  ==>
  var was_full: array [buffer_t] of boolean;
      requests: queue_fill_t;
      results: queue_fill_t;
      h: hit_t;
      r: request_t;
      out: result_t;
      was_joining: boolean;
      was_join_buffer: buffer_t;
  begin
    was_full := full;
    was_joining := join_state != JOIN_IDLE;
    was_join_buffer := join_buffer;
    requests := request_fill;
    results := result_fill;

    -- join engine
    switch join_state
    case JOIN_IDLE:
      if was_full[join_buffer] then
        start_pairing();
      endif;

    case JOIN_FETCH:
      next_request(requests);

    case JOIN_ADDRESS:
      assert was_full[join_buffer] "join reads a buffer without a stored event";
      assert fill_state != FILLING | fill_buffer != join_buffer "join reads the buffer being filled";
      data := store[join_buffer].hit[address];
      reads := reads + 1;
      join_state := JOIN_DATA;

    case JOIN_DATA:
      if data.superstrip > current.superstrip then
        next_request(requests);
        if join_state = JOIN_DISCARD then
          undefine data;
        endif;
      elsif data.superstrip = current.superstrip & results = QUEUE_DEPTH then
        -- result queue full, the read data is held
      else
        if data.superstrip = current.superstrip then
          assert data.event = store[join_buffer].event "result from another event";
          if !isundefined(last_address) then
            assert last_address < address "results of a request out of order";
          endif;
          last_address := address;
          undefine out;
          out.last := false;
          out.hit := data;
          out.group := current.group;
          out.index := current.index;
          push_result(out);
          results_sent := results_sent + 1;
        endif;
        undefine data;
        address := address + 1;
        if address < store[join_buffer].count then
          issue_read();
        else
          next_request(requests);
        endif;
      endif;

    case JOIN_SKIP:
      if requests > 0 then
        r := request_queue[0];
        if r.last then
          if results < QUEUE_DEPTH then
            pop_request();
            undefine out;
            out.last := true;
            out.group := r.group;
            out.tag := r.tag;
            out.overflow := false;
            out.cut := false;
            out.tag_error := true;
            push_result(out);
            next_tag := (r.tag + 1) % TAG_COUNT;
            join_state := JOIN_IDLE;
          endif;
        else
          pop_request();
        endif;
      endif;

    case JOIN_DISCARD:
      if requests > 0 then
        r := request_queue[0];
        pop_request();
        if r.last then
          join_state := JOIN_END;
          end_tag := r.tag;
          end_group := r.group;
        endif;
      endif;

    case JOIN_END:
      if results < QUEUE_DEPTH then
        finish_pairing();
      endif;
    end;

    -- fill from the merged stream
    if fill_state = FILL_WAIT & !was_full[other(fill_buffer)] then
      fill_buffer := other(fill_buffer);
      fill_state := FILL_READY;
    endif;

    switch s
    case STREAM_HIT_LOW, STREAM_HIT_HIGH:
      undefine h;
      if s = STREAM_HIT_LOW then
        h.superstrip := 0;
      else
        h.superstrip := 1;
      endif;
      h.event := stream_event;
      h.sequence := stream_hits;
      stream_hits := stream_hits + 1;
      stream_last := h.superstrip;

      if fill_state = FILL_READY then
        fill_state := FILLING;
      elsif fill_state = FILL_WAIT then
        fill_state := FILL_DROP;
      endif;

      if fill_state = FILLING then
        assert !was_full[fill_buffer] "fill writes a buffer with a stored event";
        assert !was_joining | was_join_buffer != fill_buffer "fill writes the buffer being joined";
        if fill_count < CAPACITY then
          store[fill_buffer].hit[fill_count] := h;
          store[fill_buffer].count := fill_count + 1;
        else
          fill_overflow := true;
        endif;
        fill_count := fill_count + 1;
      endif;

    case STREAM_MARKER:
      if fill_state = FILL_WAIT then
        fill_state := FILL_DROP;
      endif;

      if fill_state = FILL_DROP then
        lost := lost + 1;
        fill_state := FILL_WAIT;
      else
        assert !was_full[fill_buffer] "marker completes a buffer with a stored event";
        if fill_state = FILL_READY then
          store[fill_buffer].count := 0;
        endif;
        store[fill_buffer].tag := tag_of(stream_event);
        store[fill_buffer].overflow := fill_overflow;
        store[fill_buffer].event := stream_event;
        full[fill_buffer] := true;
        if was_full[other(fill_buffer)] then
          fill_state := FILL_WAIT;
        else
          fill_buffer := other(fill_buffer);
          fill_state := FILL_READY;
        endif;
      endif;
      fill_count := 0;
      fill_overflow := false;
      stream_event := stream_event + 1;
      undefine stream_hits;
      undefine stream_last;
      if stream_event < EVENT_COUNT then
        stream_hits := 0;
      endif;

    else
    end;

    -- result port
    if ready & results > 0 then
      pop_result();
    endif;

    -- request port, ready from the queue fill at the start of the cycle
    switch q
    case REQUEST_LOW, REQUEST_HIGH, REQUEST_END:
      if requests < QUEUE_DEPTH then
        undefine r;
        r.last := q = REQUEST_END;
        r.group := group;
        if q = REQUEST_END then
          r.tag := tag_of(group);
          group := group + 1;
          undefine group_last;
          undefine group_requests;
          if group < EVENT_COUNT then
            group_requests := 0;
          endif;
        else
          if q = REQUEST_LOW then
            r.superstrip := 0;
          else
            r.superstrip := 1;
          endif;
          r.index := group_requests;
          group_requests := group_requests + 1;
          group_last := r.superstrip;
        endif;
        request_queue[request_fill] := r;
        request_fill := request_fill + 1;
      endif;

    case REQUEST_SKIP:
      skips_left := skips_left - 1;
      group := group + 1;
      undefine group_last;
      undefine group_requests;
      if group < EVENT_COUNT then
        group_requests := 0;
      endif;

    else
    end;
  end;
end;

-- event 0 is stored and its join has started, so that a later event can find
-- no free buffer; its group is one end word
startstate
begin
  undefine store;
  store[0].count := 0;
  store[0].tag := tag_of(0);
  store[0].overflow := false;
  store[0].event := 0;
  full[0] := true;
  full[1] := false;
  fill_buffer := 1;
  fill_state := FILL_READY;
  fill_count := 0;
  fill_overflow := false;

  undefine request_queue;
  request_fill := 0;
  undefine result_queue;
  result_fill := 0;

  join_state := JOIN_FETCH;
  join_buffer := 0;
  undefine current;
  address := 0;
  undefine run_start;
  undefine previous;
  reads := 0;
  undefine data;
  cut := false;
  undefine end_tag;
  undefine end_group;
  undefine next_tag;

  stream_event := 1;
  stream_hits := 0;
  undefine stream_last;
  group := 0;
  group_requests := 0;
  undefine group_last;
  skips_left := SKIPS;

  last_joined := 0;
  wrong_pairings := 0;
  results_sent := 0;
  results_expected := 0;
  undefine last_address;
  lost := 0;
end;

liveness "join drains"
  stream_event = EVENT_COUNT & result_fill = 0
  & (join_state = JOIN_IDLE | (join_state = JOIN_FETCH & request_fill = 0));
