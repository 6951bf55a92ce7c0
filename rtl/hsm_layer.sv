module hsm_layer #(
  parameter int INGRESS_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  input  logic [7:0]   rx_valid,
  input  logic [7:0]   rx_header,
  input  logic [255:0] rx_data,
  output logic         hit_valid,
  output logic         hit_end,
  output logic [31:0]  hit_data,
  input  logic [7:0]   cfg_link_mask,
  input  logic [4:0]   stat_sel,
  output logic [15:0]  stat_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  if (INGRESS_DEPTH != 4 && INGRESS_DEPTH != 8 && INGRESS_DEPTH != 16) begin : depth_check
    ingress_depth_must_be_4_8_or_16 u_illegal_depth ();
  end

  // chains are stitched in the flow
  assign scan_out = '0;

  logic         lnk_rst_n_lnk;
  logic         lnk_rst_n_core;
  logic [7:0]   link_mask;
  logic [7:0]   head_valid;
  logic [263:0] head_word;
  logic [255:0] leaf_word;
  logic [7:0]   head_control;
  logic [7:0]   head_trailer;
  logic [63:0]  head_count;
  logic [63:0]  head_tag;
  logic [7:0]   head_reset;
  logic [7:0]   leaf_valid;
  logic [7:0]   leaf_end;
  logic [7:0]   check_pop;
  logic [7:0]   merge_pop;
  logic         event_end;
  logic [31:0]  marker;
  logic [7:0]   refused_valid;
  logic [63:0]  refused_count;
  logic [7:0]   truncated;
  logic [3:0]   mismatch_count;
  logic         merge_valid;
  logic         merge_end;
  logic [31:0]  merge_data;

  // link reset synchronizers
  sync_2ff u_lnk_reset_lnk (
    .clk (lnk_clk),
    .d   (lnk_rst_n),
    .q   (lnk_rst_n_lnk)
  );

  sync_2ff u_lnk_reset_core (
    .clk (core_clk),
    .d   (lnk_rst_n),
    .q   (lnk_rst_n_core)
  );

  always_ff @(posedge core_clk) begin
    link_mask <= cfg_link_mask;
  end

  // ingress
  for (genvar j = 0; j < 8; j++) begin : link
    link_ingress #(
      .DEPTH (INGRESS_DEPTH)
    ) u_ingress (
      .lnk_clk        (lnk_clk),
      .lnk_reset      (~lnk_rst_n_lnk),
      .rx_valid       (rx_valid[j]),
      .rx_header      (rx_header[j]),
      .rx_data        (rx_data[32*j +: 32]),
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .lnk_reset_core (~lnk_rst_n_core),
      .pop            (merge_pop[j] | check_pop[j]),
      .head_valid     (head_valid[j]),
      .head_word      (head_word[33*j +: 33]),
      .head_reset     (head_reset[j])
    );

    // head fields; a control word keeps its type in bit 29 and its refused count in bits 15:8
    assign leaf_word[32*j +: 32] = head_word[33*j +: 32];
    assign head_control[j] = head_word[33*j+32];
    assign head_trailer[j] = head_word[33*j+29];
    assign head_count[8*j +: 8] = head_word[33*j+8 +: 8];
    assign head_tag[8*j +: 8] = head_word[33*j +: 8];
  end

  event_check u_event_check (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .link_mask      (link_mask),
    .link_mask_next (cfg_link_mask),
    .head_valid     (head_valid),
    .head_control   (head_control),
    .head_trailer   (head_trailer),
    .head_count     (head_count),
    .head_tag       (head_tag),
    .head_reset     (head_reset),
    .leaf_valid     (leaf_valid),
    .leaf_end       (leaf_end),
    .check_pop      (check_pop),
    .event_end      (event_end),
    .marker         (marker),
    .refused_valid  (refused_valid),
    .refused_count  (refused_count),
    .truncated      (truncated),
    .mismatch_count (mismatch_count)
  );

  merge_tree u_merge_tree (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .leaf_valid  (leaf_valid),
    .leaf_end    (leaf_end),
    .leaf_word   (leaf_word),
    .event_end   (event_end),
    .marker      (marker),
    .merge_pop   (merge_pop),
    .merge_valid (merge_valid),
    .merge_end   (merge_end),
    .merge_data  (merge_data)
  );

  layer_status u_layer_status (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .merged         (merge_pop),
    .refused_valid  (refused_valid),
    .refused_count  (refused_count),
    .truncated      (truncated),
    .marker         (event_end),
    .mismatch_count (mismatch_count),
    .stat_sel       (stat_sel),
    .stat_data      (stat_data)
  );

  // partition output register
  always_ff @(posedge core_clk) begin
    if (~core_rst_n) begin
      hit_valid <= 1'b0;
      hit_end <= 1'b0;
    end else begin
      hit_valid <= merge_valid;
      hit_end <= merge_end;
    end
  end

  always_ff @(posedge core_clk) begin
    hit_data <= merge_data;
  end

  // stream checks; last_superstrip only feeds the order assertion
  logic [15:0] last_superstrip;

  always_ff @(posedge core_clk) begin
    if (~core_rst_n) begin
      last_superstrip <= '0;
    end else if (hit_valid) begin
      last_superstrip <= hit_end ? 16'd0 : hit_data[31:16];
    end
  end

  // gate-level runs start from random states, so the checks wait for a reset of four cycles
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_cycles = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    if ((~core_rst_n) && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assert property (@(posedge core_clk) disable iff (~core_rst_n || reset_cycles != 3'd4)
    $past(core_rst_n) & $past(core_rst_n, 2) |-> (hit_valid == $past(|merge_pop | event_end, 2)) & (hit_end == $past(event_end, 2)));

  assert property (@(posedge core_clk) disable iff (~core_rst_n || reset_cycles != 3'd4)
    $onehot0(merge_pop) & ~(event_end & (|merge_pop)));

  assert property (@(posedge core_clk) disable iff (~core_rst_n || reset_cycles != 3'd4)
    hit_valid & ~hit_end |-> hit_data[31:16] >= last_superstrip);

endmodule
