module bonaire_hsm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINK_LINES = 131072;
  localparam int REQUEST_LINES = 32768;
  localparam int EXPECT_LINES = 65536;
  localparam int CONTROL_LINES = 4096;
  localparam int GROUPS = 512;
  localparam int ALTERNATIVES = 8;
  localparam int MAX_ERRORS = 100;

  // figure latencies, in core cycles
  localparam int STORE_LATENCY = 6;
  localparam int RESULT_LATENCY = 2;

  localparam logic [7:0] OP_CORE_RESET = 8'd1;
  localparam logic [7:0] OP_CFG_RESET = 8'd2;
  localparam logic [7:0] OP_LINK_RESET = 8'd3;
  localparam logic [7:0] OP_AXI_WRITE = 8'd4;
  localparam logic [7:0] OP_AXI_READ = 8'd5;
  localparam logic [7:0] OP_AXI_WRITE_READ = 8'd6;
  localparam logic [7:0] OP_RESUME = 8'd7;
  localparam logic [7:0] OP_DRAIN = 8'd8;
  localparam logic [7:0] OP_RUN_READY = 8'd9;
  localparam logic [7:0] OP_REQUEST_GAPS = 8'd10;
  localparam logic [7:0] OP_EVENTS_LIVE = 8'd11;
  localparam logic [7:0] OP_FLAGGED_COUNT = 8'd12;
  localparam logic [7:0] OP_AXI_SPLIT_WRITE = 8'd13;
  localparam logic [7:0] OP_REQUEST_COUNT = 8'd14;
  localparam logic [7:0] OP_END = 8'd15;
  localparam logic [7:0] OP_REQUEST_LATENCY = 8'd16;

  localparam longint LINK_HIGH_PS = 4158;
  localparam longint LINK_LOW_PS = 4159;
  localparam longint LINK_PHASE_PS [4] = '{1500, 3700, 5900, 7300};

  // clocks and resets
  real core_period_ns;
  longint core_period_ps;
  logic core_clk;
  logic [3:0] lnk_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [3:0] lnk_rst_n;

  // ports
  logic cfg_clk_out;
  logic [7:0] rx_valid [4];
  logic [7:0] rx_header [4];
  logic [255:0] rx_data [4];
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [127:0] req_data;
  logic [3:0] run_valid;
  logic [3:0] run_ready;
  logic [183:0] run_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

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
    .rx0_valid(rx_valid[0]),
    .rx0_header(rx_header[0]),
    .rx0_data(rx_data[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_header(rx_header[1]),
    .rx1_data(rx_data[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_header(rx_header[2]),
    .rx2_data(rx_data[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_header(rx_header[3]),
    .rx3_data(rx_data[3]),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .run_valid(run_valid),
    .run_ready(run_ready),
    .run_data(run_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name;
  logic [303:0] link_lines [LINK_LINES];
  logic [95:0] request_lines [REQUEST_LINES];
  logic [79:0] expect_lines [EXPECT_LINES];
  logic [191:0] control_lines [CONTROL_LINES];

  int link_first [4];
  int link_last [4];
  int request_first [4];
  int request_last [4];
  int group_count [4];
  int alternative_count [4][GROUPS];
  int alternative_first [4][GROUPS][ALTERNATIVES];
  int alternative_length [4][GROUPS][ALTERNATIVES];
  longint group_trailer_ps [4][GROUPS];
  longint group_ready_ps [4][GROUPS];
  int group_bound [4][GROUPS];
  int group_request_offset [4][GROUPS];
  longint request_accept_ps [REQUEST_LINES];
  longint request_accept_cycle [REQUEST_LINES];
  int control_count;

  // state shared by the processes
  int errors;
  bit traffic_checks;
  bit finished;
  longint end_time_ps;
  longint last_posedge_ps;
  longint core_cycle;
  int link_cycle [4];
  int link_pointer [4];
  int request_pointer [4];
  int request_gap_percent [4];
  int ready_chance [4];
  int consumed [4];
  int events_seen [4];
  int flagged [4];
  int resume_word [4];
  int resume_group [4];
  bit resume_pending [4];
  logic [45:0] received [4][$];
  longint previous_end_ps [4];
  int event_cycles;
  int measured;
  int latency_line [4];
  int latency_expected [4];
  bit latency_armed [4];
  int core_low_count;
  int cfg_low_count;
  int response_timing_errors;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic wait_until_ps(input longint time_ps);
    longint delta;
    delta = time_ps - now_ps();
    if (delta > 0) begin
      #(real'(delta) / 1000.0);
    end
  endtask

  // clock generation
  initial begin
    core_period_ns = 0.89107;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    core_clk = 1'b0;
    core_cycle = 0;
    forever begin
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      last_posedge_ps = now_ps();
      core_cycle++;
      #(real'(core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : link_clocks
    initial begin
      lnk_clk[k] = 1'b0;
      #(real'(LINK_PHASE_PS[k]) / 1000.0);
      forever begin
        lnk_clk[k] = 1'b1;
        #(real'(LINK_HIGH_PS) / 1000.0);
        lnk_clk[k] = 1'b0;
        #(real'(LINK_LOW_PS) / 1000.0);
      end
    end
  end

  // case files
  task automatic load_case();
    string prefix;
    int line;
    int layer;
    int group;
    int alternative;
    int previous_layer;
    int previous_group;
    int previous_alternative;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "normal";
    end
    prefix = {"tests/cases/", test_name};
    for (int i = 0; i < LINK_LINES; i++) link_lines[i] = '1;
    for (int i = 0; i < REQUEST_LINES; i++) request_lines[i] = '1;
    for (int i = 0; i < EXPECT_LINES; i++) expect_lines[i] = '1;
    for (int i = 0; i < CONTROL_LINES; i++) control_lines[i] = '1;
    $readmemh({prefix, ".link.hex"}, link_lines);
    $readmemh({prefix, ".req.hex"}, request_lines);
    $readmemh({prefix, ".exp.hex"}, expect_lines);
    $readmemh({prefix, ".ctl.hex"}, control_lines);

    for (int k = 0; k < 4; k++) begin
      link_first[k] = 0;
      link_last[k] = 0;
      request_first[k] = 0;
      request_last[k] = 0;
      group_count[k] = 0;
    end

    // link lines, grouped by layer
    line = 0;
    while (line < LINK_LINES && link_lines[line][303:296] != 8'hff) begin
      layer = int'(link_lines[line][303:296]);
      if (layer > 3) begin
        fail($sformatf("link case line %0d names layer %0d", line, layer));
        break;
      end
      if (link_last[layer] == 0) link_first[layer] = line;
      link_last[layer] = line + 1;
      line++;
    end
    if (line == 0) fail({"no link words in ", prefix, ".link.hex"});

    // request lines
    line = 0;
    while (line < REQUEST_LINES && request_lines[line][95:88] != 8'hff) begin
      layer = int'(request_lines[line][95:88]);
      if (request_last[layer] == 0) request_first[layer] = line;
      request_last[layer] = line + 1;
      line++;
    end

    // expected groups and their alternatives
    line = 0;
    previous_layer = -1;
    previous_group = -1;
    previous_alternative = -1;
    while (line < EXPECT_LINES && expect_lines[line][79:76] != 4'hf) begin
      layer = int'(expect_lines[line][79:76]);
      group = int'(expect_lines[line][63:48]);
      alternative = int'(expect_lines[line][71:64]);
      if (group >= GROUPS || alternative >= ALTERNATIVES) begin
        fail($sformatf("expected line %0d out of range", line));
        break;
      end
      if (expect_lines[line][75:72] == 4'h2) begin
        group_count[layer] = group + 1;
        alternative_count[layer][group] = 0;
        group_trailer_ps[layer][group] = longint'(expect_lines[line][47:0]);
        group_bound[layer][group] = 0;
        alternative = -1;
      end else if (expect_lines[line][75:72] == 4'h3) begin
        group_ready_ps[layer][group] = longint'(expect_lines[line][47:0]);
        alternative = -1;
      end else if (expect_lines[line][75:72] == 4'h4) begin
        group_bound[layer][group] = int'(expect_lines[line][47:24]);
        group_request_offset[layer][group] = int'(expect_lines[line][23:0]);
        alternative = -1;
      end else begin
        if (layer != previous_layer || group != previous_group
            || alternative != previous_alternative) begin
          alternative_count[layer][group] = alternative + 1;
          alternative_first[layer][group][alternative] = line;
          alternative_length[layer][group][alternative] = 0;
        end
        alternative_length[layer][group][alternative]++;
      end
      previous_layer = layer;
      previous_group = group;
      previous_alternative = alternative;
      line++;
    end

    control_count = 0;
    while (control_count < CONTROL_LINES && control_lines[control_count][191:184] != 8'hff) begin
      control_count++;
    end
    if (control_count == 0) fail({"no control lines in ", prefix, ".ctl.hex"});
    $display("case %s: layer groups %0d %0d %0d %0d, %0d control operations", test_name,
             group_count[0], group_count[1], group_count[2], group_count[3], control_count);
  endtask

  // link drivers: words are set up on the falling edge before the sampling edge
  for (genvar k = 0; k < 4; k++) begin : link_drivers
    initial begin
      link_cycle[k] = 0;
      rx_valid[k] = '0;
      rx_header[k] = '0;
      rx_data[k] = '0;
    end

    always @(posedge lnk_clk[k]) begin
      link_cycle[k]++;
    end

    always @(negedge lnk_clk[k]) begin
      logic [303:0] entry;
      if (link_pointer[k] < link_last[k]) begin
        entry = link_lines[link_pointer[k]];
        if (int'(entry[295:272]) == link_cycle[k]) begin
          rx_valid[k] <= entry[271:264];
          rx_header[k] <= entry[263:256];
          for (int j = 0; j < 8; j++) begin
            rx_data[k][32 * j +: 32] <= entry[271 - 7 + j] ? entry[32 * j +: 32] : $urandom;
          end
          link_pointer[k]++;
        end else begin
          if (int'(entry[295:272]) < link_cycle[k]) begin
            fail($sformatf("layer %0d link schedule behind at cycle %0d", k, link_cycle[k]));
            link_pointer[k]++;
          end
          rx_valid[k] <= '0;
          rx_header[k] <= 8'($urandom);
          rx_data[k] <= {8{$urandom}};
        end
      end else begin
        rx_valid[k] <= '0;
        rx_header[k] <= 8'($urandom);
        rx_data[k] <= {8{$urandom}};
      end
    end
  end

  // request drivers and result monitors act on the falling core edge, where every port
  // holds the value it will have at the next rising edge
  logic [3:0] request_offered;
  logic [3:0] request_ready_seen;
  logic [3:0] result_valid_seen;
  logic [3:0] result_ready_offered;
  logic [45:0] result_data_seen [4];

  for (genvar k = 0; k < 4; k++) begin : request_drivers
    always @(negedge core_clk) begin
      logic [95:0] entry;
      bit accepted;
      accepted = request_offered[k] && request_ready_seen[k];
      if (accepted) begin
        request_accept_ps[request_pointer[k]] = last_posedge_ps;
        request_accept_cycle[request_pointer[k]] = core_cycle;
        request_pointer[k]++;
      end
      if (!core_rst_n || !traffic_checks) begin
        req_valid[k] = 1'b0;
      end else if (req_valid[k] && !accepted) begin
        req_valid[k] = 1'b1;
      end else if (request_pointer[k] < request_last[k]) begin
        entry = request_lines[request_pointer[k]];
        if (longint'(entry[79:32]) > now_ps()
            || ($urandom_range(99) < request_gap_percent[k])) begin
          req_valid[k] = 1'b0;
          req_data[32 * k +: 32] = $urandom;
        end else begin
          req_valid[k] = 1'b1;
          req_data[32 * k +: 32] = entry[31:0];
        end
      end else begin
        req_valid[k] = 1'b0;
        req_data[32 * k +: 32] = $urandom;
      end
      request_offered[k] = req_valid[k];
      request_ready_seen[k] = req_ready[k];
    end
  end

  task automatic compare_group(input int k);
    int group;
    int length;
    bit matched;
    int line;
    length = received[k].size();
    group = consumed[k];
    if (group >= group_count[k]) begin
      fail($sformatf("layer %0d: result group %0d (%0d words, end 0x%012h) beyond the %0d expected",
                     k, group, length, received[k][length - 1], group_count[k]));
    end else begin
      matched = 1'b0;
      for (int a = 0; a < alternative_count[k][group] && !matched; a++) begin
        if (alternative_length[k][group][a] == length) begin
          matched = 1'b1;
          for (int n = 0; n < length; n++) begin
            line = alternative_first[k][group][a] + n;
            if (expect_lines[line][45:0] != received[k][n]) matched = 1'b0;
          end
        end
      end
      if (!matched) begin
        int first_difference;
        first_difference = -1;
        for (int n = 0; n < length && n < alternative_length[k][group][0]; n++) begin
          line = alternative_first[k][group][0] + n;
          if (first_difference < 0 && expect_lines[line][45:0] != received[k][n]) begin
            first_difference = n;
          end
        end
        line = alternative_first[k][group][0] + alternative_length[k][group][0] - 1;
        fail($sformatf("layer %0d group %0d: %0d words seen, %0d expected (%0d alternatives), end word seen 0x%012h expected 0x%012h, first difference at word %0d",
                       k, group, length, alternative_length[k][group][0],
                       alternative_count[k][group], received[k][length - 1],
                       expect_lines[line][45:0], first_difference));
        if (first_difference >= 0) begin
          $display("  word %0d seen 0x%012h expected 0x%012h", first_difference,
                   received[k][first_difference],
                   expect_lines[alternative_first[k][group][0] + first_difference][45:0]);
        end
      end
      if (received[k][length - 1][13]) flagged[k]++;

      // a group discarded without reads takes about one cycle a request
      if (group_bound[k][group] != 0) begin
        longint start_ps;
        longint accept_ps;
        int cycles;
        start_ps = group_ready_ps[k][group];
        accept_ps = request_accept_ps[request_first[k] + group_request_offset[k][group]];
        if (accept_ps > start_ps) start_ps = accept_ps;
        if (previous_end_ps[k] > start_ps) start_ps = previous_end_ps[k];
        cycles = int'((last_posedge_ps - start_ps) / core_period_ps);
        $display("layer %0d group %0d: discarded in %0d cycles (bound %0d)", k, group, cycles,
                 group_bound[k][group]);
        if (cycles > group_bound[k][group]) begin
          fail($sformatf("layer %0d group %0d: end word %0d cycles after the join could take the group, bound %0d for a group discarded without reads",
                         k, group, cycles, group_bound[k][group]));
        end
      end
      if (group_trailer_ps[k][group] != 0) begin
        longint start_ps;
        int cycles;
        start_ps = group_trailer_ps[k][group]
                   + longint'(STORE_LATENCY) * core_period_ps + longint'(RESULT_LATENCY) * core_period_ps;
        if (previous_end_ps[k] > start_ps) start_ps = previous_end_ps[k];
        cycles = int'((last_posedge_ps - start_ps + core_period_ps - 1) / core_period_ps);
        measured++;
        if (cycles > 1122) begin
          $display("join occupancy %0d cycles over 1122: layer %0d group %0d, %0d result words", cycles,
                   k, group, length);
        end
        if (cycles > event_cycles) begin
          event_cycles = cycles;
          $display("join occupancy %0d cycles: layer %0d group %0d, %0d result words", cycles, k,
                   group, length);
        end
      end
    end
    previous_end_ps[k] = last_posedge_ps;
    consumed[k]++;
    events_seen[k]++;
    received[k].delete();
  endtask

  // first result of a request that entered an idle layer
  task automatic check_latency(input int k);
    int cycles;
    cycles = int'(core_cycle - request_accept_cycle[latency_line[k]]);
    latency_armed[k] = 1'b0;
    $display("layer %0d: first result %0d cycles after its request was accepted (specified %0d)", k,
             cycles, latency_expected[k]);
    if (cycles != latency_expected[k]) begin
      fail($sformatf("layer %0d: first result %0d cycles after its request was accepted in an idle layer, specified %0d",
                     k, cycles, latency_expected[k]));
    end
  endtask

  for (genvar k = 0; k < 4; k++) begin : result_monitors
    always @(negedge core_clk) begin
      if (traffic_checks && result_valid_seen[k] && result_ready_offered[k]) begin
        if (latency_armed[k] && request_pointer[k] > latency_line[k]) check_latency(k);
        received[k].push_back(result_data_seen[k]);
        if (result_data_seen[k][45]) compare_group(k);
      end else if (traffic_checks && result_valid_seen[k] && core_rst_n) begin
        if (!run_valid[k] || run_data[46 * k +: 46] != result_data_seen[k]) begin
          fail($sformatf("layer %0d: run_valid or run_data changed while run_ready was low", k));
        end
      end
      run_ready[k] = ($urandom_range(255) < ready_chance[k]);
      result_ready_offered[k] = run_ready[k];
      result_valid_seen[k] = run_valid[k];
      result_data_seen[k] = run_data[46 * k +: 46];
    end
  end

  // ports whose logic is in reset
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_low_count++;
    end else begin
      core_low_count = 0;
    end
    if (traffic_checks && core_low_count > 3) begin
      if (req_ready != 4'b0) fail($sformatf("req_ready 0x%h during core reset", req_ready));
      if (run_valid != 4'b0) fail($sformatf("run_valid 0x%h during core reset", run_valid));
    end
  end

  // cfg_clk_out phase and duty
  // after a core reset it rises on the core edge after the one at which req_ready first rises
  int core_edge_count;
  int phase_edge;
  bit phase_pending;
  bit phase_known;
  int phase_errors;
  logic [3:0] ready_before;

  always @(posedge core_clk) begin
    logic high;
    core_edge_count++;
    #(real'(core_period_ps / 4) / 1000.0);
    high = cfg_clk_out;
    if (!core_rst_n) begin
      phase_pending = 1'b1;
      phase_known = 1'b0;
    end else if (phase_pending && ready_before == 4'b0 && req_ready != 4'b0) begin
      phase_pending = 1'b0;
      phase_known = 1'b1;
      phase_edge = core_edge_count;
    end
    ready_before = req_ready;
    if (phase_known && high !== 1'((core_edge_count - phase_edge) & 1)) begin
      phase_errors++;
      if (phase_errors <= 3) begin
        fail($sformatf("cfg_clk_out %b in the first half of core cycle %0d after req_ready rose, expected %b",
                       high, core_edge_count - phase_edge, 1'((core_edge_count - phase_edge) & 1)));
      end
    end
    #(real'(core_period_ps / 2) / 1000.0);
    if (phase_known && cfg_clk_out !== 1'b0) begin
      phase_errors++;
      if (phase_errors <= 3) fail("cfg_clk_out high in the second half of a core cycle");
    end
  end

  // AXI4-Lite master; it acts on the falling core edge before each cfg_clk_out edge
  bit cfg_high_seen;
  event cfg_slot;
  int cfg_slot_count;

  always @(posedge core_clk) begin
    #(real'(core_period_ps / 4) / 1000.0);
    cfg_high_seen = cfg_clk_out;
  end

  always @(negedge core_clk) begin
    if (!cfg_high_seen) begin
      cfg_slot_count++;
      -> cfg_slot;
      if (!cfg_rst_n) begin
        cfg_low_count++;
      end else begin
        cfg_low_count = 0;
      end
      if (traffic_checks && cfg_low_count > 3) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
          fail("AXI4-Lite ready or response during cfg reset");
        end
      end
    end
  end

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    axi_araddr = 12'($urandom);
  endtask

  // one access; write and read both set means they are offered in the same cycle
  task automatic axi_access(input bit do_write, input bit do_read, input logic [11:0] address,
                            input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] write_response, output logic [1:0] read_response,
                            output logic [31:0] read_data, output int write_accepted,
                            output int read_accepted);
    bit write_pending;
    bit read_pending;
    bit write_done;
    bit read_done;
    int write_slot;
    int read_slot;
    int timeout;
    write_pending = do_write;
    read_pending = do_read;
    write_done = !do_write;
    read_done = !do_read;
    write_accepted = -1;
    read_accepted = -1;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    timeout = 0;
    @(cfg_slot);
    axi_awvalid = do_write;
    axi_wvalid = do_write;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_arvalid = do_read;
    axi_araddr = address;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    while (!(write_done && read_done)) begin
      bit write_handshake;
      bit read_handshake;
      write_handshake = write_pending && axi_awready && axi_wready;
      read_handshake = read_pending && axi_arready;
      if (write_pending && (axi_awready != axi_wready)) begin
        fail("axi_awready and axi_wready differ on a write with both valid");
      end
      @(cfg_slot);
      if (write_handshake) begin
        write_pending = 1'b0;
        write_slot = cfg_slot_count;
        write_accepted = cfg_slot_count;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (read_handshake) begin
        read_pending = 1'b0;
        read_slot = cfg_slot_count;
        read_accepted = cfg_slot_count;
        axi_arvalid = 1'b0;
      end
      if (!write_pending && !write_done && axi_bvalid) begin
        write_done = 1'b1;
        write_response = axi_bresp;
        if (cfg_slot_count - write_slot != 0) begin
          response_timing_errors++;
          if (response_timing_errors <= 2) begin
            $display("ERROR %0.3f ns: axi_bvalid %0d cycles after the write to 0x%03h was accepted, expected 0",
                     $realtime, cfg_slot_count - write_slot, address);
          end
        end
      end
      if (!read_pending && !read_done && axi_rvalid) begin
        read_done = 1'b1;
        read_response = axi_rresp;
        read_data = axi_rdata;
        if (cfg_slot_count - read_slot != 1) begin
          response_timing_errors++;
          if (response_timing_errors <= 2) begin
            $display("ERROR %0.3f ns: axi_rvalid %0d cycles after the read of 0x%03h was accepted, expected 1",
                     $realtime, cfg_slot_count - read_slot, address);
          end
        end
      end
      timeout++;
      if (timeout > 200) begin
        fail($sformatf("AXI4-Lite access to 0x%03h got no response", address));
        break;
      end
    end
    // responses were taken in the slot they were seen, so drop the ready one slot later
    @(cfg_slot);
    axi_idle();
  endtask

  task automatic axi_check_read(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input logic [31:0] mode);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int write_slot;
    int read_slot;
    axi_access(1'b0, 1'b1, address, '0, '0, write_response, read_response, data, write_slot,
               read_slot);
    if (read_response !== mode[1:0]) begin
      fail($sformatf("AXI read 0x%03h: response %0d, expected %0d", address, read_response,
                     mode[1:0]));
    end else if (mode[8]) begin
      if (data[15:0] < expected[15:0] || data[15:0] > mask[15:0] || data[31:16] != 16'h0) begin
        fail($sformatf("AXI read 0x%03h: 0x%08h outside %0d to %0d", address, data,
                       expected, mask));
      end
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("AXI read 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data,
                     expected, mask));
    end
  endtask

  task automatic axi_check_write(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_slot;
    int read_slot;
    axi_access(1'b1, 1'b0, address, data, strobe, write_response, read_response, read_data,
               write_slot, read_slot);
    if (write_response !== expected) begin
      fail($sformatf("AXI write 0x%03h: response %0d, expected %0d", address, write_response,
                     expected));
    end
  endtask

  // address and data in different cycles, with neither valid waiting for a ready
  task automatic axi_split_write(input logic [11:0] address, input logic [31:0] data,
                                 input bit address_first, input int delay,
                                 input logic [1:0] expected);
    bit address_pending;
    bit data_pending;
    bit response_seen;
    int slot;
    int timeout;
    address_pending = 1'b1;
    data_pending = 1'b1;
    response_seen = 1'b0;
    slot = 0;
    timeout = 0;
    @(cfg_slot);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    axi_awvalid = address_first;
    axi_wvalid = !address_first;
    while (!response_seen) begin
      bit address_handshake;
      bit data_handshake;
      address_handshake = address_pending && axi_awvalid && axi_awready;
      data_handshake = data_pending && axi_wvalid && axi_wready;
      if (axi_bvalid && (address_pending || data_pending)) begin
        fail($sformatf("axi_bvalid before the split write to 0x%03h was complete", address));
      end
      @(cfg_slot);
      slot++;
      if (address_handshake) begin
        address_pending = 1'b0;
        axi_awvalid = 1'b0;
        axi_awaddr = 12'($urandom);
      end
      if (data_handshake) begin
        data_pending = 1'b0;
        axi_wvalid = 1'b0;
        axi_wdata = $urandom;
      end
      if (!address_pending && !data_pending && axi_bvalid) begin
        response_seen = 1'b1;
        if (axi_bresp !== expected) begin
          fail($sformatf("split write 0x%03h: response %0d, expected %0d", address, axi_bresp,
                         expected));
        end
      end
      if (slot == delay) begin
        if (address_pending) axi_awvalid = 1'b1;
        if (data_pending) axi_wvalid = 1'b1;
      end
      timeout++;
      if (timeout > 200) begin
        fail($sformatf("split write to 0x%03h got no response", address));
        break;
      end
    end
    @(cfg_slot);
    axi_idle();
  endtask

  task automatic axi_write_and_read(input logic [11:0] address, input logic [31:0] data,
                                    input logic [31:0] old_value);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_slot;
    int read_slot;
    axi_access(1'b1, 1'b1, address, data, 4'hf, write_response, read_response, read_data,
               write_slot, read_slot);
    if (write_slot != read_slot) begin
      fail($sformatf("write and read of 0x%03h offered together were accepted in cycles %0d and %0d",
                     address, write_slot, read_slot));
    end else if (read_data !== old_value || read_response !== 2'b00 || write_response !== 2'b00) begin
      fail($sformatf("write and read of 0x%03h in one cycle: read 0x%08h (response %0d), expected 0x%08h",
                     address, read_data, read_response, old_value));
    end
  endtask

  task automatic axi_events_live(input int k);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int write_slot;
    int read_slot;
    int count_before;
    count_before = events_seen[k];
    axi_access(1'b0, 1'b1, 12'h040 + 12'(16 * k), '0, '0, write_response, read_response, data,
               write_slot, read_slot);
    // the counter may run ahead of the port by the end word in the result queue
    if (read_response !== 2'b00 || int'(data[15:0]) < (count_before & 32'hffff)
        || int'(data[15:0]) > events_seen[k] + 1 || data[31:16] != 16'h0) begin
      fail($sformatf("EVENTS_%0d read while counting: 0x%08h, port count %0d to %0d", k, data,
                     count_before, events_seen[k]));
    end
  endtask

  // lost events and discarded groups both count, so the count follows the flagged groups
  task automatic axi_flagged_count(input int k, input logic [11:0] address, input int base,
                                   input int weight);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    int write_slot;
    int read_slot;
    int expected;
    axi_access(1'b0, 1'b1, address, '0, '0, write_response, read_response, data, write_slot,
               read_slot);
    expected = (base + weight * flagged[k]) & 32'hffff;
    $display("layer %0d: %0d result groups with the tag flag, register 0x%03h reads %0d",
             k, flagged[k], address, data);
    if (read_response !== 2'b00 || data !== 32'(expected)) begin
      fail($sformatf("layer %0d: register 0x%03h reads 0x%08h (response %0d), expected %0d + %0d x %0d flagged groups = %0d",
                     k, address, data, read_response, base, weight, flagged[k], expected));
    end
  endtask

  // words taken from a group while the join takes none
  task automatic check_request_count(input int k, input int offset, input int expected,
                                     input logic ready);
    int taken;
    taken = request_pointer[k] - request_first[k] - offset;
    $display("layer %0d: %0d words of the group accepted, req_ready %b", k, taken, req_ready[k]);
    if (taken != expected || req_ready[k] !== ready) begin
      fail($sformatf("layer %0d: %0d words of the group accepted and req_ready %b, expected %0d and %b",
                     k, taken, req_ready[k], expected, ready));
    end
  endtask

  // resets
  task automatic core_reset_pulse(input longint width_ps);
    core_rst_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (resume_pending[k]) begin
        if (consumed[k] != resume_group[k] || received[k].size() != 0) begin
          fail($sformatf("layer %0d: %0d result groups and %0d words out at the core reset, expected %0d groups",
                         k, consumed[k], received[k].size(), resume_group[k]));
        end
        consumed[k] = resume_group[k];
        request_pointer[k] = request_first[k] + resume_word[k];
        resume_pending[k] = 1'b0;
      end
      received[k].delete();
      events_seen[k] = 0;
      flagged[k] = 0;
      previous_end_ps[k] = 0;
    end
    #(real'(width_ps) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input longint width_ps);
    cfg_rst_n = 1'b0;
    #(real'(width_ps) / 1000.0);
    cfg_rst_n = 1'b1;
  endtask

  task automatic link_reset_pulse(input int k, input longint width_ps);
    lnk_rst_n[k] = 1'b0;
    #(real'(width_ps) / 1000.0);
    lnk_rst_n[k] = 1'b1;
  endtask

  task automatic drain(input longint limit_ps);
    bit done;
    done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (consumed[k] < group_count[k]) done = 1'b0;
      end
      if (!done) begin
        if (now_ps() > limit_ps) begin
          fail($sformatf("results missing at the end: groups %0d/%0d %0d/%0d %0d/%0d %0d/%0d, words pending %0d %0d %0d %0d",
                         consumed[0], group_count[0], consumed[1], group_count[1], consumed[2],
                         group_count[2], consumed[3], group_count[3], received[0].size(),
                         received[1].size(), received[2].size(), received[3].size()));
          done = 1'b1;
        end else begin
          #100ns;
        end
      end
    end
  endtask

  task automatic watchdog(input longint limit_ps);
    wait_until_ps(limit_ps);
    $display("watchdog: no end at %0d ns; result groups %0d %0d %0d %0d of %0d %0d %0d %0d", limit_ps / 1000,
             consumed[0], consumed[1], consumed[2], consumed[3], group_count[0], group_count[1],
             group_count[2], group_count[3]);
    $display("BENCH FAIL");
    $finish;
  endtask

  // control
  initial begin
    logic [191:0] entry;
    logic [7:0] code;
    logic [7:0] layer;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    longint at_ps;

    errors = 0;
    traffic_checks = 1'b0;
    finished = 1'b0;
    event_cycles = 0;
    measured = 0;
    core_low_count = 0;
    cfg_low_count = 0;
    cfg_slot_count = 0;
    response_timing_errors = 0;
    core_edge_count = 0;
    phase_edge = 0;
    phase_pending = 1'b1;
    phase_known = 1'b0;
    phase_errors = 0;
    ready_before = '0;
    cfg_high_seen = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    req_data = '0;
    run_ready = '0;
    request_offered = '0;
    request_ready_seen = '0;
    result_valid_seen = '0;
    result_ready_offered = '0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lnk_rst_n = '0;
    axi_idle();
    for (int k = 0; k < 4; k++) begin
      consumed[k] = 0;
      events_seen[k] = 0;
      flagged[k] = 0;
      resume_pending[k] = 1'b0;
      latency_armed[k] = 1'b0;
      request_gap_percent[k] = 0;
      ready_chance[k] = 256;
      previous_end_ps[k] = 0;
      result_data_seen[k] = '0;
    end
    load_case();
    for (int k = 0; k < 4; k++) begin
      link_pointer[k] = link_first[k];
      request_pointer[k] = request_first[k];
    end
    end_time_ps = longint'(control_lines[control_count - 1][175:128]);
    fork
      watchdog(end_time_ps + 60_000_000);
    join_none

    #100ns;
    lnk_rst_n = '1;
    #20ns;
    cfg_rst_n = 1'b1;
    #30ns;
    core_rst_n = 1'b1;
    #20ns;
    traffic_checks = 1'b1;

    for (int i = 0; i < control_count; i++) begin
      entry = control_lines[i];
      code = entry[191:184];
      layer = entry[183:176];
      at_ps = longint'(entry[175:128]);
      a = entry[127:96];
      b = entry[95:64];
      c = entry[63:32];
      d = entry[31:0];
      wait_until_ps(at_ps);
      case (code)
        OP_CORE_RESET: begin
          fork
            automatic longint width_ps = longint'(a);
            core_reset_pulse(width_ps);
          join_none
        end
        OP_CFG_RESET: begin
          fork
            automatic longint width_ps = longint'(a);
            cfg_reset_pulse(width_ps);
          join_none
        end
        OP_LINK_RESET: begin
          fork
            automatic int reset_layer = int'(layer);
            automatic longint width_ps = longint'(a);
            link_reset_pulse(reset_layer, width_ps);
          join_none
        end
        OP_AXI_WRITE: axi_check_write(a[11:0], b, c[3:0], d[1:0]);
        OP_AXI_READ: axi_check_read(a[11:0], b, c, d);
        OP_AXI_WRITE_READ: axi_write_and_read(a[11:0], b, c);
        OP_RESUME: begin
          resume_word[layer] = int'(a);
          resume_group[layer] = int'(b);
          resume_pending[layer] = 1'b1;
        end
        OP_DRAIN: drain(at_ps + 30_000_000);
        OP_RUN_READY: begin
          for (int k = 0; k < 4; k++) begin
            if (a[k]) ready_chance[k] = int'(b);
          end
        end
        OP_REQUEST_GAPS: begin
          for (int k = 0; k < 4; k++) begin
            if (a[k]) request_gap_percent[k] = int'(b) * 100 / 256;
          end
        end
        OP_EVENTS_LIVE: axi_events_live(int'(layer));
        OP_AXI_SPLIT_WRITE: axi_split_write(a[11:0], b, c[8], int'(c[7:0]), d[1:0]);
        OP_FLAGGED_COUNT: axi_flagged_count(int'(layer), a[11:0], int'(b), int'(c));
        OP_REQUEST_COUNT: check_request_count(int'(layer), int'(a), int'(b), c[0]);
        OP_REQUEST_LATENCY: begin
          latency_line[layer] = request_first[layer] + int'(a);
          latency_expected[layer] = int'(b);
          latency_armed[layer] = 1'b1;
        end
        OP_END: begin
          finished = 1'b1;
        end
        default: fail($sformatf("unknown control operation %0d", code));
      endcase
      if (finished) break;
    end

    // nothing may follow the last expected group
    #500ns;
    for (int k = 0; k < 4; k++) begin
      if (consumed[k] != group_count[k] || received[k].size() != 0) begin
        fail($sformatf("layer %0d: %0d result groups and %0d loose words, expected %0d groups",
                       k, consumed[k], received[k].size(), group_count[k]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (latency_armed[k]) fail($sformatf("layer %0d: no result for the request whose latency is checked", k));
    end
    if (response_timing_errors > 0) begin
      fail($sformatf("%0d AXI4-Lite responses off the specified latency", response_timing_errors));
    end
    if (measured > 0) begin
      $display("event_cycles over %0d events: %0d (goal 1122)", measured, event_cycles);
      $display("FIGURE event_cycles %0d", event_cycles);
      if (event_cycles > 1122) begin
        fail($sformatf("join occupancy %0d cycles exceeds 1122", event_cycles));
      end
    end
    $display("simulated %0d ns, %0d errors", longint'($realtime), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
