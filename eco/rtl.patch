diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -31,10 +31,12 @@
   input  logic [63:0] events,
   input  logic [63:0] hits_lost,
   input  logic [63:0] cuts,
-  input  logic [63:0] tag_errors
+  input  logic [63:0] tag_errors,
+  output logic        counter_clear,
+  output logic [3:0]  clear_select
 );
 
-  localparam logic [31:0] Identifier = 32'h48534D01;
+  localparam logic [31:0] Identifier = 32'h48534D02;
   localparam logic [9:0]  ReadLimitReset = 10'd540;
   localparam logic [1:0]  Okay = 2'b00;
   localparam logic [1:0]  SlaveError = 2'b10;
@@ -56,6 +58,8 @@
   logic        write_full;
   logic        write_mask;
   logic        write_limit;
+  logic        write_counter;
+  logic        clear_now;
   logic        address_held_next;
   logic        data_held_next;
   logic        bvalid_next;
@@ -71,6 +75,10 @@
   assign write_full = write_strobe == 4'hF;
   assign write_mask = write_address == 10'h001;
   assign write_limit = write_address == 10'h002;
+  // a full-strobe write to a core-side counter (0x040 to 0x07C) clears it,
+  // except while the core is in reset, when it is answered SLVERR as a read is
+  assign write_counter = write_address[11:6] == 6'h01;
+  assign clear_now = write_now && write_full && write_counter && !core_reset;
   assign address_held_next = have_address && !write_now;
   assign data_held_next = have_data && !write_now;
   assign bvalid_next = write_now || (axi_bvalid && !axi_bready);
@@ -80,12 +88,14 @@
       address_held <= 1'b0;
       data_held <= 1'b0;
       axi_bvalid <= 1'b0;
+      counter_clear <= 1'b0;
       link_mask <= '0;
       read_limit <= ReadLimitReset;
     end else begin
       address_held <= address_held_next;
       data_held <= data_held_next;
       axi_bvalid <= bvalid_next;
+      counter_clear <= clear_now;
       if (write_now && write_full && write_mask) begin
         link_mask <= write_data;
       end
@@ -105,8 +115,10 @@
       held_data <= axi_wdata;
       held_strobe <= axi_wstrb;
     end
+    // the counter and layer of a clear, {layer, counter}; read only with counter_clear
+    clear_select <= write_address[5:2];
     if (write_now) begin
-      axi_bresp <= write_full && (write_mask || write_limit) ? Okay : SlaveError;
+      axi_bresp <= write_full && (write_mask || write_limit) || clear_now ? Okay : SlaveError;
     end
   end
 
diff -ru a/rtl/bonaire_hsm.sv b/rtl/bonaire_hsm.sv
--- a/rtl/bonaire_hsm.sv
+++ b/rtl/bonaire_hsm.sv
@@ -68,6 +68,9 @@
   logic [63:0] hits_lost;
   logic [63:0] cuts;
   logic [63:0] tag_errors;
+  logic        counter_clear;
+  logic [3:0]  clear_select;
+  logic [15:0] counter_clears;
 
   logic [3:0]  hit_valid;
   logic [3:0]  hit_end;
@@ -144,9 +147,19 @@
     .events          (events),
     .hits_lost       (hits_lost),
     .cuts            (cuts),
-    .tag_errors      (tag_errors)
+    .tag_errors      (tag_errors),
+    .counter_clear   (counter_clear),
+    .clear_select    (clear_select)
   );
 
+  // clear by write: one line per counter, {layer, counter} with counters in
+  // address order EVENTS, HITS_LOST, CUTS, TAG_ERRORS
+  always_comb begin
+    for (int k = 0; k < 16; k++) begin
+      counter_clears[k] = counter_clear && clear_select == 4'(k);
+    end
+  end
+
   // layer 0
   hsm_layer u_layer0 (
     .core_clk      (core_clk),
@@ -237,7 +250,10 @@
     .result_credit  (result_credit[0]),
     .hits_lost      (hits_lost[15:0]),
     .cuts           (cuts[15:0]),
-    .tag_errors     (tag_errors[15:0])
+    .tag_errors     (tag_errors[15:0]),
+    .clear_hits_lost  (counter_clears[1]),
+    .clear_cuts       (counter_clears[2]),
+    .clear_tag_errors (counter_clears[3])
   );
 
   result_queue u_result_queue0 (
@@ -250,7 +266,8 @@
     .run_valid     (run_valid[0]),
     .run_ready     (run_ready[0]),
     .run_data      (run_data[45:0]),
-    .events        (events[15:0])
+    .events        (events[15:0]),
+    .clear_events  (counter_clears[0])
   );
 
   // layer 1
