module layer_status (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  merged,
  input  logic [7:0]  refused_valid,
  input  logic [63:0] refused_count,
  input  logic [7:0]  truncated,
  input  logic        marker,
  input  logic [3:0]  mismatch_count,
  input  logic [4:0]  stat_sel,
  output logic [15:0] stat_data
);

  logic [15:0] counter [26];

  // per-link counters
  for (genvar j = 0; j < 8; j++) begin : link
    always_ff @(posedge core_clk) begin
      if (~core_rst_n) begin
        counter[3*j] <= '0;
      end else if (merged[j]) begin
        counter[3*j] <= counter[3*j] + 16'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (~core_rst_n) begin
        counter[3*j+1] <= '0;
      end else if (refused_valid[j]) begin
        counter[3*j+1] <= counter[3*j+1] + {8'd0, refused_count[8*j +: 8]};
      end
    end

    always_ff @(posedge core_clk) begin
      if (~core_rst_n) begin
        counter[3*j+2] <= '0;
      end else if (truncated[j]) begin
        counter[3*j+2] <= counter[3*j+2] + 16'd1;
      end
    end
  end

  // layer counters
  always_ff @(posedge core_clk) begin
    if (~core_rst_n) begin
      counter[24] <= '0;
    end else if (marker) begin
      counter[24] <= counter[24] + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (~core_rst_n) begin
      counter[25] <= '0;
    end else begin
      counter[25] <= counter[25] + {12'd0, mismatch_count};
    end
  end

  always_ff @(posedge core_clk) begin
    if (stat_sel < 5'd26) begin
      stat_data <= counter[stat_sel];
    end else begin
      stat_data <= '0;
    end
  end

endmodule
