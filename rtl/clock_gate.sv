module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // synthesis maps this wrapper onto the kit's integrated clock gate
  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
