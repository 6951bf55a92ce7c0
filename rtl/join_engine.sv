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
  output logic [15:0] tag_errors
);

  localparam int QueueDepth = 8;
  localparam int ResultCredits = 32;

  typedef enum logic [1:0] {
    StateIdle,
    StateJoin,
    StatePurge
  } state_t;

  state_t      state;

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

  // event record
  logic [7:0]  tag;
  logic [2:0]  flags;
  logic        overflow;
  logic [8:0]  count;
  logic [8:0]  last_index;
  logic [15:0] last_superstrip;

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
  logic [8:0]  next_start;
  logic [8:0]  next_run_start;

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

  // read in flight
  logic        read_phase;
  logic [8:0]  read_address;
  logic [8:0]  read_increment;
  logic        read_last_hit;
  logic        read_run_last;

  logic [9:0]  reads;
  logic        cut;
  logic [5:0]  credits;
  logic        credit_in;

  logic        limit_now;
  logic [8:0]  current_remaining;
  logic        bound_valid;
  logic [9:0]  bound_reads;
  logic [8:0]  bound_current;
  logic [8:0]  bound_length;
  logic        bound_next;
  logic [2:0]  bound_backlog;
  logic        sum_valid;
  logic [10:0] sum_known;
  logic [10:0] sum_backlog;
  logic        budget_spent;

  logic        launch_ready;
  logic        launch_drop;
  logic        launch;
  logic        start_held;
  logic        start_scan;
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
  logic        current_below;
  logic        current_above;
  logic        next_equal;
  logic        next_below;
  logic        emit;
  logic        done;
  logic        matched_final;
  logic        take_next;
  logic        take_scan;
  logic [8:0]  take_address;

  logic        end_ready;
  logic [7:0]  group_tag;
  logic [7:0]  tag_distance;
  logic        tag_equal;
  logic        group_older;
  logic [7:0]  purge_limit;
  logic [7:0]  purge_distance;
  logic        purge_event;
  logic        result_push;

  logic        lost_group;
  logic [8:0]  lost_hits;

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

  // reads that are certain to follow. Once they pass the limit the cut is
  // certain, so the rest of the group is discarded now rather than after the
  // last read, which keeps a cut join inside its time budget. The sum is
  // pipelined over whole snapshots: a cut that is certain stays certain.
  assign limit_now = reads >= read_limit;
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
    sum_known <= {1'd0, bound_reads} + {2'd0, bound_current} + (bound_next ? {2'd0, bound_length} : 11'd0);
    sum_backlog <= 11'(bound_backlog) * {2'd0, bound_length};

    budget_spent <= sum_valid && state == StateJoin && {1'd0, sum_known} + {1'd0, sum_backlog} > {2'd0, read_limit};
  end

  // classify the head request
  assign position_known = !(current_active && current_scan) && !(next_valid && !next_repeat);
  assign is_lower = !group_first && head_superstrip < highest;
  assign is_repeat = !group_first && head_superstrip == highest;
  assign beyond = count == 9'd0 || head_superstrip > last_superstrip;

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
      if (cut || budget_spent || is_lower) begin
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
  assign next_run_start = next_held ? position : next_start;

  // loop, half A: start a read
  assign launch_ready = !current_active && next_valid && !next_pending && (!next_repeat || run_matched);
  assign launch_drop = !current_active && next_valid && next_repeat && !run_matched;
  assign resolve = next_valid && next_pending && !(current_active && current_scan);

  // a held first hit is sent in the cycle that reads the hit after it.
  assign start_held = current_active ? current_held : next_held && !next_repeat;
  assign start_scan = current_active ? current_scan : !next_repeat;
  assign start_exhausted = start_scan && issue_address == count;
  assign step = state == StateJoin && !read_phase && !cut && (current_active || launch_ready);
  assign want_read = step && !start_exhausted;
  assign credits_ready = start_held ? credits > 6'd1 : credits != 6'd0;
  assign issue = want_read && !limit_now && credits_ready;
  assign held_emit = step && start_held && credits != 6'd0 && (issue || limit_now || start_exhausted);
  assign launch = !current_active && (issue || held_emit);
  assign exhausted = step && current_active && !current_held && start_exhausted;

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
  assign current_equal = hit_superstrip == current_superstrip;
  assign current_below = hit_superstrip < current_superstrip;
  assign current_above = !current_equal && !current_below;
  assign next_equal = hit_superstrip == next_superstrip;
  assign next_below = hit_superstrip < next_superstrip;

  assign emit = read_phase && (current_scan ? current_equal : 1'b1);
  assign emit_next = read_phase && current_scan && current_above && next_valid && next_pending && next_equal;
  assign done = current_scan ? (current_above || read_last_hit) : read_run_last;
  assign matched_final = !current_scan || current_matched || current_equal;

  always_comb begin
    take_next = 1'b0;
    take_scan = 1'b1;
    take_address = next_start;
    if (next_valid) begin
      if (next_repeat) begin
        take_next = matched_final;
        take_scan = 1'b0;
        take_address = run_start;
      end else if (!next_pending) begin
        take_next = 1'b1;
        take_address = next_start;
      end else begin
        take_next = current_scan && current_above && (next_equal || next_below);
        take_address = read_increment;
      end
    end
  end

  // tag alignment
  assign end_ready = state == StateJoin && head_valid && head_end && !current_active && !next_valid && backlog_empty
                     && !read_phase && credits != 6'd0;
  assign group_tag = head[7:0];
  assign tag_distance = tag - group_tag;
  assign tag_equal = tag_distance == 8'd0;
  assign group_older = !tag_equal && (!tag_distance[7] || tag_distance == 8'h80);
  assign purge_distance = purge_limit - event_tag;
  assign purge_event = state == StatePurge && event_ready && purge_distance != 8'd0
                       && (!purge_distance[7] || purge_distance == 8'h80);

  assign head_pop = discard || discard_new || accept_repeat || push_repeat || accept_new || end_ready;
  assign refill = state == StateJoin && next_open && !backlog_empty;
  assign join_release = (end_ready && !group_older) || purge_event;
  assign result_push = emit || emit_next || held_emit || end_ready;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= StateIdle;
      current_active <= 1'b0;
      next_valid <= 1'b0;
      read_phase <= 1'b0;
      cut <= 1'b0;
      reads <= '0;
      backlog_count <= '0;
      backlog_write <= '0;
      backlog_read <= '0;
      credits <= 6'(ResultCredits);
      credit_in <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      credit_in <= result_credit;
      if (result_push && !credit_in) begin
        credits <= credits - 6'd1;
      end else if (credit_in && !result_push) begin
        credits <= credits + 6'd1;
      end
      send_valid <= result_push;

      case (state)
        StateIdle: begin
          if (event_ready) begin
            state <= StateJoin;
            current_active <= 1'b0;
            next_valid <= 1'b0;
            backlog_count <= '0;
            backlog_write <= '0;
            backlog_read <= '0;
            read_phase <= 1'b0;
            cut <= 1'b0;
            reads <= '0;
          end
        end
        StateJoin: begin
          if (end_ready && (tag_equal || group_older)) begin
            state <= StateIdle;
          end else if (end_ready) begin
            state <= StatePurge;
          end
        end
        default: begin
          if (!purge_event) begin
            state <= StateIdle;
          end
        end
      endcase

      if (state == StateJoin) begin
        if (issue) begin
          reads <= reads + 10'd1;
          read_phase <= 1'b1;
        end

        if (launch) begin
          current_active <= 1'b1;
          next_valid <= 1'b0;
        end else if (exhausted) begin
          current_active <= 1'b0;
        end else if (launch_drop) begin
          next_valid <= 1'b0;
        end else if (resolve) begin
          if (resolve_drop) begin
            next_valid <= 1'b0;
          end else begin
            next_pending <= 1'b0;
            next_held <= resolved_held;
          end
        end

        if (read_phase) begin
          read_phase <= 1'b0;
          if (done) begin
            if (take_next) begin
              next_valid <= 1'b0;
            end else begin
              current_active <= 1'b0;
              next_valid <= 1'b0;
            end
          end
        end

        if (accept_repeat || accept_new) begin
          next_valid <= 1'b1;
          next_repeat <= accept_repeat;
          next_pending <= accept_pending;
          next_held <= accept_start && classified_held;
        end

        if (refill) begin
          next_valid <= 1'b1;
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
        if (want_read && limit_now) begin
          cut <= 1'b1;
          current_active <= 1'b0;
          next_valid <= 1'b0;
          backlog_count <= '0;
        end
      end
    end
  end

  // request and run state
  always_ff @(posedge clk) begin
    if (state == StateIdle && event_ready) begin
      tag <= event_tag;
      flags <= event_flags;
      overflow <= event_overflow;
      count <= event_count;
      last_index <= event_count - 9'd1;
      last_superstrip <= event_last;
      group_first <= 1'b1;
      highest_empty <= 1'b0;
      position <= '0;
      position_end <= event_count == 9'd0;
      position_read <= 1'b0;
      run_matched <= 1'b0;
    end

    if (discard_new || accept_new) begin
      group_first <= 1'b0;
      highest <= head_superstrip;
      highest_empty <= discard_new;
    end

    if (accept_repeat || accept_new) begin
      next_superstrip <= head_superstrip;
      next_road <= head_road;
      next_start <= classified_start;
    end

    if (refill) begin
      next_superstrip <= backlog_superstrip;
      next_road <= backlog_road[backlog_read];
    end

    if (push_repeat) begin
      backlog_road[backlog_write] <= head_road;
      backlog_superstrip <= head_superstrip;
    end

    if (state == StateJoin && resolve) begin
      next_start <= resolved_start;
      if (resolve_drop) begin
        run_matched <= 1'b0;
      end
    end

    if (issue) begin
      read_address <= issue_address;
      read_increment <= issue_address + 9'd1;
      read_last_hit <= issue_address == last_index;
      read_run_last <= issue_address + 9'd1 == run_end;
    end

    if (launch) begin
      address <= issue_address;
      current_scan <= !next_repeat;
      current_superstrip <= next_superstrip;
      current_road <= next_road;
      current_matched <= held_emit;
      current_held <= 1'b0;
      if (!next_repeat) begin
        run_start <= next_run_start;
      end
    end else if (held_emit) begin
      current_held <= 1'b0;
      current_matched <= 1'b1;
    end

    if (exhausted) begin
      run_matched <= current_matched;
      position_end <= 1'b1;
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

    if (state == StateJoin && read_phase) begin
      if (!done) begin
        address <= read_increment;
        current_matched <= current_matched || current_equal;
        if (current_scan && current_below) begin
          run_start <= read_increment;
        end
      end else begin
        if (current_scan) begin
          run_matched <= matched_final;
          if (!current_above) begin
            position_end <= 1'b1;
          end
        end
        if (take_next) begin
          address <= take_address;
          current_scan <= take_scan;
          current_superstrip <= next_superstrip;
          current_road <= next_road;
          current_matched <= emit_next;
          current_held <= !next_repeat && !next_pending && next_held;
          if (emit_next) begin
            run_start <= read_address;
          end else if (next_pending) begin
            run_start <= read_increment;
          end else if (!next_repeat) begin
            run_start <= next_run_start;
          end
        end else if (next_valid && next_pending) begin
          run_matched <= 1'b0;
        end
      end
    end
  end

  // results and end words
  always_ff @(posedge clk) begin
    if (end_ready) begin
      send_data <= {1'b1, 13'd0, 18'd0, !tag_equal, cut, overflow, flags, tag};
    end else if (held_emit) begin
      send_data <= {1'b0, current_active ? current_road : next_road, held_data};
    end else begin
      send_data <= {1'b0, emit_next ? next_road : current_road, join_data};
    end
  end

  // purge state
  always_ff @(posedge clk) begin
    if (end_ready) begin
      purge_limit <= group_tag + 8'd1;
    end
  end

  // counters
  assign lost_group = end_ready && !tag_equal;
  assign lost_hits = purge_event ? event_count : 9'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      hits_lost <= '0;
      cuts <= '0;
      tag_errors <= '0;
    end else begin
      hits_lost <= hits_lost + {15'd0, hit_lost} + {7'd0, lost_hits};
      cuts <= cuts + {15'd0, end_ready && cut};
      tag_errors <= tag_errors + {15'd0, lost_group} + {15'd0, purge_event} + {15'd0, event_lost};
    end
  end

  // results of one request leave in address order
  logic       emitted;
  logic [8:0] emitted_address;

  always_ff @(posedge clk) begin
    if (reset || launch || (read_phase && done)) begin
      emitted <= 1'b0;
    end else if (emit) begin
      emitted <= 1'b1;
    end
    if (emit) begin
      emitted_address <= read_address;
    end
  end

  assert property (@(posedge clk) disable iff (reset) emit && emitted |-> read_address == emitted_address + 9'd1);
  assert property (@(posedge clk) disable iff (reset) !(input_valid && queued == 4'(QueueDepth)));
  assert property (@(posedge clk) disable iff (reset) !(head_pop && !head_valid));
  assert property (@(posedge clk) disable iff (reset) !(result_push && credits == 6'd0));

endmodule
