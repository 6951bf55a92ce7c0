module join_engine (
  input  logic        clk,
  input  logic        reset,
  input  logic [9:0]  read_limit,
  input  logic        receive_valid,
  input  logic [29:0] receive_data,
  output logic        credit_return,
  input  logic        event_ready,
  input  logic [7:0]  event_tag,
  input  logic [2:0]  event_flags,
  input  logic        event_overflow,
  input  logic [8:0]  event_count,
  input  logic [15:0] event_last,
  output logic        join_read,
  output logic [7:0]  join_address,
  output logic        join_release,
  input  logic [31:0] join_data,
  input  logic        hit_lost,
  input  logic        event_lost,
  output logic        send_valid,
  output logic [45:0] send_data,
  input  logic        result_credit,
  output logic [15:0] hits_lost,
  output logic [15:0] cuts,
  output logic [15:0] tag_errors,
  input  logic        clear_hits_lost,
  input  logic        clear_cuts,
  input  logic        clear_tag_errors
);

  localparam int QueueDepth = 8;
  localparam int ResultCredits = 32;

  typedef enum logic [1:0] {
    StateIdle,
    StateJoin,
    StateDiscard
  } state_t;

  state_t      state;

  typedef struct packed {
    logic [8:0] address;
    logic       slot;
    logic       active;
    logic       next_valid;
    logic       scan;
    logic       matched;
    logic       held;
    logic       run_matched;
    logic       position_end;
  } loop_state_t;

  loop_state_t loop_other;
  loop_state_t loop_choice [2];
  (* keep *) loop_state_t loop_above;
  (* keep *) loop_state_t loop_not_above;
  loop_state_t loop_next;

  // request receive queue
  logic        input_valid;
  logic [29:0] input_data;
  logic [29:0] entry [QueueDepth];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queued;
  logic [29:0] head;
  logic        head_valid;
  logic        head_end;
  logic [15:0] head_superstrip;
  logic [12:0] head_road;
  logic        head_pop;

  // hit count of the stored event, kept here for the issue path
  logic [8:0]  count;

  // classifier
  logic        group_first;
  logic [15:0] highest;
  logic        highest_empty;
  logic        position_known;
  logic        is_lower;
  logic        is_repeat;
  logic        beyond;
  logic        discard;
  logic        discard_new;
  logic        accept_repeat;
  logic        accept_start;
  logic        accept_pending;
  logic        accept_new;
  logic [8:0]  classified_start;
  logic        classified_held;
  logic [8:0]  resolved_start;
  logic        resolved_held;
  logic        resolve_drop;

  // position after the latest scanned run, and the hit there once read
  logic [8:0]  position;
  logic [15:0] position_superstrip;
  logic        position_end;
  logic        position_read;
  logic [31:0] held_data;

  // latest scanned run, which ends at the position
  logic [8:0]  run_start;
  logic [8:0]  run_end;
  logic        run_matched;

  // next request
  logic        next_valid;
  logic        next_repeat;
  logic        next_pending;
  logic        next_held;
  logic [15:0] next_superstrip;
  logic [12:0] next_road;
  logic        next_load;
  logic [15:0] next_load_superstrip;
  logic [12:0] next_load_road;
  logic [8:0]  next_start;

  // repeats waiting behind the next request
  localparam int BacklogDepth = 4;

  logic [12:0] backlog_road [BacklogDepth];
  logic [15:0] backlog_superstrip;
  logic [1:0]  backlog_write;
  logic [1:0]  backlog_read;
  logic [2:0]  backlog_count;
  logic        backlog_empty;
  logic        push_repeat;
  logic        next_open;
  logic        refill;
  logic [8:0]  run_length;

  // current request
  logic        current_active;
  logic        current_scan;
  logic [15:0] current_superstrip;
  logic [12:0] current_road;
  logic        current_matched;
  logic        current_held;
  logic [8:0]  address;

  // the current and next requests sit in two slots, and a pointer names the
  // current one, so taking the next request flips one flop
  logic        current_slot;
  logic        write_slot;
  logic [15:0] slot_superstrip [2];
  logic [12:0] slot_road [2];

  // read in flight
  logic        read_phase;
  logic [8:0]  read_address;
  logic [8:0]  read_increment;
  logic        read_last_hit;
  logic        read_run_last;

  logic [9:0]  reads;
  logic        cut;
  logic [5:0]  credits;
  logic        credit_one;
  logic        credit_two;
  logic        credit_in;

  logic        limit_now;
  logic [9:0]  reads_next;
  logic [8:0]  current_remaining;
  logic        bound_valid;
  logic [9:0]  bound_reads;
  logic [8:0]  bound_current;
  logic [8:0]  bound_length;
  logic        bound_next;
  logic [2:0]  bound_backlog;
  logic        sum_valid;
  logic        sum_pending;
  logic [10:0] sum_known;
  logic [10:0] sum_backlog;
  logic        budget_spent;
  logic        spent_discard;
  logic        stop;

  logic        launch_ready;
  logic        launch_drop;
  logic        launch;
  logic        start_held;
  logic        start_exhausted;
  logic        step;
  logic        credits_ready;
  logic        held_emit;
  logic        exhausted;
  logic        emit_next;
  logic        resolve;
  logic        want_read;
  logic        issue;
  logic [8:0]  issue_address;

  logic [15:0] hit_superstrip;
  logic        current_equal;
  logic        current_above;
  logic        next_equal;
  logic        next_above;
  logic        emit;
  logic        current_active_other;
  logic        next_valid_other;
  logic        loop_done;
  logic [8:0]  take_address;
  logic        start_load;

  logic        end_ready;
  logic [7:0]  group_tag;
  logic [7:0]  tag_distance;
  logic        tag_equal;
  logic        group_older;
  logic        result_push;

  // tag of the next request group
  logic        expected_known;
  logic [7:0]  expected_tag;
  logic [7:0]  pairing_distance;
  logic        pairing_older;
  logic        pairing_newer;
  logic        pair;
  logic        discard_group;
  logic        release_event;
  logic        discard_request;
  logic        discard_end;
  logic [7:0]  discard_distance;
  logic        discard_again;

  logic        lost_group;
  logic [8:0]  lost_hits;

  function automatic logic above(input logic [3:1] equal, input logic [3:0] greater);
    return greater[3] || (equal[3] && greater[2]) || (&equal[3:2] && greater[1]) || (&equal[3:1] && greater[0]);
  endfunction

  // receive register and queue
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      credit_return <= 1'b0;
    end else begin
      input_valid <= receive_valid;
      if (input_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queued <= queued + {3'd0, input_valid} - {3'd0, head_pop};
      credit_return <= head_pop;
    end
    input_data <= receive_data;
    if (input_valid) begin
      entry[write_pointer] <= input_data;
    end
  end

  assign head = entry[read_pointer];
  assign run_end = position_end ? count : position;
  assign head_valid = queued != 4'd0;
  assign head_end = head[29];
  assign head_road = head[28:16];
  assign head_superstrip = head[15:0];

  // reads move only on an issue, which is never in two cycles running, so
  // the limit compare is taken from a register
  assign reads_next = issue ? reads + 10'd1 : reads;

  always_ff @(posedge clk) begin
    if (pair) begin
      limit_now <= read_limit == 10'd0;
    end else begin
      limit_now <= reads_next >= read_limit;
    end
  end

  // reads that are certain to follow. Once they pass the limit the cut is
  // certain, so the rest of the group is discarded now rather than after the
  // last read, which keeps a cut join inside its time budget. The sum is
  // pipelined over whole snapshots: a cut that is certain stays certain
  // while the limit holds. A limit lowered below the reads made is no cut
  // while no read is pending, since a held hit may still be sent.
  assign current_remaining = current_active && !current_scan ? run_end - (read_phase ? read_increment : address) : 9'd0;
  // while the run is still being scanned, its hits so far bound its length
  always_comb begin
    run_length = 9'd0;
    if (position_known && run_matched) begin
      run_length = run_end - run_start;
    end else if (current_active && current_scan && current_matched && !(next_valid && !next_repeat)) begin
      run_length = address - run_start;
    end
  end

  always_ff @(posedge clk) begin
    bound_valid <= state == StateJoin;
    bound_reads <= reads;
    bound_current <= current_remaining;
    bound_length <= run_length;
    bound_next <= next_valid && next_repeat;
    bound_backlog <= backlog_count;

    sum_valid <= bound_valid && state == StateJoin;
    sum_pending <= bound_current != 9'd0 || ((bound_next || bound_backlog != 3'd0) && bound_length != 9'd0);
    sum_known <= {1'd0, bound_reads} + {2'd0, bound_current} + (bound_next ? {2'd0, bound_length} : 11'd0);
    sum_backlog <= 11'(bound_backlog) * {2'd0, bound_length};

    budget_spent <= sum_valid && sum_pending && state == StateJoin && {1'd0, sum_known} + {1'd0, sum_backlog} > {2'd0, read_limit};
  end

  // classify the head request
  assign position_known = !(current_active && current_scan) && !(next_valid && !next_repeat);
  assign is_lower = !group_first && head_superstrip < highest;
  assign is_repeat = !group_first && head_superstrip == highest;
  // the hit store holds the event record at its outputs until the release
  assign beyond = event_count == 9'd0 || head_superstrip > event_last;

  assign backlog_empty = backlog_count == 3'd0;

  // the slot may be refilled in the cycle that launches its request
  assign next_open = !next_valid || launch;

  always_comb begin
    discard = 1'b0;
    discard_new = 1'b0;
    push_repeat = 1'b0;
    accept_repeat = 1'b0;
    accept_start = 1'b0;
    accept_pending = 1'b0;
    if (state == StateJoin && head_valid && !head_end) begin
      if (cut || budget_spent || spent_discard || is_lower) begin
        discard = 1'b1;
      end else if (is_repeat) begin
        if (highest_empty || (position_known && !run_matched)) begin
          discard = 1'b1;
        end else begin
          accept_repeat = next_open && backlog_empty;
          push_repeat = (!next_open || !backlog_empty) && backlog_count != 3'(BacklogDepth);
        end
      end else if (beyond) begin
        discard_new = 1'b1;
      end else if (position_known) begin
        if (position_end || (position_read && head_superstrip < position_superstrip)) begin
          discard_new = 1'b1;
        end else begin
          accept_start = next_open && backlog_empty;
        end
      end else begin
        accept_pending = next_open && backlog_empty;
      end
    end
  end

  assign accept_new = accept_start || accept_pending;
  // a hit that was read as the end of a run is held and not read again.
  assign classified_start = position + {8'd0, position_read};
  assign classified_held = position_read && head_superstrip == position_superstrip;
  assign resolved_start = position + {8'd0, position_read};
  assign resolved_held = position_read && next_superstrip == position_superstrip;
  assign resolve_drop = position_end || (position_read && next_superstrip < position_superstrip);

  // loop, half A: start a read
  assign launch_ready = !current_active && next_valid && !next_pending && (!next_repeat || run_matched);
  assign launch_drop = !current_active && next_valid && next_repeat && !run_matched;
  assign resolve = next_valid && next_pending && !(current_active && current_scan);

  // a held first hit is sent in the cycle that reads the hit after it.
  assign start_held = current_active ? current_held : next_held && !next_repeat;
  assign start_exhausted = current_active ? current_scan && address == count : !next_repeat && next_start == count;
  assign step = state == StateJoin && !read_phase && !cut && (current_active || launch_ready);
  assign want_read = step && !start_exhausted;
  assign credits_ready = start_held ? credit_two : credit_one;
  assign issue = want_read && !limit_now && credits_ready;
  assign held_emit = step && start_held && credit_one && (issue || limit_now || start_exhausted);
  assign launch = !current_active && (issue || held_emit);
  assign exhausted = step && current_active && !current_held && start_exhausted;
  // the cut waits for the credit of a held hit, which is sent first
  assign stop = want_read && limit_now && (!start_held || credit_one);

  always_comb begin
    if (current_active) begin
      issue_address = address;
    end else if (next_repeat) begin
      issue_address = run_start;
    end else begin
      issue_address = next_start;
    end
  end

  assign join_read = issue;
  assign join_address = issue_address[7:0];

  // loop, half B: compare and select the next address
  assign hit_superstrip = join_data[31:16];
  assign current_superstrip = slot_superstrip[current_slot];
  assign current_road = slot_road[current_slot];
  assign next_superstrip = slot_superstrip[!current_slot];
  assign next_road = slot_road[!current_slot];

  // The compares are built from kept 4-bit slices. Synthesis sees the read
  // data as early inputs and would otherwise fold them into a slow ripple.
  (* keep *) logic [3:0] current_slice_equal;
  (* keep *) logic [3:0] current_slice_above;
  (* keep *) logic [3:0] next_slice_equal;
  (* keep *) logic [3:0] next_slice_above;

  for (genvar slice = 0; slice < 4; slice++) begin : g_compare
    assign current_slice_equal[slice] = hit_superstrip[4 * slice +: 4] == current_superstrip[4 * slice +: 4];
    assign current_slice_above[slice] = hit_superstrip[4 * slice +: 4] > current_superstrip[4 * slice +: 4];
    assign next_slice_equal[slice] = hit_superstrip[4 * slice +: 4] == next_superstrip[4 * slice +: 4];
    assign next_slice_above[slice] = hit_superstrip[4 * slice +: 4] > next_superstrip[4 * slice +: 4];
  end

  assign current_equal = &current_slice_equal;
  assign current_above = above(current_slice_equal[3:1], current_slice_above);
  assign next_equal = &next_slice_equal;
  assign next_above = above(next_slice_equal[3:1], next_slice_above);

  assign emit = read_phase && (current_scan ? current_equal : 1'b1);
  assign emit_next = read_phase && current_scan && next_valid && next_pending && next_equal;

  // a request that is not taken leaves the current slot idle, so its address
  // is loaded anyway
  always_comb begin
    if (next_repeat) begin
      take_address = current_matched ? run_start : read_address;
    end else if (next_pending) begin
      take_address = read_increment;
    end else begin
      take_address = next_start;
    end
  end

  // A run starts at its first equal hit, or at the held hit once sent. A
  // pending request equal to the hit is above the current one, so its
  // compare alone marks the start.
  assign start_load = read_phase && current_scan
                      && ((current_equal && !current_matched) || (next_valid && next_pending && next_equal));

  // tag alignment
  assign end_ready = state == StateJoin && head_valid && head_end && !current_active && !next_valid && backlog_empty
                     && !read_phase && credit_one;
  assign group_tag = head[7:0];
  assign tag_distance = event_tag - group_tag;
  assign tag_equal = tag_distance == 8'd0;
  assign group_older = !tag_equal && (!tag_distance[7] || tag_distance == 8'h80);

  // pairing of the oldest stored event with the next group
  assign pairing_distance = event_tag - expected_tag;
  assign pairing_older = expected_known && pairing_distance != 8'd0
                         && (!pairing_distance[7] || pairing_distance == 8'h80);
  assign pairing_newer = expected_known && pairing_distance[7] && pairing_distance != 8'h80;
  assign pair = state == StateIdle && event_ready;
  assign discard_group = pair && pairing_older;
  assign release_event = pair && pairing_newer;

  // an older group is dropped one word a cycle, and the next one too while
  // it is still older than the kept event
  assign discard_request = state == StateDiscard && head_valid && !head_end;
  assign discard_end = state == StateDiscard && head_valid && head_end && credit_one;
  assign discard_distance = event_tag - group_tag - 8'd1;
  assign discard_again = discard_distance != 8'd0 && (!discard_distance[7] || discard_distance == 8'h80);

  assign head_pop = discard || discard_new || accept_repeat || push_repeat || accept_new || end_ready
                    || discard_request || discard_end;
  assign refill = state == StateJoin && next_open && !backlog_empty;
  assign join_release = (end_ready && !group_older) || release_event;
  assign result_push = emit || emit_next || held_emit || end_ready || discard_end;

  // The counter takes a result a cycle late, from send_valid, so the compare
  // reaches one flop only. Words sent in the previous cycle are taken off here.
  assign credit_one = send_valid ? credits > 6'd1 : credits != 6'd0;
  assign credit_two = send_valid ? credits > 6'd2 : credits > 6'd1;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= StateIdle;
      expected_known <= 1'b0;
      read_phase <= 1'b0;
      cut <= 1'b0;
      spent_discard <= 1'b0;
      reads <= '0;
      backlog_count <= '0;
      backlog_write <= '0;
      backlog_read <= '0;
      credits <= 6'(ResultCredits);
      credit_in <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      credit_in <= result_credit;
      credits <= credits + {5'd0, credit_in} - {5'd0, send_valid};
      send_valid <= result_push;

      if (end_ready || discard_end) begin
        expected_known <= 1'b1;
      end

      case (state)
        StateIdle: begin
          if (discard_group) begin
            state <= StateDiscard;
          end else if (pair && !pairing_newer) begin
            state <= StateJoin;
            backlog_count <= '0;
            backlog_write <= '0;
            backlog_read <= '0;
            read_phase <= 1'b0;
            cut <= 1'b0;
            spent_discard <= 1'b0;
            reads <= '0;
          end
        end
        StateJoin: begin
          if (end_ready) begin
            state <= StateIdle;
          end
        end
        default: begin
          if (discard_end && !discard_again) begin
            state <= StateIdle;
          end
        end
      endcase

      if (state == StateJoin) begin
        reads <= reads_next;
        if (issue) begin
          read_phase <= 1'b1;
        end

        if (!launch && !exhausted && !launch_drop && resolve && !resolve_drop) begin
          next_pending <= 1'b0;
          next_held <= resolved_held;
        end

        if (read_phase) begin
          read_phase <= 1'b0;
        end

        if (accept_repeat || accept_new) begin
          next_repeat <= accept_repeat;
          next_pending <= accept_pending;
          next_held <= accept_start && classified_held;
        end

        if (refill) begin
          next_repeat <= 1'b1;
          next_pending <= 1'b0;
          next_held <= 1'b0;
        end

        backlog_count <= backlog_count + {2'd0, push_repeat} - {2'd0, refill};
        if (push_repeat) begin
          backlog_write <= backlog_write + 2'd1;
        end
        if (refill) begin
          backlog_read <= backlog_read + 2'd1;
        end

        // read limit: drop the requests in hand and the rest of the group
        if (stop) begin
          cut <= 1'b1;
          backlog_count <= '0;
        end

        // A request discarded on a certain cut is not taken back if the
        // limit rises later, so the group ends as cut.
        if (discard && budget_spent) begin
          spent_discard <= 1'b1;
        end
      end
    end
  end

  // request and run state
  always_ff @(posedge clk) begin
    if (pair) begin
      count <= event_count;
      group_first <= 1'b1;
      highest_empty <= 1'b0;
      position <= '0;
      position_read <= 1'b0;
    end

    if (discard_new || accept_new) begin
      group_first <= 1'b0;
      highest <= head_superstrip;
      highest_empty <= discard_new;
    end

    if (accept_repeat || accept_new) begin
      next_start <= classified_start;
    end

    if (push_repeat) begin
      backlog_road[backlog_write] <= head_road;
      backlog_superstrip <= head_superstrip;
    end

    if (state == StateJoin && resolve) begin
      next_start <= resolved_start;
    end

    if (issue) begin
      read_address <= issue_address;
      read_increment <= issue_address + 9'd1;
      read_last_hit <= issue_address + 9'd1 == count;
      read_run_last <= issue_address + 9'd1 == run_end;
    end

    if (held_emit) begin
      run_start <= position;
    end

    // Every hit a scan reads is kept as the position, so the last one is the
    // hit after the run once the scan is done. The compare result then
    // reaches no more than the address and request registers.
    if (state == StateJoin && read_phase && current_scan) begin
      position <= read_address;
      position_superstrip <= hit_superstrip;
      position_read <= 1'b1;
      held_data <= join_data;
    end

    if (state == StateJoin && read_phase && start_load) begin
      run_start <= read_address;
    end
  end

  // loop state outside a read
  always_comb begin
    current_active_other = current_active;
    next_valid_other = next_valid;
    if (state == StateIdle && pair && !pairing_older && !pairing_newer) begin
      current_active_other = 1'b0;
      next_valid_other = 1'b0;
    end
    if (state == StateJoin) begin
      if (launch) begin
        current_active_other = 1'b1;
        next_valid_other = 1'b0;
      end else if (exhausted) begin
        current_active_other = 1'b0;
      end else if (launch_drop || (resolve && resolve_drop)) begin
        next_valid_other = 1'b0;
      end
      if (next_load) begin
        next_valid_other = 1'b1;
      end
      if (stop) begin
        current_active_other = 1'b0;
        next_valid_other = 1'b0;
      end
    end

    loop_other.address = launch ? issue_address : address;
    loop_other.slot = current_slot ^ launch;
    loop_other.active = current_active_other;
    loop_other.next_valid = next_valid_other;
    loop_other.scan = launch ? !next_repeat : current_scan;
    loop_other.matched = launch ? held_emit : current_matched || held_emit;
    loop_other.held = current_held && !launch && !held_emit;
    loop_other.run_matched = run_matched;
    loop_other.position_end = position_end;
    if (pair) begin
      loop_other.run_matched = 1'b0;
      loop_other.position_end = event_count == 9'd0;
    end
    if (state == StateJoin && resolve && resolve_drop) begin
      loop_other.run_matched = 1'b0;
    end
    if (exhausted) begin
      loop_other.run_matched = current_matched;
      loop_other.position_end = 1'b1;
    end
  end

  // Loop state after a read, worked out for both outcomes of the superstrip
  // compare from registers and the faster compares. The two are kept apart in
  // synthesis, which does not know that the read data arrive late, so that
  // the compare drives only the last mux.
  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      logic above_hit;
      logic ends;
      logic equal_hit;
      logic matched_run;
      logic taken;
      loop_state_t after_read;
      loop_state_t chosen;

      above_hit = outcome[0];
      ends = above_hit ? current_scan || read_run_last : current_scan ? read_last_hit : read_run_last;
      equal_hit = !above_hit && current_equal;
      matched_run = !current_scan || current_matched || equal_hit;
      if (next_repeat) begin
        taken = next_valid && matched_run;
      end else begin
        taken = next_valid && (!next_pending || (above_hit && current_scan && !next_above));
      end

      after_read.address = ends ? take_address : read_increment;
      after_read.slot = current_slot ^ (ends && next_valid);
      after_read.active = ends ? taken : current_active;
      after_read.next_valid = ends ? next_load : next_valid || next_load;
      after_read.scan = ends ? !next_repeat : current_scan;
      after_read.matched = ends ? emit_next : current_matched || equal_hit;
      after_read.held = ends ? !next_repeat && !next_pending && next_held : current_held;
      after_read.run_matched = run_matched;
      if (ends && current_scan) begin
        after_read.run_matched = matched_run;
      end
      if (ends && !taken && next_valid && next_pending) begin
        after_read.run_matched = 1'b0;
      end
      after_read.position_end = position_end || (ends && current_scan && !above_hit);

      chosen = state == StateJoin && read_phase ? after_read : loop_other;
      if (reset) begin
        chosen.slot = 1'b0;
        chosen.active = 1'b0;
        chosen.next_valid = 1'b0;
      end
      loop_choice[outcome] = chosen;
    end
  end

  // an and-or rather than a mux, so that synthesis takes no enable out of it
  assign loop_above = loop_choice[1];
  assign loop_not_above = loop_choice[0];
  assign loop_next = ({$bits(loop_state_t){current_above}} & loop_above) | ({$bits(loop_state_t){!current_above}} & loop_not_above);

  always_ff @(posedge clk) begin
    {address, current_slot, current_active, next_valid, current_scan, current_matched, current_held, run_matched, position_end}
      <= loop_next;
  end

  assign loop_done = state == StateJoin && read_phase
                     && (current_above ? current_scan || read_run_last : current_scan ? read_last_hit : read_run_last);

  // request slots
  assign next_load = accept_repeat || accept_new || refill;
  assign next_load_superstrip = refill ? backlog_superstrip : head_superstrip;
  assign next_load_road = refill ? backlog_road[backlog_read] : head_road;
  // the slots flip at the end of a run only while the next one is full, and a
  // full slot takes no load
  assign write_slot = launch ? current_slot : !current_slot;

  always_ff @(posedge clk) begin
    if (next_load) begin
      slot_superstrip[write_slot] <= next_load_superstrip;
      slot_road[write_slot] <= next_load_road;
    end
  end

  // results and end words
  always_ff @(posedge clk) begin
    if (discard_end) begin
      send_data <= {1'b1, 13'd0, 18'd0, 1'b1, 5'd0, group_tag};
    end else if (end_ready) begin
      send_data <= {1'b1, 13'd0, 18'd0, !tag_equal, cut || spent_discard, event_overflow, event_flags, event_tag};
    end else if (held_emit) begin
      send_data <= {1'b0, current_active ? current_road : next_road, held_data};
    end else begin
      send_data <= {1'b0, slot_road[current_slot ^ (current_scan && !current_equal)], join_data};
    end
  end

  always_ff @(posedge clk) begin
    if (end_ready || discard_end) begin
      expected_tag <= group_tag + 8'd1;
    end
  end

  // counters
  assign lost_group = (end_ready && !tag_equal) || discard_end;
  assign lost_hits = release_event ? event_count : 9'd0;

  // a clear by write wins over a count on the same edge
  always_ff @(posedge clk) begin
    if (reset || clear_hits_lost) begin
      hits_lost <= '0;
    end else begin
      hits_lost <= hits_lost + {15'd0, hit_lost} + {7'd0, lost_hits};
    end
    if (reset || clear_cuts) begin
      cuts <= '0;
    end else begin
      cuts <= cuts + {15'd0, end_ready && (cut || spent_discard)};
    end
    if (reset || clear_tag_errors) begin
      tag_errors <= '0;
    end else begin
      tag_errors <= tag_errors + {15'd0, lost_group} + {15'd0, release_event} + {15'd0, event_lost};
    end
  end

  // results of one request leave in address order
  logic       emitted;
  logic [8:0] emitted_address;

  always_ff @(posedge clk) begin
    if (reset || launch || loop_done) begin
      emitted <= 1'b0;
    end else if (emit) begin
      emitted <= 1'b1;
    end
    if (emit) begin
      emitted_address <= read_address;
    end
  end

  // gate-level runs start from random states, so the checks wait for a reset of four cycles
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_cycles = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if ((reset) && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) emit && emitted |-> read_address == emitted_address + 9'd1);
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(input_valid && queued == 4'(QueueDepth)));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(head_pop && !head_valid));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(result_push && !credit_one));

endmodule