@@ -343,7 +360,10 @@
     .result_credit  (result_credit[1]),
     .hits_lost      (hits_lost[31:16]),
     .cuts           (cuts[31:16]),
-    .tag_errors     (tag_errors[31:16])
+    .tag_errors     (tag_errors[31:16]),
+    .clear_hits_lost  (counter_clears[5]),
+    .clear_cuts       (counter_clears[6]),
+    .clear_tag_errors (counter_clears[7])
   );
 
   result_queue u_result_queue1 (
@@ -356,7 +376,8 @@
     .run_valid     (run_valid[1]),
     .run_ready     (run_ready[1]),
     .run_data      (run_data[91:46]),
-    .events        (events[31:16])
+    .events        (events[31:16]),
+    .clear_events  (counter_clears[4])
   );
 
   // layer 2
@@ -449,7 +470,10 @@
     .result_credit  (result_credit[2]),
     .hits_lost      (hits_lost[47:32]),
     .cuts           (cuts[47:32]),
-    .tag_errors     (tag_errors[47:32])
+    .tag_errors     (tag_errors[47:32]),
+    .clear_hits_lost  (counter_clears[9]),
+    .clear_cuts       (counter_clears[10]),
+    .clear_tag_errors (counter_clears[11])
   );
 
   result_queue u_result_queue2 (
@@ -462,7 +486,8 @@
     .run_valid     (run_valid[2]),
     .run_ready     (run_ready[2]),
     .run_data      (run_data[137:92]),
-    .events        (events[47:32])
+    .events        (events[47:32]),
+    .clear_events  (counter_clears[8])
   );
 
   // layer 3
@@ -555,7 +580,10 @@
     .result_credit  (result_credit[3]),
     .hits_lost      (hits_lost[63:48]),
     .cuts           (cuts[63:48]),
-    .tag_errors     (tag_errors[63:48])
+    .tag_errors     (tag_errors[63:48]),
+    .clear_hits_lost  (counter_clears[13]),
+    .clear_cuts       (counter_clears[14]),
+    .clear_tag_errors (counter_clears[15])
   );
 
   result_queue u_result_queue3 (
@@ -568,7 +596,8 @@
     .run_valid     (run_valid[3]),
     .run_ready     (run_ready[3]),
     .run_data      (run_data[183:138]),
-    .events        (events[63:48])
+    .events        (events[63:48]),
+    .clear_events  (counter_clears[12])
   );
 
 endmodule
diff -ru a/rtl/join_engine.sv b/rtl/join_engine.sv
--- a/rtl/join_engine.sv
+++ b/rtl/join_engine.sv
@@ -22,7 +22,10 @@
   input  logic        result_credit,
   output logic [15:0] hits_lost,
   output logic [15:0] cuts,
-  output logic [15:0] tag_errors
+  output logic [15:0] tag_errors,
+  input  logic        clear_hits_lost,
+  input  logic        clear_cuts,
+  input  logic        clear_tag_errors
 );
 
   localparam int QueueDepth = 8;
@@ -761,14 +764,21 @@
   assign lost_group = (end_ready && !tag_equal) || discard_end;
   assign lost_hits = release_event ? event_count : 9'd0;
 
+  // a clear by write wins over a count on the same edge
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || clear_hits_lost) begin
       hits_lost <= '0;
-      cuts <= '0;
-      tag_errors <= '0;
     end else begin
       hits_lost <= hits_lost + {15'd0, hit_lost} + {7'd0, lost_hits};
+    end
+    if (reset || clear_cuts) begin
+      cuts <= '0;
+    end else begin
       cuts <= cuts + {15'd0, end_ready && cut};
+    end
+    if (reset || clear_tag_errors) begin
+      tag_errors <= '0;
+    end else begin
       tag_errors <= tag_errors + {15'd0, lost_group} + {15'd0, release_event} + {15'd0, event_lost};
     end
   end
diff -ru a/rtl/result_queue.sv b/rtl/result_queue.sv
--- a/rtl/result_queue.sv
+++ b/rtl/result_queue.sv
@@ -8,7 +8,8 @@
   output logic        run_valid,
   input  logic        run_ready,
   output logic [45:0] run_data,
-  output logic [15:0] events
+  output logic [15:0] events,
+  input  logic        clear_events
 );
 
   localparam int Depth = 32;
@@ -102,12 +103,14 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       delivered <= 1'b0;
-      events <= '0;
     end else begin
       delivered <= take && run_data[45];
-      if (delivered) begin
-        events <= events + 16'd1;
-      end
+    end
+    // a clear by write wins over a count on the same edge
+    if (reset || clear_events) begin
+      events <= '0;
+    end else if (delivered) begin
+      events <= events + 16'd1;
     end
   end
 
