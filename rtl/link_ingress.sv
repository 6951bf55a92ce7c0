module link_ingress #(
  parameter int DEPTH = 8
) (
  input  logic        lnk_clk,
  input  logic        lnk_reset,
  input  logic        rx_valid,
  input  logic        rx_header,
  input  logic [31:0] rx_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lnk_reset_core,
  input  logic        pop,
  output logic        head_valid,
  output logic [32:0] head_word,
  output logic        head_reset
);

  localparam int ADDR = (DEPTH == 16) ? 4 : (DEPTH == 8) ? 3 : 2;

  function automatic logic [ADDR:0] gray_to_binary(input logic [ADDR:0] gray);
    logic [ADDR:0] binary;
    binary[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [ADDR:0] binary_to_gray(input logic [ADDR:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [32:0] memory [DEPTH];

  // link side

  logic              word_valid;
  logic              word_header;
  logic [31:0]       word_data;
  logic              write_reset;
  logic              core_hold_lnk;
  logic              read_reset_lnk;
  logic [ADDR:0]     write_gray;
  logic [ADDR:0]     write_binary;
  logic [ADDR:0]     read_gray_lnk;
  logic [ADDR:0]     occupancy;
  logic [7:0]        refused;
  logic              is_hit;
  logic              is_control;
  logic              is_event_header;
  logic              control_lost;
  logic              write_hit;
  logic              write_control;
  logic              refuse;
  logic              pointers_clear;
  logic [32:0]       entry;

  always_ff @(posedge lnk_clk) begin
    word_valid <= rx_valid;
    word_header <= rx_header;
    word_data <= rx_data;
  end

  // control word decode
  assign is_hit = word_valid & ~word_header;
  assign is_control = word_valid & word_header & ((word_data[31:28] == 4'h1) | (word_data[31:28] == 4'h2));
  assign is_event_header = is_control & (word_data[31:28] == 4'h1);

  // overflow policy
  assign write_binary = gray_to_binary(write_gray);
  assign occupancy = write_binary - gray_to_binary(read_gray_lnk);
  // after a lost control word every word is refused until a header is kept,
  // so hits of the next event can never join the open one
  assign write_hit = is_hit & ~write_reset & ~control_lost & (occupancy <= (ADDR + 1)'(DEPTH - 2));
  assign write_control = is_control & ~write_reset & (occupancy != (ADDR + 1)'(DEPTH)) & (is_event_header | ~control_lost);
  assign refuse = is_hit & ~write_reset & ~write_hit;

  always_ff @(posedge lnk_clk) begin
    if (write_reset) begin
      control_lost <= 1'b0;
    end else if (is_control & ~write_control) begin
      control_lost <= 1'b1;
    end else if (write_control & is_event_header) begin
      control_lost <= 1'b0;
    end
  end

  // a trailer carries the refused count in bits 15:8 and keeps bit 29 as its type
  assign entry = {word_header, word_data[31:16], word_header ? refused : word_data[15:8], word_data[7:0]};

  always_ff @(posedge lnk_clk) begin
    if (write_hit | write_control) begin
      memory[write_binary[ADDR-1:0]] <= entry;
    end
  end

  always_ff @(posedge lnk_clk) begin
    if (write_reset) begin
      refused <= '0;
    end else if (write_control) begin
      refused <= '0;
    end else if (refuse & (refused != 8'hff)) begin
      refused <= refused + 8'd1;
    end
  end

  // the write pointer jumps to zero only while the read side follows it
  always_ff @(posedge lnk_clk) begin
    if (write_reset & read_reset_lnk) begin
      write_gray <= '0;
    end else if (write_hit | write_control) begin
      write_gray <= binary_to_gray(write_binary + 1'b1);
    end
  end

  // reset handshake, link side
  assign pointers_clear = read_reset_lnk & (write_gray == '0) & (read_gray_lnk == '0);

  always_ff @(posedge lnk_clk) begin
    write_reset <= lnk_reset | core_hold_lnk | (write_reset & ~pointers_clear);
  end

  // core side

  logic              core_hold;
  logic              core_hold_next;
  logic              read_reset;
  logic              write_reset_core;
  logic [ADDR:0]     write_gray_core;
  logic [ADDR:0]     read_gray;
  logic [ADDR:0]     read_binary;
  logic              load;

  // reset handshake, core side
  assign core_hold_next = ~core_rst_n | lnk_reset_core | (core_hold & ~write_reset_core);

  always_ff @(posedge core_clk) begin
    core_hold <= core_hold_next;
    read_reset <= core_hold_next | write_reset_core;
  end

  assign head_reset = read_reset;

  // show-ahead head
  assign load = (~head_valid | pop) & (read_gray != write_gray_core);

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_gray <= write_gray_core;
      read_binary <= gray_to_binary(write_gray_core);
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        read_gray <= binary_to_gray(read_binary + 1'b1);
        read_binary <= read_binary + 1'b1;
      end
      head_valid <= load | (head_valid & ~pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (~head_valid | pop) begin
      head_word <= memory[read_binary[ADDR-1:0]];
    end
  end

  // synchronizers
  for (genvar b = 0; b <= ADDR; b++) begin : pointer_sync
    sync_2ff u_write_sync (
      .clk (core_clk),
      .d   (write_gray[b]),
      .q   (write_gray_core[b])
    );
    sync_2ff u_read_sync (
      .clk (lnk_clk),
      .d   (read_gray[b]),
      .q   (read_gray_lnk[b])
    );
  end

  sync_2ff u_core_hold_sync (
    .clk (lnk_clk),
    .d   (core_hold),
    .q   (core_hold_lnk)
  );

  sync_2ff u_read_reset_sync (
    .clk (lnk_clk),
    .d   (read_reset),
    .q   (read_reset_lnk)
  );

  sync_2ff u_write_reset_sync (
    .clk (core_clk),
    .d   (write_reset),
    .q   (write_reset_core)
  );

endmodule
