`timescale 1ns/1ps

module bonaire_hsm_scan_tb;

  logic test_clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  always #5 test_clk = ~test_clk;

  // the tester drives one test clock onto every clock port and holds the resets inactive
  bonaire_hsm dut (
    .core_clk(test_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .cfg_clk_out(),
    .lnk_clk_0(test_clk),
    .lnk_clk_1(test_clk),
    .lnk_clk_2(test_clk),
    .lnk_clk_3(test_clk),
    .lnk_rst_n_0(1'b1),
    .lnk_rst_n_1(1'b1),
    .lnk_rst_n_2(1'b1),
    .lnk_rst_n_3(1'b1),
    .rx0_valid(8'd0),
    .rx0_header(8'd0),
    .rx0_data(256'd0),
    .rx1_valid(8'd0),
    .rx1_header(8'd0),
    .rx1_data(256'd0),
    .rx2_valid(8'd0),
    .rx2_header(8'd0),
    .rx2_data(256'd0),
    .rx3_valid(8'd0),
    .rx3_header(8'd0),
    .rx3_data(256'd0),
    .req_valid(4'd0),
    .req_ready(),
    .req_data(128'd0),
    .run_valid(),
    .run_ready(4'd0),
    .run_data(),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr(12'd0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_checker #(.Chains(20)) shift_checker (
    .clock(test_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
