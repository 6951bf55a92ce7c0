module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];
  logic [45:0] read_word;

  initial begin
    for (int index = 0; index < 32; index++) begin
      memory[index] = '0;
    end
    read_word = '0;
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the address written on the same edge returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
    end
  end

  assign rdata_out = read_word;

endmodule
