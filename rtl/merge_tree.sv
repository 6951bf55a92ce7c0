module merge_tree (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [7:0]   leaf_valid,
  input  logic [7:0]   leaf_end,
  input  logic [255:0] leaf_word,
  input  logic         event_end,
  input  logic [31:0]  marker,
  output logic [7:0]   merge_pop,
  output logic         merge_valid,
  output logic         merge_end,
  output logic [31:0]  merge_data
);

  logic [16:0] key [8];
  logic [7:0]  level1_winner;
  logic [3:0]  level1_valid;
  logic [3:0]  level1_end;
  logic [7:0]  level2_winner;
  logic [1:0]  level2_valid;
  logic [1:0]  level2_end;
  logic [7:0]  root_winner;
  logic        root_valid;
  logic        root_end;
  logic [31:0] winner_word;

  for (genvar j = 0; j < 8; j++) begin : leaf
    assign key[j] = {leaf_end[j], leaf_word[32*j+16 +: 16]};
  end

  for (genvar n = 0; n < 4; n++) begin : level1
    merge_node #(
      .LEAVES (1)
    ) u_node (
      .lower_keys   (key[2*n]),
      .lower_winner (1'b1),
      .lower_valid  (leaf_valid[2*n]),
      .lower_end    (leaf_end[2*n]),
      .upper_keys   (key[2*n+1]),
      .upper_winner (1'b1),
      .upper_valid  (leaf_valid[2*n+1]),
      .upper_end    (leaf_end[2*n+1]),
      .winner       (level1_winner[2*n +: 2]),
      .valid        (level1_valid[n]),
      .last         (level1_end[n])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : level2
    merge_node #(
      .LEAVES (2)
    ) u_node (
      .lower_keys   ({key[4*n+1], key[4*n]}),
      .lower_winner (level1_winner[4*n +: 2]),
      .lower_valid  (level1_valid[2*n]),
      .lower_end    (level1_end[2*n]),
      .upper_keys   ({key[4*n+3], key[4*n+2]}),
      .upper_winner (level1_winner[4*n+2 +: 2]),
      .upper_valid  (level1_valid[2*n+1]),
      .upper_end    (level1_end[2*n+1]),
      .winner       (level2_winner[4*n +: 4]),
      .valid        (level2_valid[n]),
      .last         (level2_end[n])
    );
  end

  merge_node #(
    .LEAVES (4)
  ) u_root (
    .lower_keys   ({key[3], key[2], key[1], key[0]}),
    .lower_winner (level2_winner[3:0]),
    .lower_valid  (level2_valid[0]),
    .lower_end    (level2_end[0]),
    .upper_keys   ({key[7], key[6], key[5], key[4]}),
    .upper_winner (level2_winner[7:4]),
    .upper_valid  (level2_valid[1]),
    .upper_end    (level2_end[1]),
    .winner       (root_winner),
    .valid        (root_valid),
    .last         (root_end)
  );

  // only the winning fifo is popped
  assign merge_pop = root_winner & {8{root_valid & ~root_end}};

  always_comb begin
    winner_word = '0;
    for (int j = 0; j < 8; j++) begin
      winner_word = winner_word | (leaf_word[32*j +: 32] & {32{root_winner[j]}});
    end
  end

  // merge output register
  always_ff @(posedge core_clk) begin
    if (~core_rst_n) begin
      merge_valid <= 1'b0;
      merge_end <= 1'b0;
    end else begin
      merge_valid <= event_end | (root_valid & ~root_end);
      merge_end <= event_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (event_end) begin
      merge_data <= marker;
    end else begin
      merge_data <= winner_word;
    end
  end

endmodule
