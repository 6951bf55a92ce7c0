diff -ru a/tb/bonaire_hsm_tb.sv b/tb/bonaire_hsm_tb.sv
--- a/tb/bonaire_hsm_tb.sv
+++ b/tb/bonaire_hsm_tb.sv
@@ -31,6 +31,11 @@
   localparam logic [7:0] OP_REQUEST_COUNT = 8'd14;
   localparam logic [7:0] OP_END = 8'd15;
   localparam logic [7:0] OP_REQUEST_LATENCY = 8'd16;
+  localparam logic [7:0] OP_CLEAR_READ = 8'd17;
+  localparam logic [7:0] OP_CLEAR_COUNT = 8'd18;
+  localparam logic [7:0] OP_CLEAR_BURST = 8'd19;
+  localparam logic [7:0] OP_CLEAR_AFTER_CORE_RESET = 8'd20;
+  localparam logic [7:0] OP_CFG_RESET_CLEAR = 8'd21;
 
   localparam longint LINK_HIGH_PS = 4158;
   localparam longint LINK_LOW_PS = 4159;
@@ -182,6 +187,12 @@
   int cfg_low_count;
   int response_timing_errors;
 
+  // EVENTS_k as seen at the run_ port, and its clears
+  longint count_edges [4][$];
+  longint clear_edges [4][$];
+  longint ready_edge [4];
+  longint end_taken [4];
+
   function automatic longint now_ps();
     return longint'($realtime * 1000.0);
   endfunction
@@ -247,7 +258,7 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "normal";
     end
-    prefix = {"tests/cases/", test_name};
+    prefix = {"build/bonaire_hsm_eco1/src/tests/cases/", test_name};
     for (int i = 0; i < LINK_LINES; i++) link_lines[i] = '1;
     for (int i = 0; i < REQUEST_LINES; i++) request_lines[i] = '1;
     for (int i = 0; i < EXPECT_LINES; i++) expect_lines[i] = '1;
@@ -523,13 +534,17 @@
       if (traffic_checks && result_valid_seen[k] && result_ready_offered[k]) begin
         if (latency_armed[k] && request_pointer[k] > latency_line[k]) check_latency(k);
         received[k].push_back(result_data_seen[k]);
-        if (result_data_seen[k][45]) compare_group(k);
+        if (result_data_seen[k][45]) begin
+          end_taken[k] = core_cycle;
+          count_edges[k].push_back(core_cycle + 1);
+          compare_group(k);
+        end
       end else if (traffic_checks && result_valid_seen[k] && core_rst_n) begin
         if (!run_valid[k] || run_data[46 * k +: 46] != result_data_seen[k]) begin
           fail($sformatf("layer %0d: run_valid or run_data changed while run_ready was low", k));
         end
       end
-      run_ready[k] = ($urandom_range(255) < ready_chance[k]);
+      run_ready[k] = ($urandom_range(255) < ready_chance[k]) || core_cycle + 1 == ready_edge[k];
       result_ready_offered[k] = run_ready[k];
       result_valid_seen[k] = run_valid[k];
       result_data_seen[k] = run_data[46 * k +: 46];
@@ -638,6 +653,9 @@
     int write_slot;
     int read_slot;
     int timeout;
+    longint handshake_edge;
+    longint write_edge;
+    longint read_edge;
     write_pending = do_write;
     read_pending = do_read;
     write_done = !do_write;
@@ -666,8 +684,10 @@
       if (write_pending && (axi_awready != axi_wready)) begin
         fail("axi_awready and axi_wready differ on a write with both valid");
       end
+      handshake_edge = core_cycle + 1;
       @(cfg_slot);
       if (write_handshake) begin
+        write_edge = handshake_edge;
         write_pending = 1'b0;
         write_slot = cfg_slot_count;
         write_accepted = cfg_slot_count;
@@ -675,6 +695,7 @@
         axi_wvalid = 1'b0;
       end
       if (read_handshake) begin
+        read_edge = handshake_edge;
         read_pending = 1'b0;
         read_slot = cfg_slot_count;
         read_accepted = cfg_slot_count;
@@ -683,6 +704,7 @@
       if (!write_pending && !write_done && axi_bvalid) begin
         write_done = 1'b1;
         write_response = axi_bresp;
+        note_write(address, strobe, axi_bresp, write_edge);
         if (cfg_slot_count - write_slot != 0) begin
           response_timing_errors++;
           if (response_timing_errors <= 2) begin
@@ -695,6 +717,7 @@
         read_done = 1'b1;
         read_response = axi_rresp;
         read_data = axi_rdata;
+        check_events_read(address, axi_rresp, axi_rdata, read_edge);
         if (cfg_slot_count - read_slot != 1) begin
           response_timing_errors++;
           if (response_timing_errors <= 2) begin
@@ -870,6 +893,342 @@
     end
   endtask
 
