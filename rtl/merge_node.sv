module merge_node #(
  parameter int LEAVES = 1
) (
  input  logic [17*LEAVES-1:0] lower_keys,
  input  logic [LEAVES-1:0]    lower_winner,
  input  logic                 lower_valid,
  input  logic                 lower_end,
  input  logic [17*LEAVES-1:0] upper_keys,
  input  logic [LEAVES-1:0]    upper_winner,
  input  logic                 upper_valid,
  input  logic                 upper_end,
  output logic [2*LEAVES-1:0]  winner,
  output logic                 valid,
  output logic                 last
);

  // Every leaf of one input is compared with every leaf of the other straight from the head
  // registers, and the one-hot winners of the lower levels only select the result, so no compare
  // waits for a lower level.
  logic [LEAVES*LEAVES-1:0] lower_first;
  logic                     take_lower;

  for (genvar i = 0; i < LEAVES; i++) begin : lower_leaf
    for (genvar k = 0; k < LEAVES; k++) begin : upper_leaf
      logic [16:0] lower_key;
      logic [16:0] upper_key;

      assign lower_key = lower_keys[17*i +: 17];
      assign upper_key = upper_keys[17*k +: 17];

      // the end flag is the key's top bit; the lower link wins a tie
      always_comb begin
        if (lower_key[16] != upper_key[16]) begin
          lower_first[LEAVES*i+k] = upper_key[16];
        end else begin
          lower_first[LEAVES*i+k] = lower_key[15:0] <= upper_key[15:0];
        end
      end
    end
  end

  always_comb begin
    take_lower = 1'b0;
    for (int i = 0; i < LEAVES; i++) begin
      for (int k = 0; k < LEAVES; k++) begin
        take_lower = take_lower | (lower_winner[i] & upper_winner[k] & lower_first[LEAVES*i+k]);
      end
    end
  end

  assign winner = {upper_winner & {LEAVES{~take_lower}}, lower_winner & {LEAVES{take_lower}}};
  assign valid = lower_valid & upper_valid;
  assign last = lower_end & upper_end;

endmodule
