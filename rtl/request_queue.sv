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
  input  logic [31:0] stored_last,
  input  logic        stored_oldest
);

  localparam int Depth = 32;
  localparam int Credits = 8;

  // port register
  logic        push;
  logic        capture_valid;
  logic [31:0] capture_data;

  // write side
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  written;
  logic [5:0]  accepted;
  logic        write_counted;
  logic [29:0] written_word;
  logic        fills;
  logic        stays_full;
  logic [3:0]  credits;
  logic        credit_in;
  logic        pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // read side: the register file output, then the head register
  logic        read_valid;
  logic        read_move;
  logic        bypass;
  logic        forward;
  logic        head_open;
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
  logic        record_oldest;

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

  // capture flops at the port
  assign push = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= push;
    end
    capture_data <= req_data;
  end

  // Ready follows the accepted words, the captured one included, and reads
  // follow the written words alone. A read of the captured word would meet
  // its write on the same edge and return the old word.
  assign written = write_pointer - read_pointer;
  assign accepted = written + {5'd0, capture_valid};

  // A captured word goes straight to the head when nothing written waits
  // before it. The only written word is taken from a copy of the last write,
  // so a head that opens an edge late costs no cycle either.
  assign head_open = !head_valid || head_leave;
  assign read_move = read_valid && head_open;
  assign bypass = capture_valid && written == 6'd0 && !read_valid && head_open;
  assign forward = written == 6'd1 && !read_valid && head_open;
  assign pop = written != 6'd0 && (!read_valid || read_move) && !forward;
  assign write_counted = capture_valid && !bypass;

  // the port leaves only a third of the period inside, so req_valid only
  // selects between values prepared from registers. A bypass or forward
  // needs a nearly empty queue, so only a read frees an entry near full.
  assign fills = accepted == 6'(Depth - 1) && !pop;
  assign stays_full = accepted == 6'(Depth) && !pop;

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
      if (write_counted) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop || forward) begin
        read_pointer <= read_pointer + 6'd1;
      end
      read_valid <= pop || (read_valid && !read_move);
      head_valid <= read_move || bypass || forward || (head_valid && !head_leave);
      send_valid <= head_send;
      credit_in <= credit_return;
      credits <= credits + {3'd0, credit_in} - {3'd0, head_send};
    end
  end

  // ready is a register: it falls an edge before the queue resets
  always_ff @(posedge clk) begin
    req_ready <= !reset_early && !reset && !stays_full && !(fills && push);
  end

  // A bypassed word is written too, into the free entry at the write
  // pointer, which does not move. The write then comes from flops alone.
  fifo_ram u_fifo (
    .clk           (clk),
    .write         (capture_valid),
    .write_address (write_pointer[4:0]),
    .write_data    ({14'd0, capture_data}),
    .read          (pop),
    .read_address  (read_pointer[4:0]),
    .read_data     (read_word)
  );

  // copy of the last write
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      written_word <= capture_data[29:0];
    end
  end

  // head register and prefetch register toward the join
  always_ff @(posedge clk) begin
    if (read_move || bypass || forward) begin
      if (read_valid) begin
        head <= read_word[29:0];
      end else if (written == 6'd0) begin
        head <= capture_data[29:0];
      end else begin
        head <= written_word;
      end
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
    record_oldest <= stored_oldest;
    for (int index = 0; index < 2; index++) begin
      record_tag[index] <= stored_tag[8 * index +: 8];
      record_first[index] <= stored_first[16 * index +: 16];
      record_last[index] <= stored_last[16 * index +: 16];
    end
  end

  // The group is paired with the stored event of its predicted tag, so a
  // request outside that event's hits is dropped here without a credit. The
  // first group after a reset has no predicted tag, and the join pairs it
  // with the oldest stored event, from that event's first hit on. The
  // first request of a group below the first hit still goes to the join,
  // which counts a read of the first hit for it. After a request above the
  // last hit every request of the group yields nothing, so the rest of the
  // group is dropped too.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (tag_known) begin
        match[index] = record_valid[index] && record_tag[index] == group_tag;
      end else begin
        match[index] = record_oldest == index[0] && (!record_empty[index] || record_complete[index]);
      end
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
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(push && accepted == 6'(Depth)));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(write_counted && written == 6'(Depth)));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(pop && written == 6'd0));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(head_send && credits == 4'd0 && !credit_in));

  // an idle queue passes a captured word to its head on the next edge
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4)
    capture_valid && written == 6'd0 && !read_valid && !head_valid |=> head_valid && head == $past(capture_data[29:0]));

endmodule
