module result_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        receive_valid,
  input  logic [45:0] receive_data,
  output logic        credit_return,
  output logic        run_valid,
  input  logic        run_ready,
  output logic [45:0] run_data,
  output logic [15:0] events,
  input  logic        clear_events
);

  localparam int Depth = 32;

  logic        input_valid;
  logic [45:0] input_data;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  count;
  logic        pop;
  logic        arriving;
  logic [45:0] read_word;
  logic        skid_valid;
  logic [45:0] skid_data;
  logic        take;
  logic        delivered;
  logic [1:0]  held;

  // receive register at the east edge
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= receive_valid;
    end
    input_data <= receive_data;
  end

  // reads are issued from registered state alone, so run_ready reaches only
  // the output pair. Two places and one read in flight give two words in
  // three cycles, more than the join sends on average.
  assign held = {1'b0, run_valid} + {1'b0, skid_valid} + {1'b0, arriving};
  assign pop = count != 6'd0 && held <= 2'd1;
  assign take = run_valid && run_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      arriving <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + {5'd0, input_valid} - {5'd0, pop};
      arriving <= pop;
      credit_return <= pop;
    end
  end

  fifo_ram u_fifo (
    .clk           (clk),
    .write         (input_valid),
    .write_address (write_pointer),
    .write_data    (input_data),
    .read          (pop),
    .read_address  (read_pointer),
    .read_data     (read_word)
  );

  // output pair
  always_ff @(posedge clk) begin
    if (reset || reset_early) begin
      run_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take || !run_valid) begin
        run_valid <= skid_valid || arriving;
        skid_valid <= skid_valid && arriving;
      end else if (arriving) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take || !run_valid) begin
      run_data <= skid_valid ? skid_data : read_word;
      skid_data <= read_word;
    end else if (arriving && !skid_valid) begin
      skid_data <= read_word;
    end
  end

  // delivered end words, counted one cycle later to keep run_ready short
  always_ff @(posedge clk) begin
    if (reset) begin
      delivered <= 1'b0;
    end else begin
      delivered <= take && run_data[45];
    end
    // a clear by write wins over a count on the same edge
    if (reset || clear_events) begin
      events <= '0;
    end else if (delivered) begin
      events <= events + 16'd1;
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

  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(input_valid && count == 6'(Depth)));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(pop && count == 6'd0));
  assert property (@(posedge clk) disable iff (reset || reset_cycles != 3'd4) !(arriving && skid_valid && !take && run_valid));

endmodule
