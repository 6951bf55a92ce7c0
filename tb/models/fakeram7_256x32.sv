module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  logic [31:0] read_word;

  // start from zeros so that no read returns an unknown
  initial begin
    for (int index = 0; index < 256; index++) begin
      memory[index] = '0;
    end
    read_word = '0;
  end

  // a read during a write returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      read_word <= memory[addr_in];
    end
  end

  assign rd_out = read_word;

endmodule
