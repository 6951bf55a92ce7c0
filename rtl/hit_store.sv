module hit_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        hit_valid,
  input  logic        hit_end,
  input  logic [31:0] hit_data,
  input  logic        join_read,
  input  logic [7:0]  join_address,
  input  logic        join_release,
  output logic [31:0] join_data,
  output logic        event_ready,
  output logic [7:0]  event_tag,
  output logic [2:0]  event_flags,
  output logic        event_overflow,
  output logic [8:0]  event_count,
  output logic [15:0] event_last,
  output logic        hit_lost,
  output logic        event_lost,
  output logic [1:0]  stored_valid,
  output logic [1:0]  stored_complete,
  output logic [1:0]  stored_empty,
  output logic [15:0] stored_tag,
  output logic [31:0] stored_first,
  output logic [31:0] stored_last,
  output logic        stored_oldest
);

  logic        input_valid;
  logic        input_end;
  logic [31:0] input_data;

  logic        fill_select;
  logic        join_select;
  logic        waiting;
  logic        losing;
  logic [1:0]  complete;
  logic [7:0]  record_tag [2];
  logic [1:0]  record_overflow;
  logic [8:0]  record_count [2];
  logic [15:0] record_last [2];
  logic [15:0] record_first [2];
  logic        marker_known;
  logic [1:0]  record_shown;
  logic [1:0]  record_empty;
  logic [7:0]  marker_tag;

  // complete events in tag order, each a buffer or a run of events without hits
  localparam int Depth = 4;
  localparam int Runs = Depth - 2;
  logic [2:0]  order_count;
  logic [1:0]  order_runs;
  logic        order_empty [Depth];
  logic [7:0]  order_tag [Depth];
  logic [2:0]  order_flags [Depth];
  logic [7:0]  order_more [Depth];
  logic        tail_open;
  logic [2:0]  tail;
  logic [1:0]  last;
  logic        end_kept;
  logic        end_empty;
  logic        end_buffer;
  logic        run_merge;
  logic        run_push;
  logic        order_push;
  logic        order_pop;
  logic        order_step;
  logic        release_buffer;

  logic        fill_lost;
  logic        fill_hit;
  logic        fill_end;
  logic        fill_full;
  logic        fill_write;
  logic        fill_overflow;
  logic        other_free;
  logic        swap;
  logic [7:0]  fill_address;
  logic [31:0] buffer_data [2];
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_enable;
  logic [7:0]  buffer_address [2];

  // top input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= hit_valid;
    end
    input_end <= hit_end;
    input_data <= hit_data;
  end

  // fill decisions
  assign fill_hit = input_valid && !input_end;
  assign fill_end = input_valid && input_end;
  assign fill_full = record_count[fill_select][8];
  assign fill_address = record_count[fill_select][7:0];
  assign fill_write = fill_hit && !losing && !waiting && !fill_full;
  assign fill_overflow = fill_hit && !losing && !waiting && fill_full;
  assign other_free = !complete[!fill_select] || (release_buffer && join_select != fill_select);
  assign swap = (end_buffer && other_free) || (waiting && other_free);

  // An event without hits takes no buffer, only a record in the order queue.
  // A hit that finds no buffer sets losing, so an end marker while waiting
  // always closes an event without hits.
  assign end_kept = fill_end && !losing;
  assign end_empty = end_kept && (waiting || record_empty[fill_select]);
  assign end_buffer = end_kept && !end_empty;

  assign hit_lost = fill_hit && (losing || waiting || fill_full);
  assign fill_lost = fill_end && (losing || (end_empty && !run_merge && !run_push));

  // a lost event is counted one cycle later, since the record queue's choice is too late
  // for the counter's adder
  always_ff @(posedge clk) begin
    if (reset) begin
      event_lost <= 1'b0;
    end else begin
      event_lost <= fill_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_select <= 1'b0;
      join_select <= 1'b0;
      waiting <= 1'b0;
      losing <= 1'b0;
      complete <= '0;
      record_count[0] <= '0;
      record_count[1] <= '0;
      record_overflow <= '0;
    end else begin
      if (fill_write) begin
        record_count[fill_select] <= record_count[fill_select] + 9'd1;
      end

      if (fill_overflow) begin
        record_overflow[fill_select] <= 1'b1;
      end

      if (fill_hit && waiting) begin
        losing <= 1'b1;
      end else if (fill_end) begin
        losing <= 1'b0;
      end

      if (release_buffer) begin
        complete[join_select] <= 1'b0;
        join_select <= !join_select;
      end

      if (end_buffer) begin
        complete[fill_select] <= 1'b1;
      end

      if (swap) begin
        fill_select <= !fill_select;
        record_count[!fill_select] <= '0;
        record_overflow[!fill_select] <= 1'b0;
        waiting <= 1'b0;
      end else if (end_buffer) begin
        waiting <= 1'b1;
      end
    end
  end

  // order queue
  assign tail = order_count - 3'd1 - {2'd0, order_pop};
  assign last = 2'(order_count - 3'd1);
  assign release_buffer = join_release && !order_empty[0];
  assign order_pop = join_release && (!order_empty[0] || order_more[0] == 8'd0);
  assign order_step = join_release && order_empty[0] && order_more[0] != 8'd0;

  // Events without hits come with consecutive tags, so one that follows the
  // tail run with the same flags extends it.
  assign run_merge = end_empty && tail_open && order_count != {2'd0, order_pop}
                     && order_flags[last] == input_data[10:8] && order_more[last] != 8'hFF;
  assign run_push = end_empty && !run_merge && order_runs != 2'(Runs);
  assign order_push = end_buffer || run_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count <= '0;
      order_runs <= '0;
      tail_open <= 1'b0;
    end else begin
      order_count <= order_count + {2'd0, order_push} - {2'd0, order_pop};
      order_runs <= order_runs + {1'd0, run_push} - {1'd0, order_pop && order_empty[0]};
      if (fill_end) begin
        tail_open <= run_merge || run_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < Depth; index++) begin
      if (order_pop && index < Depth - 1) begin
        order_empty[index] <= order_empty[index + 1];
        order_tag[index] <= order_tag[index + 1];
        order_flags[index] <= order_flags[index + 1];
        order_more[index] <= order_more[index + 1] + {7'd0, run_merge && tail == 3'(index)};
      end else if (index == 0 && order_step) begin
        order_tag[index] <= order_tag[index] + 8'd1;
        order_more[index] <= order_more[index] - 8'd1 + {7'd0, run_merge && tail == 3'd0};
      end else if (!order_pop && run_merge && tail == 3'(index)) begin
        order_more[index] <= order_more[index] + 8'd1;
      end
      if (order_push && order_count - {2'd0, order_pop} == 3'(index)) begin
        order_empty[index] <= end_empty;
        order_tag[index] <= input_data[7:0];
        order_flags[index] <= input_data[10:8];
        order_more[index] <= '0;
      end
      if (reset) begin
        order_empty[index] <= 1'b1;
      end
    end
  end

  // event record
  always_ff @(posedge clk) begin
    if (fill_write) begin
      record_last[fill_select] <= input_data[31:16];
    end
    if (fill_write && record_count[fill_select] == 9'd0) begin
      record_first[fill_select] <= input_data[31:16];
      record_tag[fill_select] <= marker_tag + 8'd1;
    end
    if (end_buffer) begin
      record_tag[fill_select] <= input_data[7:0];
    end
  end

  // tag of the latest end marker, stored or lost
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_known <= 1'b0;
    end else if (fill_end) begin
      marker_known <= 1'b1;
    end
    if (fill_end) begin
      marker_tag <= input_data[7:0];
    end
  end

  // The request queue classifies against these records. A filling buffer is
  // shown from its first hit, with the tag that its end marker will carry,
  // because the partition emits one end marker for every tag in turn. Its
  // last hit is not final until the buffer is complete. The first group
  // after a reset has no tag and meets the buffer that the join takes next.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_shown <= '0;
      record_empty <= '1;
    end else begin
      if (fill_write && record_count[fill_select] == 9'd0) begin
        record_shown[fill_select] <= marker_known;
        record_empty[fill_select] <= 1'b0;
      end
      if (end_buffer) begin
        record_shown[fill_select] <= 1'b1;
      end
      if (release_buffer) begin
        record_shown[join_select] <= 1'b0;
      end
      if (swap) begin
        record_empty[!fill_select] <= 1'b1;
      end
    end
  end

  assign stored_valid = record_shown;
  assign stored_complete = complete;
  assign stored_empty = record_empty;
  assign stored_tag = {record_tag[1], record_tag[0]};
  assign stored_first = {record_first[1], record_first[0]};
  assign stored_last = {record_last[1], record_last[0]};
  assign stored_oldest = join_select;

  assign event_ready = order_count != 3'd0;
  assign event_tag = order_tag[0];
  assign event_flags = order_flags[0];
  assign event_overflow = record_overflow[join_select] && !order_empty[0];
  assign event_count = order_empty[0] ? 9'd0 : record_count[join_select];
  assign event_last = record_last[join_select];

  // buffers
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      buffer_write[index] = fill_write && fill_select == index[0];
      buffer_enable[index] = buffer_write[index] || (join_read && join_select == index[0]);
      buffer_address[index] = fill_select == index[0] ? fill_address : join_address;
    end
  end

  hit_ram u_buffer0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (input_data),
    .read_data  (buffer_data[0])
  );

  hit_ram u_buffer1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (input_data),
    .read_data  (buffer_data[1])
  );

  assign join_data = buffer_data[join_select];

  // every stored word is written or dropped on the edge after the input register
  // gate-level runs start from random states, so the checks wait for a reset of four cycles
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_cycles = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if ((reset) && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4)
    fill_hit |-> (fill_write || hit_lost));

  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4)
    !(join_read && join_select == fill_select && fill_write));

  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4)
    event_ready && !order_empty[0] |-> complete[join_select]);

  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4)
    !(order_push && order_count == 3'(Depth) && !order_pop));

  // the request queue relies on the tag shown for a filling buffer
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4)
    fill_end && marker_known |-> input_data[7:0] == marker_tag + 8'd1);

endmodule
