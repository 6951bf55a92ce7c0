module bonaire_hsm (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  output logic          cfg_clk_out,
  input  logic          lnk_clk_0,
  input  logic          lnk_clk_1,
  input  logic          lnk_clk_2,
  input  logic          lnk_clk_3,
  input  logic          lnk_rst_n_0,
  input  logic          lnk_rst_n_1,
  input  logic          lnk_rst_n_2,
  input  logic          lnk_rst_n_3,
  input  logic [7:0]    rx0_valid,
  input  logic [7:0]    rx0_header,
  input  logic [255:0]  rx0_data,
  input  logic [7:0]    rx1_valid,
  input  logic [7:0]    rx1_header,
  input  logic [255:0]  rx1_data,
  input  logic [7:0]    rx2_valid,
  input  logic [7:0]    rx2_header,
  input  logic [255:0]  rx2_data,
  input  logic [7:0]    rx3_valid,
  input  logic [7:0]    rx3_header,
  input  logic [255:0]  rx3_data,
  input  logic [3:0]    req_valid,
  output logic [3:0]    req_ready,
  input  logic [127:0]  req_data,
  output logic [3:0]    run_valid,
  input  logic [3:0]    run_ready,
  output logic [183:0]  run_data,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out
);

  logic        cfg_clk;
  logic        core_reset_early;
  logic        core_reset;
  logic        core_reset_n;
  logic        cfg_reset_early;
  logic        cfg_reset;

  logic [31:0] link_mask;
  logic [9:0]  read_limit;
  logic [4:0]  stat_sel;
  logic [63:0] stat_data;
  logic [63:0] events;
  logic [63:0] hits_lost;
  logic [63:0] cuts;
  logic [63:0] tag_errors;
  logic        counter_clear;
  logic [3:0]  clear_select;
  logic [15:0] counter_clears;

  logic [3:0]  hit_valid;
  logic [3:0]  hit_end;
  logic [31:0] hit_data [4];
  logic [3:0]  event_ready;
  logic [7:0]  event_tag [4];
  logic [2:0]  event_flags [4];
  logic [3:0]  event_overflow;
  logic [8:0]  event_count [4];
  logic [15:0] event_last [4];
  logic [3:0]  join_read;
  logic [7:0]  join_address [4];
  logic [3:0]  join_release;
  logic [31:0] join_data [4];
  logic [3:0]  hit_lost;
  logic [3:0]  event_lost;
  logic [1:0]  stored_valid [4];
  logic [1:0]  stored_complete [4];
  logic [1:0]  stored_empty [4];
  logic [15:0] stored_tag [4];
  logic [31:0] stored_first [4];
  logic [31:0] stored_last [4];
  logic [3:0]  stored_oldest;
  logic [3:0]  request_valid;
  logic [29:0] request_data [4];
  logic [3:0]  request_credit;
  logic [3:0]  result_valid;
  logic [45:0] result_data [4];
  logic [3:0]  result_credit;

  // the top's own chains are stitched in the flow
  assign scan_out[19:16] = '0;

  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .cfg_clk          (cfg_clk),
    .cfg_clk_out      (cfg_clk_out),
    .core_reset_early (core_reset_early),
    .core_reset       (core_reset),
    .core_reset_n     (core_reset_n),
    .cfg_reset_early  (cfg_reset_early),
    .cfg_reset        (cfg_reset)
  );

  axi_regs u_axi_regs (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .cfg_reset_early (cfg_reset_early),
    .core_reset      (core_reset),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .link_mask       (link_mask),
    .read_limit      (read_limit),
    .stat_sel        (stat_sel),
    .stat_data       (stat_data),
    .events          (events),
    .hits_lost       (hits_lost),
    .cuts            (cuts),
    .tag_errors      (tag_errors),
    .counter_clear   (counter_clear),
    .clear_select    (clear_select)
  );

  // clear by write: one line per counter, {layer, counter} with counters in
  // address order EVENTS, HITS_LOST, CUTS, TAG_ERRORS
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      counter_clears[k] = counter_clear && clear_select == 4'(k);
    end
  end

  // layer 0
  hsm_layer u_layer0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .lnk_clk       (lnk_clk_0),
    .lnk_rst_n     (lnk_rst_n_0),
    .rx_valid      (rx0_valid),
    .rx_header     (rx0_header),
    .rx_data       (rx0_data),
    .hit_valid     (hit_valid[0]),
    .hit_end       (hit_end[0]),
    .hit_data      (hit_data[0]),
    .cfg_link_mask (link_mask[7:0]),
    .stat_sel      (stat_sel),
    .stat_data     (stat_data[15:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  hit_store u_hit_store0 (
    .clk             (core_clk),
    .reset           (core_reset),
    .hit_valid       (hit_valid[0]),
    .hit_end         (hit_end[0]),
    .hit_data        (hit_data[0]),
    .join_read       (join_read[0]),
    .join_address    (join_address[0]),
    .join_release    (join_release[0]),
    .join_data       (join_data[0]),
    .event_ready     (event_ready[0]),
    .event_tag       (event_tag[0]),
    .event_flags     (event_flags[0]),
    .event_overflow  (event_overflow[0]),
    .event_count     (event_count[0]),
    .event_last      (event_last[0]),
    .hit_lost        (hit_lost[0]),
    .event_lost      (event_lost[0]),
    .stored_valid    (stored_valid[0]),
    .stored_complete (stored_complete[0]),
    .stored_empty    (stored_empty[0]),
    .stored_tag      (stored_tag[0]),
    .stored_first    (stored_first[0]),
    .stored_last     (stored_last[0]),
    .stored_oldest   (stored_oldest[0])
  );

  request_queue u_request_queue0 (
    .clk             (core_clk),
    .reset           (core_reset),
    .reset_early     (core_reset_early),
    .req_valid       (req_valid[0]),
    .req_ready       (req_ready[0]),
    .req_data        (req_data[31:0]),
    .send_valid      (request_valid[0]),
    .send_data       (request_data[0]),
    .credit_return   (request_credit[0]),
    .stored_valid    (stored_valid[0]),
    .stored_complete (stored_complete[0]),
    .stored_empty    (stored_empty[0]),
    .stored_tag      (stored_tag[0]),
    .stored_first    (stored_first[0]),
    .stored_last     (stored_last[0]),
    .stored_oldest   (stored_oldest[0])
  );

  join_engine u_join_engine0 (
    .clk            (core_clk),
    .reset          (core_reset),
    .read_limit     (read_limit),
    .receive_valid  (request_valid[0]),
    .receive_data   (request_data[0]),
    .credit_return  (request_credit[0]),
    .event_ready    (event_ready[0]),
    .event_tag      (event_tag[0]),
    .event_flags    (event_flags[0]),
    .event_overflow (event_overflow[0]),
    .event_count    (event_count[0]),
    .event_last     (event_last[0]),
    .join_read      (join_read[0]),
    .join_address   (join_address[0]),
    .join_release   (join_release[0]),
    .join_data      (join_data[0]),
    .hit_lost       (hit_lost[0]),
    .event_lost     (event_lost[0]),
    .send_valid     (result_valid[0]),
    .send_data      (result_data[0]),
    .result_credit  (result_credit[0]),
    .hits_lost      (hits_lost[15:0]),
    .cuts           (cuts[15:0]),
    .tag_errors     (tag_errors[15:0]),
    .clear_hits_lost  (counter_clears[1]),
    .clear_cuts       (counter_clears[2]),
    .clear_tag_errors (counter_clears[3])
  );

  result_queue u_result_queue0 (
    .clk           (core_clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .receive_valid (result_valid[0]),
    .receive_data  (result_data[0]),
    .credit_return (result_credit[0]),
    .run_valid     (run_valid[0]),
    .run_ready     (run_ready[0]),
    .run_data      (run_data[45:0]),
    .events        (events[15:0]),
    .clear_events  (counter_clears[0])
  );

  // layer 1
  hsm_layer u_layer1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .lnk_clk       (lnk_clk_1),
    .lnk_rst_n     (lnk_rst_n_1),
    .rx_valid      (rx1_valid),
    .rx_header     (rx1_header),
    .rx_data       (rx1_data),
    .hit_valid     (hit_valid[1]),
    .hit_end       (hit_end[1]),
    .hit_data      (hit_data[1]),
    .cfg_link_mask (link_mask[15:8]),
    .stat_sel      (stat_sel),
    .stat_data     (stat_data[31:16]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  hit_store u_hit_store1 (
    .clk             (core_clk),
    .reset           (core_reset),
    .hit_valid       (hit_valid[1]),
    .hit_end         (hit_end[1]),
    .hit_data        (hit_data[1]),
    .join_read       (join_read[1]),
    .join_address    (join_address[1]),
    .join_release    (join_release[1]),
    .join_data       (join_data[1]),
    .event_ready     (event_ready[1]),
    .event_tag       (event_tag[1]),
    .event_flags     (event_flags[1]),
    .event_overflow  (event_overflow[1]),
    .event_count     (event_count[1]),
    .event_last      (event_last[1]),
    .hit_lost        (hit_lost[1]),
    .event_lost      (event_lost[1]),
    .stored_valid    (stored_valid[1]),
    .stored_complete (stored_complete[1]),
    .stored_empty    (stored_empty[1]),
    .stored_tag      (stored_tag[1]),
    .stored_first    (stored_first[1]),
    .stored_last     (stored_last[1]),
    .stored_oldest   (stored_oldest[1])
  );

  request_queue u_request_queue1 (
    .clk             (core_clk),
    .reset           (core_reset),
    .reset_early     (core_reset_early),
    .req_valid       (req_valid[1]),
    .req_ready       (req_ready[1]),
    .req_data        (req_data[63:32]),
    .send_valid      (request_valid[1]),
    .send_data       (request_data[1]),
    .credit_return   (request_credit[1]),
    .stored_valid    (stored_valid[1]),
    .stored_complete (stored_complete[1]),
    .stored_empty    (stored_empty[1]),
    .stored_tag      (stored_tag[1]),
    .stored_first    (stored_first[1]),
    .stored_last     (stored_last[1]),
    .stored_oldest   (stored_oldest[1])
  );

  join_engine u_join_engine1 (
    .clk            (core_clk),
    .reset          (core_reset),
    .read_limit     (read_limit),
    .receive_valid  (request_valid[1]),
    .receive_data   (request_data[1]),
    .credit_return  (request_credit[1]),
    .event_ready    (event_ready[1]),
    .event_tag      (event_tag[1]),
    .event_flags    (event_flags[1]),
    .event_overflow (event_overflow[1]),
    .event_count    (event_count[1]),
    .event_last     (event_last[1]),
    .join_read      (join_read[1]),
    .join_address   (join_address[1]),
    .join_release   (join_release[1]),
    .join_data      (join_data[1]),
    .hit_lost       (hit_lost[1]),
    .event_lost     (event_lost[1]),
    .send_valid     (result_valid[1]),
    .send_data      (result_data[1]),
    .result_credit  (result_credit[1]),
    .hits_lost      (hits_lost[31:16]),
    .cuts           (cuts[31:16]),
    .tag_errors     (tag_errors[31:16]),
    .clear_hits_lost  (counter_clears[5]),
    .clear_cuts       (counter_clears[6]),
    .clear_tag_errors (counter_clears[7])
  );

  result_queue u_result_queue1 (
    .clk           (core_clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .receive_valid (result_valid[1]),
    .receive_data  (result_data[1]),
    .credit_return (result_credit[1]),
    .run_valid     (run_valid[1]),
    .run_ready     (run_ready[1]),
    .run_data      (run_data[91:46]),
    .events        (events[31:16]),
    .clear_events  (counter_clears[4])
  );

  // layer 2
  hsm_layer u_layer2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .lnk_clk       (lnk_clk_2),
    .lnk_rst_n     (lnk_rst_n_2),
    .rx_valid      (rx2_valid),
    .rx_header     (rx2_header),
    .rx_data       (rx2_data),
    .hit_valid     (hit_valid[2]),
    .hit_end       (hit_end[2]),
    .hit_data      (hit_data[2]),
    .cfg_link_mask (link_mask[23:16]),
    .stat_sel      (stat_sel),
    .stat_data     (stat_data[47:32]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  hit_store u_hit_store2 (
    .clk             (core_clk),
    .reset           (core_reset),
    .hit_valid       (hit_valid[2]),
    .hit_end         (hit_end[2]),
    .hit_data        (hit_data[2]),
    .join_read       (join_read[2]),
    .join_address    (join_address[2]),
    .join_release    (join_release[2]),
    .join_data       (join_data[2]),
    .event_ready     (event_ready[2]),
    .event_tag       (event_tag[2]),
    .event_flags     (event_flags[2]),
    .event_overflow  (event_overflow[2]),
    .event_count     (event_count[2]),
    .event_last      (event_last[2]),
    .hit_lost        (hit_lost[2]),
    .event_lost      (event_lost[2]),
    .stored_valid    (stored_valid[2]),
    .stored_complete (stored_complete[2]),
    .stored_empty    (stored_empty[2]),
    .stored_tag      (stored_tag[2]),
    .stored_first    (stored_first[2]),
    .stored_last     (stored_last[2]),
    .stored_oldest   (stored_oldest[2])
  );

  request_queue u_request_queue2 (
    .clk             (core_clk),
    .reset           (core_reset),
    .reset_early     (core_reset_early),
    .req_valid       (req_valid[2]),
    .req_ready       (req_ready[2]),
    .req_data        (req_data[95:64]),
    .send_valid      (request_valid[2]),
    .send_data       (request_data[2]),
    .credit_return   (request_credit[2]),
    .stored_valid    (stored_valid[2]),
    .stored_complete (stored_complete[2]),
    .stored_empty    (stored_empty[2]),
    .stored_tag      (stored_tag[2]),
    .stored_first    (stored_first[2]),
    .stored_last     (stored_last[2]),
    .stored_oldest   (stored_oldest[2])
  );

  join_engine u_join_engine2 (
    .clk            (core_clk),
    .reset          (core_reset),
    .read_limit     (read_limit),
    .receive_valid  (request_valid[2]),
    .receive_data   (request_data[2]),
    .credit_return  (request_credit[2]),
    .event_ready    (event_ready[2]),
    .event_tag      (event_tag[2]),
    .event_flags    (event_flags[2]),
    .event_overflow (event_overflow[2]),
    .event_count    (event_count[2]),
    .event_last     (event_last[2]),
    .join_read      (join_read[2]),
    .join_address   (join_address[2]),
    .join_release   (join_release[2]),
    .join_data      (join_data[2]),
    .hit_lost       (hit_lost[2]),
    .event_lost     (event_lost[2]),
    .send_valid     (result_valid[2]),
    .send_data      (result_data[2]),
    .result_credit  (result_credit[2]),
    .hits_lost      (hits_lost[47:32]),
    .cuts           (cuts[47:32]),
    .tag_errors     (tag_errors[47:32]),
    .clear_hits_lost  (counter_clears[9]),
    .clear_cuts       (counter_clears[10]),
    .clear_tag_errors (counter_clears[11])
  );

  result_queue u_result_queue2 (
    .clk           (core_clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .receive_valid (result_valid[2]),
    .receive_data  (result_data[2]),
    .credit_return (result_credit[2]),
    .run_valid     (run_valid[2]),
    .run_ready     (run_ready[2]),
    .run_data      (run_data[137:92]),
    .events        (events[47:32]),
    .clear_events  (counter_clears[8])
  );

  // layer 3
  hsm_layer u_layer3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .lnk_clk       (lnk_clk_3),
    .lnk_rst_n     (lnk_rst_n_3),
    .rx_valid      (rx3_valid),
    .rx_header     (rx3_header),
    .rx_data       (rx3_data),
    .hit_valid     (hit_valid[3]),
    .hit_end       (hit_end[3]),
    .hit_data      (hit_data[3]),
    .cfg_link_mask (link_mask[31:24]),
    .stat_sel      (stat_sel),
    .stat_data     (stat_data[63:48]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  hit_store u_hit_store3 (
    .clk             (core_clk),
    .reset           (core_reset),
    .hit_valid       (hit_valid[3]),
    .hit_end         (hit_end[3]),
    .hit_data        (hit_data[3]),
    .join_read       (join_read[3]),
    .join_address    (join_address[3]),
    .join_release    (join_release[3]),
    .join_data       (join_data[3]),
    .event_ready     (event_ready[3]),
    .event_tag       (event_tag[3]),
    .event_flags     (event_flags[3]),
    .event_overflow  (event_overflow[3]),
    .event_count     (event_count[3]),
    .event_last      (event_last[3]),
    .hit_lost        (hit_lost[3]),
    .event_lost      (event_lost[3]),
    .stored_valid    (stored_valid[3]),
    .stored_complete (stored_complete[3]),
    .stored_empty    (stored_empty[3]),
    .stored_tag      (stored_tag[3]),
    .stored_first    (stored_first[3]),
    .stored_last     (stored_last[3]),
    .stored_oldest   (stored_oldest[3])
  );

  request_queue u_request_queue3 (
    .clk             (core_clk),
    .reset           (core_reset),
    .reset_early     (core_reset_early),
    .req_valid       (req_valid[3]),
    .req_ready       (req_ready[3]),
    .req_data        (req_data[127:96]),
    .send_valid      (request_valid[3]),
    .send_data       (request_data[3]),
    .credit_return   (request_credit[3]),
    .stored_valid    (stored_valid[3]),
    .stored_complete (stored_complete[3]),
    .stored_empty    (stored_empty[3]),
    .stored_tag      (stored_tag[3]),
    .stored_first    (stored_first[3]),
    .stored_last     (stored_last[3]),
    .stored_oldest   (stored_oldest[3])
  );

  join_engine u_join_engine3 (
    .clk            (core_clk),
    .reset          (core_reset),
    .read_limit     (read_limit),
    .receive_valid  (request_valid[3]),
    .receive_data   (request_data[3]),
    .credit_return  (request_credit[3]),
    .event_ready    (event_ready[3]),
    .event_tag      (event_tag[3]),
    .event_flags    (event_flags[3]),
    .event_overflow (event_overflow[3]),
    .event_count    (event_count[3]),
    .event_last     (event_last[3]),
    .join_read      (join_read[3]),
    .join_address   (join_address[3]),
    .join_release   (join_release[3]),
    .join_data      (join_data[3]),
    .hit_lost       (hit_lost[3]),
    .event_lost     (event_lost[3]),
    .send_valid     (result_valid[3]),
    .send_data      (result_data[3]),
    .result_credit  (result_credit[3]),
    .hits_lost      (hits_lost[63:48]),
    .cuts           (cuts[63:48]),
    .tag_errors     (tag_errors[63:48]),
    .clear_hits_lost  (counter_clears[13]),
    .clear_cuts       (counter_clears[14]),
    .clear_tag_errors (counter_clears[15])
  );

  result_queue u_result_queue3 (
    .clk           (core_clk),
    .reset         (core_reset),
    .reset_early   (core_reset_early),
    .receive_valid (result_valid[3]),
    .receive_data  (result_data[3]),
    .credit_return (result_credit[3]),
    .run_valid     (run_valid[3]),
    .run_ready     (run_ready[3]),
    .run_data      (run_data[183:138]),
    .events        (events[63:48]),
    .clear_events  (counter_clears[12])
  );

endmodule