+  // counter clear by write
+  // a clear written on edge W acts on edges W + 1 and W + 2, so only counts from W + 3 on remain
+  function automatic int events_after(input int k, input longint edge_x);
+    longint from;
+    int value;
+    from = 0;
+    foreach (clear_edges[k][n]) begin
+      if (clear_edges[k][n] + 1 <= edge_x && clear_edges[k][n] + 2 > from) begin
+        from = clear_edges[k][n] + 2;
+      end
+    end
+    value = 0;
+    foreach (count_edges[k][n]) begin
+      if (count_edges[k][n] > from && count_edges[k][n] <= edge_x) value++;
+    end
+    return value & 32'hffff;
+  endfunction
+
+  task automatic note_write(input logic [11:0] address, input logic [3:0] strobe,
+                            input logic [1:0] response, input longint edge_w);
+    if (address[11:6] == 6'h01 && address[3:2] == 2'd0 && strobe == 4'hf && response == 2'b00) begin
+      clear_edges[address[5:4]].push_back(edge_w);
+    end
+  endtask
+
+  // a read accepted on edge R returns the counts made up to edge R + 1
+  task automatic check_events_read(input logic [11:0] address, input logic [1:0] response,
+                                   input logic [31:0] data, input longint edge_r);
+    int expected;
+    if (address[11:6] == 6'h01 && address[3:2] == 2'd0 && response == 2'b00) begin
+      expected = events_after(int'(address[5:4]), edge_r + 1);
+      if (data !== 32'(expected)) begin
+        fail($sformatf("EVENTS_%0d read on edge %0d: 0x%08h, expected %0d from the run_ port and the clears",
+                       address[5:4], edge_r, data, expected));
+      end
+    end
+  endtask
+
+  // a write and a read of one address, each offered in a planned slot (-1 for none) and
+  // accepted in it
+  task automatic axi_timed(input bit now, input int write_at, input int read_at,
+                           input logic [11:0] address, input logic [3:0] strobe,
+                           output logic [1:0] write_response, output logic [1:0] read_response,
+                           output logic [31:0] read_data, output longint write_edge,
+                           output longint read_edge);
+    bit write_pending;
+    bit read_pending;
+    bit write_done;
+    bit read_done;
+    int slot;
+    write_pending = 1'b0;
+    read_pending = 1'b0;
+    write_done = write_at < 0;
+    read_done = read_at < 0;
+    write_edge = -1;
+    read_edge = -1;
+    write_response = 2'bxx;
+    read_response = 2'bxx;
+    read_data = 'x;
+    slot = 0;
+    if (!now) @(cfg_slot);
+    axi_bready = 1'b1;
+    axi_rready = 1'b1;
+    while (!(write_done && read_done)) begin
+      bit write_handshake;
+      bit read_handshake;
+      if (slot == write_at) begin
+        axi_awvalid = 1'b1;
+        axi_wvalid = 1'b1;
+        axi_awaddr = address;
+        axi_wdata = $urandom;
+        axi_wstrb = strobe;
+        write_pending = 1'b1;
+      end
+      if (slot == read_at) begin
+        axi_arvalid = 1'b1;
+        axi_araddr = address;
+        read_pending = 1'b1;
+      end
+      write_handshake = write_pending && axi_awready && axi_wready;
+      read_handshake = read_pending && axi_arready;
+      if ((slot == write_at && !write_handshake) || (slot == read_at && !read_handshake)) begin
+        fail($sformatf("access to 0x%03h not accepted in the cycle it was offered", address));
+      end
+      if (write_handshake) write_edge = core_cycle + 1;
+      if (read_handshake) read_edge = core_cycle + 1;
+      @(cfg_slot);
+      slot++;
+      if (write_handshake) begin
+        write_pending = 1'b0;
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+      end
+      if (read_handshake) begin
+        read_pending = 1'b0;
+        axi_arvalid = 1'b0;
+      end
+      if (!write_pending && !write_done && write_edge >= 0 && axi_bvalid) begin
+        write_done = 1'b1;
+        write_response = axi_bresp;
+        note_write(address, strobe, axi_bresp, write_edge);
+      end
+      if (!read_pending && !read_done && read_edge >= 0 && axi_rvalid) begin
+        read_done = 1'b1;
+        read_response = axi_rresp;
+        read_data = axi_rdata;
+        check_events_read(address, axi_rresp, axi_rdata, read_edge);
+      end
+      if (slot > 40) begin
+        fail($sformatf("access to 0x%03h got no response", address));
+        break;
+      end
+    end
+    @(cfg_slot);
+    axi_idle();
+  endtask
+
+  // the read is accepted one cfg_clk cycle before the clear (order 0), on its edge (1) or one
+  // cycle after it (2)
+  task automatic axi_clear_read(input logic [11:0] address, input logic [31:0] old_value,
+                                input int order);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    longint write_edge;
+    longint read_edge;
+    logic [31:0] expected;
+    axi_timed(1'b0, order == 0 ? 1 : 0, order == 2 ? 1 : 0, address, 4'hf, write_response,
+              read_response, data, write_edge, read_edge);
+    expected = order == 0 ? old_value : 32'd0;
+    $display("clear of 0x%03h on edge %0d, read on edge %0d: %0d (before %0d)", address, write_edge,
+             read_edge, data, old_value);
+    if (read_edge - write_edge != 2 * (order - 1)) begin
+      fail($sformatf("clear of 0x%03h on edge %0d and read on edge %0d, planned %0d edges apart",
+                     address, write_edge, read_edge, 2 * (order - 1)));
+    end
+    if (write_response !== 2'b00 || read_response !== 2'b00 || data !== expected) begin
+      fail($sformatf("clear of 0x%03h (response %0d) with a read %0d edges after it: 0x%08h (response %0d), expected %0d",
+                     address, write_response, read_edge - write_edge, data, read_response, expected));
+    end
+  endtask
+
+  // an end word of layer k waits at the port and is taken on edge W + d - 1, so EVENTS_k
+  // counts it on edge W + d, where W is the edge that completes a clear of EVENTS_k
+  task automatic axi_clear_count(input int k, input int d);
+    logic [11:0] address;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    longint write_edge;
+    longint read_edge;
+    longint planned;
+    int waited;
+    address = 12'h040 + 12'(16 * k);
+    waited = 0;
+    while (!(run_valid[k] === 1'b1 && run_data[46 * k + 45] === 1'b1)) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("layer %0d: no end word at the port for the clear", k));
+        return;
+      end
+    end
+    @(cfg_slot);
+    planned = core_cycle + 3;
+    ready_edge[k] = planned + d - 1;
+    axi_timed(1'b0, 0, -1, address, 4'hf, write_response, read_response, data, write_edge,
+              read_edge);
+    ready_edge[k] = -1;
+    if (write_edge != planned || end_taken[k] != planned + d - 1 || write_response !== 2'b00) begin
+      fail($sformatf("layer %0d: clear on edge %0d (planned %0d, response %0d), end word taken on edge %0d (planned %0d)",
+                     k, write_edge, planned, write_response, end_taken[k], planned + d - 1));
+    end
+    axi_timed(1'b0, -1, 0, address, 4'h0, write_response, read_response, data, write_edge,
+              read_edge);
+    $display("layer %0d: EVENTS count on edge W + %0d of a clear: reads %0d", k, d, data);
+    if (read_response !== 2'b00 || data !== 32'(d == 3)) begin
+      fail($sformatf("layer %0d: EVENTS count on edge W + %0d of a clear: reads 0x%08h, expected %0d",
+                     k, d, data, d == 3));
+    end
+  endtask
+
+  // clears offered back to back
+  task automatic axi_clear_burst(input logic [11:0] first, input logic [11:0] step,
+                                 input int count);
+    longint edges [$];
+    int accepted;
+    int answered;
+    int timeout;
+    accepted = 0;
+    answered = 0;
+    timeout = 0;
+    @(cfg_slot);
+    axi_bready = 1'b1;
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    axi_awaddr = first;
+    axi_wdata = $urandom;
+    axi_wstrb = 4'hf;
+    while (answered < count) begin
+      bit handshake;
+      longint edge_w;
+      handshake = accepted < count && axi_awready && axi_wready;
+      edge_w = core_cycle + 1;
+      @(cfg_slot);
+      if (handshake) begin
+        edges.push_back(edge_w);
+        accepted++;
+        if (accepted < count) begin
+          axi_awaddr = first + 12'(accepted) * step;
+          axi_wdata = $urandom;
+        end else begin
+          axi_awvalid = 1'b0;
+          axi_wvalid = 1'b0;
+        end
+      end
+      if (axi_bvalid && answered < accepted) begin
+        if (axi_bresp !== 2'b00) begin
+          fail($sformatf("clear of 0x%03h: response %0d", first + 12'(answered) * step, axi_bresp));
+        end
+        note_write(first + 12'(answered) * step, 4'hf, axi_bresp, edges[answered]);
+        answered++;
+      end
+      timeout++;
+      if (timeout > 100) begin
+        fail($sformatf("clears from 0x%03h: %0d of %0d answered", first, answered, count));
+        break;
+      end
+    end
+    for (int n = 1; n < edges.size(); n++) begin
+      if (edges[n] - edges[n - 1] != 4) begin
+        fail($sformatf("clears offered back to back accepted %0d core cycles apart, expected 4",
+                       edges[n] - edges[n - 1]));
+      end
+    end
+    @(cfg_slot);
+    axi_idle();
+  endtask
+
+  // first edge after a core reset
+  longint ready_rise;
+  logic ready_previous;
+
+  always @(negedge core_clk) begin
+    if (req_ready[0] === 1'b1 && ready_previous !== 1'b1) ready_rise = core_cycle;
+    ready_previous = req_ready[0];
+  end
+
+  task automatic axi_clear_after_core_reset(input logic [11:0] address);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    longint write_edge;
+    longint read_edge;
+    int timeout;
+    wait (core_rst_n === 1'b1);
+    timeout = 0;
+    do begin
+      @(cfg_slot);
+      timeout++;
+    end while (req_ready[0] !== 1'b1 && timeout < 1000);
+    axi_timed(1'b1, 0, -1, address, 4'hf, write_response, read_response, data, write_edge,
+              read_edge);
+    $display("clear of 0x%03h on edge %0d, req_ready rose on edge %0d: response %0d", address,
+             write_edge, ready_rise, write_response);
+    if (write_edge != ready_rise + 1 || write_response !== 2'b00) begin
+      fail($sformatf("clear of 0x%03h after a core reset: edge %0d, response %0d; expected edge %0d, OKAY",
+                     address, write_edge, write_response, ready_rise + 1));
+    end
+  endtask
+
+  // clear offered in a cfg reset, withdrawn before its end or held across it
+  task automatic axi_cfg_reset_clear(input longint width_ps, input logic [11:0] address,
+                                     input logic [31:0] old_value, input bit hold);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [31:0] data;
+    longint write_edge;
+    longint read_edge;
+    longint release_ps;
+    bit ready;
+    int timeout;
+    @(cfg_slot);
+    cfg_rst_n = 1'b0;
+    release_ps = now_ps() + width_ps;
+    repeat (4) @(cfg_slot);
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    axi_awaddr = address;
+    axi_wdata = $urandom;
+    axi_wstrb = 4'hf;
+    axi_bready = 1'b1;
+    while (now_ps() < release_ps) begin
+      if (axi_awready || axi_wready) fail($sformatf("clear of 0x%03h offered in a cfg reset met a ready", address));
+      @(cfg_slot);
+    end
+    if (!hold) begin
+      axi_awvalid = 1'b0;
+      axi_wvalid = 1'b0;
+    end
+    cfg_rst_n = 1'b1;
+    ready = 1'b0;
+    timeout = 0;
+    while (!ready) begin
+      ready = axi_awready && axi_wready;
+      write_edge = core_cycle + 1;
+      if (axi_awready != axi_wready) fail("axi_awready and axi_wready differ after a cfg reset");
+      @(cfg_slot);
+      timeout++;
+      if (timeout > 100) begin
+        fail("no ready after a cfg reset");
+        break;
+      end
+    end
+    if (hold) begin
+      axi_awvalid = 1'b0;
+      axi_wvalid = 1'b0;
+      if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00) begin
+        fail($sformatf("clear of 0x%03h taken after a cfg reset: bvalid %b, response %0d", address,
+                       axi_bvalid, axi_bresp));
+      end
+      note_write(address, 4'hf, axi_bresp, write_edge);
+      @(cfg_slot);
+    end
+    axi_idle();
+    axi_timed(1'b0, -1, 0, address, 4'h0, write_response, read_response, data, write_edge,
+              read_edge);
+    $display("clear of 0x%03h %s a cfg reset: reads %0d (before %0d)", address,
+             hold ? "held across" : "withdrawn in", data, old_value);
+    if (read_response !== 2'b00 || data !== (hold ? 32'd0 : old_value)) begin
+      fail($sformatf("clear of 0x%03h %s a cfg reset: reads 0x%08h (response %0d), expected %0d",
+                     address, hold ? "held across" : "withdrawn in", data, read_response,
+                     hold ? 0 : old_value));
+    end
+  endtask
+
   // words taken from a group while the join takes none
   task automatic check_request_count(input int k, input int offset, input int expected,
                                      input logic ready);
@@ -902,6 +1261,10 @@
     end
     #(real'(width_ps) / 1000.0);
     core_rst_n = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      count_edges[k].delete();
+      clear_edges[k].delete();
+    end
   endtask
 
   task automatic cfg_reset_pulse(input longint width_ps);
@@ -997,6 +1360,8 @@
       ready_chance[k] = 256;
       previous_end_ps[k] = 0;
       result_data_seen[k] = '0;
+      ready_edge[k] = -1;
+      end_taken[k] = -1;
     end
     load_case();
     for (int k = 0; k < 4; k++) begin
@@ -1070,6 +1435,11 @@
         OP_AXI_SPLIT_WRITE: axi_split_write(a[11:0], b, c[8], int'(c[7:0]), d[1:0]);
         OP_FLAGGED_COUNT: axi_flagged_count(int'(layer), a[11:0], int'(b), int'(c));
         OP_REQUEST_COUNT: check_request_count(int'(layer), int'(a), int'(b), c[0]);
+        OP_CLEAR_READ: axi_clear_read(a[11:0], b, int'(c));
+        OP_CLEAR_COUNT: axi_clear_count(int'(layer), int'(a));
+        OP_CLEAR_BURST: axi_clear_burst(a[11:0], b[11:0], int'(c));
+        OP_CLEAR_AFTER_CORE_RESET: axi_clear_after_core_reset(a[11:0]);
+        OP_CFG_RESET_CLEAR: axi_cfg_reset_clear(longint'(a), b[11:0], c, d[0]);
         OP_REQUEST_LATENCY: begin
           latency_line[layer] = request_first[layer] + int'(a);
           latency_expected[layer] = int'(b);
diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,6 +5,7 @@
 import os
 import random
 import sys
+from dataclasses import replace
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
@@ -50,6 +51,11 @@
 OP_REQUEST_COUNT = 14
 OP_END = 15
 OP_REQUEST_LATENCY = 16
+OP_CLEAR_READ = 17
+OP_CLEAR_COUNT = 18
+OP_CLEAR_BURST = 19
+OP_CLEAR_AFTER_CORE_RESET = 20
+OP_CFG_RESET_CLEAR = 21
 
 OKAY = 0
 SLVERR = 2
@@ -60,6 +66,10 @@
 ADDR_READ_LIMIT = 0x008
 ADDR_STATUS = 0x00C
 
+# ID of release 1.3
+IDENTIFIER = 0x48534D02
+COUNTERS = ('events', 'hits_lost', 'cuts', 'tag_errors')
+
 
 def addr_events(k):
     return 0x040 + 0x10 * k
@@ -77,6 +87,10 @@
     return 0x04C + 0x10 * k
 
 
+def addr_counter(k, counter):
+    return 0x040 + 0x10 * k + 4 * COUNTERS.index(counter)
+
+
 def addr_layer(k, s):
     return 0x100 + 0x80 * k + 4 * s
 
@@ -121,6 +135,13 @@
         self.trailer_cycle = {}
         self.resume = []
         self.partitions = {}
+        self.points = []
+
+    def point(self, time_ps, key, clear=(), group=None):
+        """The top's counters under ``key`` at time_ps, once the groups before index ``group``
+        (all so far by default) are joined. The counters named in ``clear`` are cleared there."""
+        index = len(self.groups) if group is None else group
+        self.points.append((index, cycle_at(self.k, time_ps), key, tuple(clear)))
 
     def put(self, cycle, link, word):
         words = self.schedule.setdefault(cycle, {})
@@ -213,23 +234,73 @@
         cuts = [0] + [index for index, _ in self.resume] + [len(self.groups)]
         results = []
         top = None
+        snapshots = {}
         for era, era_events in enumerate(eras):
             top = LayerTop()
-            for event in era_events:
+
+            def store(target, event):
                 lost = event.tag in self.lost.get(era, ()) or (era == 0 and event.tag in lost_now)
-                top.store(event, lost=lost)
-            for index in range(cuts[era], cuts[era + 1]):
-                top.read_limit = self.groups[index].read_limit
-                top.request(self.groups[index].group)
+                target.store(event, lost=lost)
+
+            def request(target, index):
+                target.read_limit = self.groups[index].read_limit
+                target.request(self.groups[index].group)
+
+            # events that end before a point and the groups before it are taken first, so that
+            # counts made after a clear start from 0
+            points = sorted((p for p in self.points
+                             if sum(p[1] >= b for b in boundaries) == era), key=lambda p: p[:2])
+            stored = 0
+            index = cuts[era]
+            for group, cycle, key, clear in points:
+                while stored < len(era_events) and era_events[stored].cycle < cycle:
+                    store(top, era_events[stored])
+                    stored += 1
+                while index < group:
+                    request(top, index)
+                    index += 1
+                snapshots[key] = replace(top.counters)
+                for name in clear:
+                    setattr(top.counters, name, 0)
+            for event in era_events[stored:]:
+                store(top, event)
+            for index in range(index, cuts[era + 1]):
+                request(top, index)
+
+            # the order of stores and joins changes no result
+            if points:
+                plain = LayerTop()
+                for event in era_events:
+                    store(plain, event)
+                for index in range(cuts[era], cuts[era + 1]):
+                    request(plain, index)
+                assert (plain.results, plain.ends) == (top.results, top.ends), (self.case.name,
+                                                                                self.k)
             alternatives = [[words[:-1] + [end] for end in ends]
                             for words, ends in zip(top.results, top.ends)]
             for index in range(cuts[era], cuts[era + 1]):
                 if self.groups[index].discard_after is not None:
                     assert index - cuts[era] in top.discarded, (self.case.name, self.k, index)
             results.append(alternatives)
+        top.snapshots = snapshots
         return results, partition, top
 
 
+class Counted:
+    """A top counter's value at a point of its layer, known once the model has run."""
+
+    def __init__(self, key, addr):
+        self.key = key
+        self.addr = addr
+
+    def value(self, runs):
+        k = (self.addr - 0x040) >> 4
+        name = COUNTERS[(self.addr >> 2) & 3]
+        values = {getattr(run[k][2].snapshots[self.key], name) & 0xFFFF for run in runs}
+        assert len(values) == 1, (self.key, hex(self.addr), values)
+        return values.pop()
+
+
 class Case:
     def __init__(self, name, seed):
         self.name = name
@@ -252,11 +323,19 @@
     def axi_write(self, time_ps, addr, value, strobe=0xF, resp=OKAY):
         self.op(time_ps, OP_AXI_WRITE, 0, addr, value, strobe, resp)
 
+    def counted(self, k, counter, key):
+        return Counted(key, addr_counter(k, counter))
+
+    def counter_read(self, time_ps, k, counter, key):
+        self.axi_read(time_ps, addr_counter(k, counter), self.counted(k, counter, key))
+
     def write(self):
         lost_bits = max(len(layer.maybe_lost) for layer in self.layers)
         if lost_bits:
             self.variants = [dict(v, lost=m) for v in self.variants for m in range(1 << lost_bits)]
         runs = [[layer.outcomes(v) for layer in self.layers] for v in self.variants]
+        self.ops = [tuple(f.value(runs) if isinstance(f, Counted) else f for f in op)
+                    for op in self.ops]
         os.makedirs(CASES, exist_ok=True)
         self._write_links()
         self._write_requests()
@@ -420,7 +499,7 @@
 
 
 def prologue(case, link_mask=0, read_limit=None):
-    case.axi_read(300_000, ADDR_ID, 0x48534D01)
+    case.axi_read(300_000, ADDR_ID, IDENTIFIER)
     if link_mask:
         case.axi_write(310_000, ADDR_LINK_MASK, link_mask)
     if read_limit is not None:
@@ -801,7 +880,7 @@
     case.axi_read(release_ps, ADDR_READ_LIMIT, READ_LIMIT_RESET)
     case.axi_write(release_ps + 1, ADDR_LINK_MASK, 0)
     case.axi_read(release_ps + 2, ADDR_LINK_MASK, 0)
-    case.axi_read(release_ps + 3, ADDR_ID, 0x48534D01)
+    case.axi_read(release_ps + 3, ADDR_ID, IDENTIFIER)
     finish(case, events)
     return case
 
@@ -1213,7 +1292,7 @@
     case = Case('axi', 9)
     mask = 1 << (8 * 1 + 2)
     time_ps = 300_000
-    case.axi_read(time_ps, ADDR_ID, 0x48534D01)
+    case.axi_read(time_ps, ADDR_ID, IDENTIFIER)
     case.axi_read(time_ps, ADDR_LINK_MASK, 0)
     case.axi_read(time_ps, ADDR_READ_LIMIT, READ_LIMIT_RESET)
     case.axi_read(time_ps, ADDR_STATUS, 0)
@@ -1236,14 +1315,15 @@
     # read-only, unmapped and strobe errors
     case.axi_write(time_ps, ADDR_ID, 0, resp=SLVERR)
     case.axi_write(time_ps, ADDR_STATUS, 1, resp=SLVERR)
-    case.axi_write(time_ps, addr_events(2), 5, resp=SLVERR)
+    case.axi_write(time_ps, addr_events(2), 5)
+    case.axi_read(time_ps, addr_events(2), 0)
     case.axi_write(time_ps, addr_layer(3, 7), 5, resp=SLVERR)
     case.axi_write(time_ps, 0x010, 5, resp=SLVERR)
     case.axi_write(time_ps, ADDR_READ_LIMIT, 0x001, strobe=0x7, resp=SLVERR)
     case.axi_write(time_ps, ADDR_LINK_MASK, 0, strobe=0x0, resp=SLVERR)
     case.axi_read(time_ps, ADDR_READ_LIMIT, 0x3FF)
     case.axi_read(time_ps, ADDR_LINK_MASK, 0xA5C3_0F96)
-    case.axi_read(time_ps, ADDR_ID, 0x48534D01)
+    case.axi_read(time_ps, ADDR_ID, IDENTIFIER)
     for addr in (0x010, 0x014, 0x03C, 0x080, 0x0FC, 0x300, 0x7FC, 0xFFC):
         case.axi_read(time_ps, addr, 0, resp=SLVERR)
     for k in range(4):
@@ -1254,9 +1334,11 @@
     case.axi_read(time_ps, ADDR_LINK_MASK, mask)
     case.op(time_ps, OP_AXI_WRITE_READ, 0, ADDR_READ_LIMIT, 50, 0x3FF)
     case.axi_read(time_ps, ADDR_READ_LIMIT, 50)
+    following = {}
     for layer in case.layers:
         layer.mask = (mask >> (8 * layer.k)) & 0xFF
         tag = layer.rng.randint(0, 255)
+        following[layer.k] = (tag + 6) % 256
         for n in range(6):
             current = (tag + n) % 256
             start = trigger_cycle(layer.k, n)
@@ -1272,10 +1354,176 @@
     for n in range(2, 6):
         for k in range(4):
             case.op(TRAFFIC_PS + n * TRIGGER_PS + k * 97_000, OP_EVENTS_LIVE, k)
-    finish(case, 6)
+    clear_by_write(case, mask, following)
     return case
 
 
+def small_event(layer, slot, tag):
+    strips = random_event(layer, slot, tag, size=3)
+    layer.cover(tag, strips, misses=3, limit=40, read_limit=50)
+
+
+def overflow_event(layer, slot, tag, extra):
+    """256 + extra hits on the unmasked links, one superstrip a link cycle, so the last extra are
+    dropped."""
+    base = layer.rng.randint(0x100, 0x800)
+    links = [j for j in range(LINKS) if not (layer.mask >> j) & 1]
+    count = 256 + extra
+    event_slots = [{j: base + m for j in links[:count - len(links) * m]}
+                   for m in range(math.ceil(count / len(links)))]
+    layer.event(trigger_cycle(layer.k, slot), tag, event_slots)
+    layer.request(tag, [Request(base, layer.road())], read_limit=50)
+
+
+def cut_event(layer, slot, tag):
+    """80 reads on one run, cut at 50, then the group again, which is joined with the next event
+    and flagged."""
+    layer.event(trigger_cycle(layer.k, slot), tag, [{j: 77 for j in range(LINKS)}])
+    layer.request(tag, [Request(77, layer.road()) for _ in range(10)], read_limit=50)
+    layer.request(tag, [], read_limit=50)
+
+
+def clear_by_write(case, mask, following):
+    """The top's counters cleared by write (release 1.3), after the traffic of release 1.2's
+    checks."""
+    for layer in case.layers:
+        layer.point(TRAFFIC_PS + 8 * TRIGGER_PS, 'before reset')
+    for k in range(4):
+        for counter in COUNTERS:
+            case.counter_read(TRAFFIC_PS + 8 * TRIGGER_PS, k, counter, 'before reset')
+
+    # a clear in a core reset, and one on the first edge after it
+    start_ps = TRAFFIC_PS + 9 * TRIGGER_PS
+    release_ps = start_ps + 100 * CORE_PS
+    case.op(start_ps, OP_CORE_RESET, 0, int(100 * CORE_PS))
+    for layer in case.layers:
+        layer.resets.append(('core', start_ps, release_ps + 3 * LINK_PS))
+        layer.resume.append((len(layer.groups), start_ps))
+    case.axi_write(start_ps + 20_000, addr_events(1), 0xFFFF_FFFF, resp=SLVERR)
+    case.axi_read(start_ps + 30_000, addr_events(1), 0, 0, SLVERR)
+    case.op(start_ps + 40_000, OP_CLEAR_AFTER_CORE_RESET, 0, addr_cuts(0))
+    case.axi_read(start_ps + 40_000, addr_cuts(0), 0)
+    case.axi_read(start_ps + 40_000, addr_events(1), 0)
+    case.axi_read(start_ps + 40_000, ADDR_STATUS, 0)
+
+    # every counter of every layer counts
+    for layer in case.layers:
+        tag = following[layer.k]
+        small_event(layer, 11, tag)
+        overflow_event(layer, 12, (tag + 1) % 256, 3 + layer.k)
+        cut_event(layer, 13, (tag + 2) % 256)
+        small_event(layer, 14, (tag + 3) % 256)
+        small_event(layer, 15, (tag + 4) % 256)
+        following[layer.k] = (tag + 5) % 256
+
+    # each counter cleared once from a count
+    clear_ps = TRAFFIC_PS + 17.5 * TRIGGER_PS
+    for layer in case.layers:
+        layer.point(clear_ps, 'cleared', clear=COUNTERS)
+    for k in range(4):
+        for counter in COUNTERS:
+            case.counter_read(clear_ps, k, counter, 'cleared')
+    for k, counter, strobe in ((2, 'events', 0x7), (3, 'hits_lost', 0x0), (1, 'tag_errors', 0x8),
+                               (0, 'cuts', 0xE)):
+        case.axi_write(clear_ps, addr_counter(k, counter), 0, strobe=strobe, resp=SLVERR)
+        case.counter_read(clear_ps, k, counter, 'cleared')
+    # a read one cfg_clk cycle before the clear (0), on its edge (1) and one cycle after (2)
+    for k, counter, order in ((1, 'events', 0), (2, 'events', 1), (3, 'events', 2), (1, 'cuts', 1),
+                              (2, 'cuts', 0), (3, 'cuts', 2), (1, 'tag_errors', 1)):
+        case.op(clear_ps, OP_CLEAR_READ, k, addr_counter(k, counter),
+                case.counted(k, counter, 'cleared'), order)
+        if order == 0 and counter == 'events':
+            # the others keep their counts
+            for other in range(4):
+                for name in COUNTERS:
+                    if (other, name) != (k, counter):
+                        case.counter_read(clear_ps, other, name, 'cleared')
+    case.op(clear_ps, OP_CLEAR_BURST, 0, addr_events(0), 4, 4)
+    case.op(clear_ps, OP_CLEAR_BURST, 0, addr_hits_lost(1), 0x10, 3)
+    # a clear offered in a cfg reset and withdrawn, and one held across its end
+    case.op(clear_ps, OP_CFG_RESET_CLEAR, 0, 40_000, addr_tag_errors(3),
+            case.counted(3, 'tag_errors', 'cleared'), 0)
+    case.op(clear_ps, OP_CLEAR_READ, 3, addr_tag_errors(3),
+            case.counted(3, 'tag_errors', 'cleared'), 0)
+    case.op(clear_ps, OP_CFG_RESET_CLEAR, 0, 40_000, addr_tag_errors(2),
+            case.counted(2, 'tag_errors', 'cleared'), 1)
+    case.axi_write(clear_ps, ADDR_LINK_MASK, mask)
+    case.axi_write(clear_ps, ADDR_READ_LIMIT, 50)
+    case.axi_read(clear_ps, ADDR_LINK_MASK, mask)
+    case.axi_read(clear_ps, ADDR_READ_LIMIT, 50)
+    for k in range(4):
+        for counter in COUNTERS:
+            case.axi_read(clear_ps, addr_counter(k, counter), 0)
+
+    # they count again
+    for layer in case.layers:
+        if layer.k == 2:
+            continue
+        tag = following[layer.k]
+        overflow_event(layer, 19, tag, 5 + layer.k)
+        cut_event(layer, 20, (tag + 1) % 256)
+        small_event(layer, 21, (tag + 2) % 256)
+        small_event(layer, 22, (tag + 3) % 256)
+        following[layer.k] = (tag + 4) % 256
+
+    # layer 2 counts, then holds its link reset from inside event N to after the trailers of
+    # N + 2 while its counters are cleared. N + 1 and N + 2 leave empty, truncated events.
+    layer = case.layers[2]
+    tag = following[2]
+    overflow_event(layer, 19, tag, 4)
+    cut_event(layer, 20, (tag + 1) % 256)
+    tag = (tag + 2) % 256
+    start = trigger_cycle(2, 21)
+    layer.event(start, tag, slots(layer.rng, 20, start=layer.rng.randint(0, 99)))
+    layer.request(tag, [], read_limit=50)
+    for n in (1, 2):
+        small_event(layer, 21 + n, (tag + n) % 256)
+    reset_ps = edge_ps(2, start + 10) + 1111
+    release_ps = edge_ps(2, trigger_cycle(2, 23) + 40)
+    case.op(reset_ps, OP_LINK_RESET, 2, release_ps - reset_ps)
+    layer.resets.append(('link', reset_ps, release_ps))
+    held_ps = TRAFFIC_PS + 22.5 * TRIGGER_PS
+    layer.point(held_ps, 'link reset', clear=COUNTERS, group=len(layer.groups) - 2)
+    for counter in COUNTERS:
+        case.counter_read(held_ps, 2, counter, 'link reset')
+    case.op(held_ps, OP_CLEAR_BURST, 0, addr_events(2), 4, 4)
+    for k in range(4):
+        if k != 2:
+            case.layers[k].point(held_ps, 'link reset')
+        for counter in COUNTERS:
+            if k == 2:
+                case.axi_read(held_ps, addr_counter(2, counter), 0)
+            else:
+                case.counter_read(held_ps, k, counter, 'link reset')
+    following_tag = (tag + 3) % 256
+    lanes = layer.slotted(following_tag, slots(layer.rng, 6, start=layer.rng.randint(0, 99)))
+    lanes = {j: [(o + 30 * (o > 0), w) for o, w in words] for j, words in lanes.items()}
+    strips = layer.place(trigger_cycle(2, 24), lanes)
+    layer.cover(following_tag, strips, misses=3, limit=40, read_limit=50)
+    overflow_event(layer, 25, (tag + 4) % 256, 6)
+    cut_event(layer, 26, (tag + 5) % 256)
+    small_event(layer, 27, (tag + 6) % 256)
+
+    # clears around the edge of an EVENTS count of layer 0, whose end words wait at the port
+    layer = case.layers[0]
+    tag = following[0]
+    case.op(TRAFFIC_PS + 23.5 * TRIGGER_PS, OP_RUN_READY, 0, 1, 0)
+    align_ps = TRAFFIC_PS + 24 * TRIGGER_PS
+    for n in range(4):
+        current = (tag + n) % 256
+        random_event(layer, 24 + n, current, size=3)
+        group = layer.request(current, [], read_limit=50)
+        layer.point(align_ps + (n + 0.5) * TRIGGER_PS, f'count {n}', clear=('events',),
+                    group=group + (n < 3))
+        case.op(align_ps, OP_CLEAR_COUNT, 0, n)
+    case.op(TRAFFIC_PS + 28.5 * TRIGGER_PS, OP_RUN_READY, 0, 1, 256)
+
+    case.variants = [{'assert': a, 'release': r} for a in (-2, 0, 1) for r in (0, 2, 4)]
+    finish(case, 28)
+    case.axi_write(case.end_ps - 500, addr_layer(0, 0), 0, resp=SLVERR)
+    case.axi_write(case.end_ps - 400, addr_layer(2, 24), 0, resp=SLVERR)
+
+
 def case_tag_align():
     case = Case('tag_align', 10)
     prologue(case)
