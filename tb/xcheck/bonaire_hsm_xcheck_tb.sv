`timescale 1ps/1ps

module bonaire_hsm_xcheck_tb;

  localparam int CorePeriod = 891;
  localparam int LinkPeriod = 8317;

  logic core_clk = 1'b0;
  logic [3:0] lnk_clk = 4'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] lnk_rst_n = 4'b0;
  logic apply_core_reset = 1'b1;
  logic cfg_clk_out;
  logic [3:0] req_ready;
  logic [3:0] run_valid;
  logic [183:0] run_data;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [19:0] scan_out;
  int failures = 0;

  always #(CorePeriod / 2) core_clk = ~core_clk;

  for (genvar k = 0; k < 4; k++) begin : link_clock
    initial begin
      #(k * 1013);
      forever #(LinkPeriod / 2) lnk_clk[k] = ~lnk_clk[k];
    end
  end

  bonaire_hsm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_clk_out(cfg_clk_out),
    .lnk_clk_0(lnk_clk[0]),
    .lnk_clk_1(lnk_clk[1]),
    .lnk_clk_2(lnk_clk[2]),
    .lnk_clk_3(lnk_clk[3]),
    .lnk_rst_n_0(lnk_rst_n[0]),
    .lnk_rst_n_1(lnk_rst_n[1]),
    .lnk_rst_n_2(lnk_rst_n[2]),
    .lnk_rst_n_3(lnk_rst_n[3]),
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
    .req_ready(req_ready),
    .req_data(128'd0),
    .run_valid(run_valid),
    .run_ready(4'hf),
    .run_data(run_data),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'hf),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // every control output, and the merged streams at the partition pins
  function automatic logic [63:0] controls();
    return {req_ready, run_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
            cfg_clk_out, scan_out,
            dut.u_layer0.hit_valid, dut.u_layer0.hit_end, dut.u_layer1.hit_valid, dut.u_layer1.hit_end,
            dut.u_layer2.hit_valid, dut.u_layer2.hit_end, dut.u_layer3.hit_valid, dut.u_layer3.hit_end};
  endfunction

  initial begin
    if ($test$plusargs("no_core_reset")) begin
      apply_core_reset = 1'b0;
    end
    core_rst_n = ~apply_core_reset;
    repeat (30) @(posedge lnk_clk[3]);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    lnk_rst_n = 4'hf;
    repeat (30) @(posedge lnk_clk[3]);
    repeat (64) begin
      @(negedge core_clk);
      if ($isunknown(controls())) begin
        failures++;
        $display("unknown control output at %0t ps: %b", $time, controls());
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d cycles", failures);
    end
    $finish;
  end

endmodule
