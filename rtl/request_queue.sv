module request_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_data,
  output logic        send_valid,
  output logic [29:0] send_data,
  input  logic        credit_return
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
  logic        read_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // the port goes straight into the write side of the register file
  assign push = req_valid && req_ready;
  assign count = write_pointer - read_pointer;
  assign write_next = write_pointer + 6'd1;
  assign pop = count != 6'd0 && (credits != 4'd0 || credit_in);

  // the port leaves only a third of the period inside, so req_valid only
  // selects between values prepared from registers.
  assign fills = count == 6'(Depth - 1) && !pop;
  assign stays_full = count == 6'(Depth) && !pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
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
      read_pending <= pop;
      send_valid <= read_pending;
      credit_in <= credit_return;
      credits <= credits + {3'd0, credit_in} - {3'd0, pop};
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

  // prefetch register toward the join
  always_ff @(posedge clk) begin
    send_data <= read_word[29:0];
  end

  assert property (@(posedge clk) reset |-> !(req_valid && req_ready));
  assert property (@(posedge clk) disable iff (reset) !(push && count == 6'(Depth)));
  assert property (@(posedge clk) disable iff (reset) !(pop && count == 6'd0));

endmodule
