module request_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_data,
  output logic        send_valid,
  output logic [29:0] send_data,
  input  logic        credit_return,
  input  logic [1:0]  stored_valid,
  input  logic [1:0]  stored_complete,
  input  logic [1:0]  stored_empty,
  input  logic [15:0] stored_tag,
  input  logic [31:0] stored_first,
  input  logic [31:0] stored_last
);

  localparam int Depth = 32;
  localparam int Credits = 8;

  logic [5:0]  write_pointer;
  logic [5:0]  write_next;
  logic [5:0]  read_pointer;
  logic [5:0]  count;
  logic        fills;
  logic        stays_full;
  logic [3:0]  credits;
  logic        credit_in;
  logic        push;
  logic        pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // read side: the register file output, then the head register
  logic        read_valid;
  logic        read_move;
  logic        head_valid;
  logic [29:0] head;
  logic        head_end;
  logic [15:0] head_superstrip;
  logic        head_drop;
  logic        head_send;
  logic        head_leave;

  // stored events, registered at this end
  logic [1:0]  record_valid;
  logic [1:0]  record_complete;
  logic [1:0]  record_empty;
  logic [7:0]  record_tag [2];
  logic [15:0] record_first [2];
  logic [15:0] record_last [2];

  // group being read
  logic        tag_known;
  logic [7:0]  group_tag;
  logic        group_first;
  logic        group_closed;

  // classifier
  logic [1:0]  match;
  logic        usable;
  logic        chosen;
  logic        below;
  logic        beyond;

  // the port goes straight into the write side of the register file
  assign push = req_valid && req_ready;
  assign count = write_pointer - read_pointer;
  assign write_next = write_pointer + 6'd1;
  assign read_move = read_valid && (!head_valid || head_leave);
  assign pop = count != 6'd0 && (!read_valid || read_move);

  // the port leaves only a third of the period inside, so req_valid only
  // selects between values prepared from registers.
  assign fills = count == 6'(Depth - 1) && !pop;
  assign stays_full = count == 6'(Depth) && !pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
      head_valid <= 1'b0;
      send_valid <= 1'b0;
      credit_in <= 1'b0;
      credits <= 4'(Credits);
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      read_valid <= pop || (read_valid && !read_move);
      head_valid <= read_move || (head_valid && !head_leave);
      send_valid <= head_send;
      credit_in <= credit_return;
      credits <= credits + {3'd0, credit_in} - {3'd0, head_send};
    end
  end

  // ready is a register: it falls an edge before the queue resets
  always_ff @(posedge clk) begin
    req_ready <= !reset_early && !reset && !stays_full && !(fills && push);
  end

  fifo_ram u_fifo (
    .clk           (clk),
    .write         (push),
    .write_address (write_pointer[4:0]),
    .write_data    ({14'd0, req_data}),
    .read          (pop),
    .read_address  (read_pointer[4:0]),
    .read_data     (read_word)
  );

  // head register and prefetch register toward the join
  always_ff @(posedge clk) begin
    if (read_move) begin
      head <= read_word[29:0];
    end
    send_data <= head;
  end

  assign head_end = head[29];
  assign head_superstrip = head[15:0];

  // stored event records
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
    end else begin
      record_valid <= stored_valid;
    end
    record_complete <= stored_complete;
    record_empty <= stored_empty;
    for (int index = 0; index < 2; index++) begin
      record_tag[index] <= stored_tag[8 * index +: 8];
      record_first[index] <= stored_first[16 * index +: 16];
      record_last[index] <= stored_last[16 * index +: 16];
    end
  end

  // The group is paired with the stored event of its predicted tag, so a
  // request outside that event's hits is dropped here without a credit. The
  // first request of a group below the first hit still goes to the join,
  // which counts a read of the first hit for it. After a request above the
  // last hit every request of the group yields nothing, so the rest of the
  // group is dropped too.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      match[index] = tag_known && record_valid[index] && record_tag[index] == group_tag;
    end
  end

  assign usable = match[0] ^ match[1];
  assign chosen = match[1];
  assign below = head_superstrip < record_first[chosen];
  assign beyond = record_complete[chosen] && (record_empty[chosen] || head_superstrip > record_last[chosen]);

  assign head_drop = head_valid && !head_end && (group_closed || (usable && (beyond || (below && !group_first))));
  assign head_send = head_valid && !head_drop && (credits != 4'd0 || credit_in);
  assign head_leave = head_drop || head_send;

  // predicted tag of the group, as the join predicts it
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_known <= 1'b0;
      group_first <= 1'b1;
      group_closed <= 1'b0;
    end else if (head_leave && head_end) begin
      tag_known <= 1'b1;
      group_first <= 1'b1;
      group_closed <= 1'b0;
    end else if (head_leave) begin
      group_first <= 1'b0;
      if (head_drop && usable && beyond) begin
        group_closed <= 1'b1;
      end
    end
    if (head_leave && head_end) begin
      group_tag <= head[7:0] + 8'd1;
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

  assert property (@(posedge clk) disable iff (reset_cycles != 3'd4) reset |-> !(req_valid && req_ready));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(push && count == 6'(Depth)));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(pop && count == 6'd0));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(head_send && credits == 4'd0 && !credit_in));

endmodule
