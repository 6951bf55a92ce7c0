`timescale 1ns/1ps

module hsm_layer_scan_tb;

  logic test_clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 test_clk = ~test_clk;

  // the tester drives one test clock onto every clock port and holds the resets inactive
  hsm_layer dut (
    .core_clk(test_clk),
    .core_rst_n(1'b1),
    .lnk_clk(test_clk),
    .lnk_rst_n(1'b1),
    .cfg_link_mask(8'd0),
    .stat_sel(5'd0),
    .stat_data(),
    .rx_valid(8'd0),
    .rx_header(8'd0),
    .rx_data(256'd0),
    .hit_valid(),
    .hit_end(),
    .hit_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_checker #(.Chains(4)) shift_checker (
    .clock(test_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
