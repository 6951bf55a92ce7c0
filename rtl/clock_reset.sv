module clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_clk_out,
  output logic core_reset_early,
  output logic core_reset,
  output logic core_reset_n,
  output logic cfg_reset_early,
  output logic cfg_reset
);

  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic phase;

  // core reset
  sync_2ff u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_reset_early = !core_rst_n_sync;

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_early;
    core_reset_n <= !core_reset_early;
  end

  // divide by two with a gate
  // the toggle flop has no reset, so that cfg_clk keeps running through a
  // core reset. It is cleared once as the core leaves reset, which gives it a
  // known value in four-state simulation and stretches one cfg_clk low phase
  // by one core_clk cycle at most.
  always_ff @(posedge core_clk) begin
    if (core_reset && !core_reset_early) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // configuration reset
  sync_2ff u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign cfg_reset_early = !cfg_rst_n_sync;

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= cfg_reset_early;
  end

endmodule
