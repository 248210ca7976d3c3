diff --git a/rtl/evb_frag_merge.v b/rtl/evb_frag_merge.v
index 8bc3675..aeb1a51 100644
--- a/rtl/evb_frag_merge.v
+++ b/rtl/evb_frag_merge.v
@@ -27,6 +27,7 @@ module evb_frag_merge #(
 );
 
   localparam INGRESS_DEPTH = 8;
+  localparam ORDER_DEPTH   = 16;
 
   // Order entry fields, as the trigger queue writes them
   localparam ID_LSB      = 0;
@@ -55,7 +56,7 @@ module evb_frag_merge #(
   reg  [SLICES-1:0]      ingress_pop;
   wire [ORDER_WIDTH-1:0] order_head;
   wire                   order_valid;
-  wire [3:0]             order_count;
+  wire [4:0]             order_count;
   reg                    order_pop;
   wire [64:0]            slice_head;
   wire                   slice_valid;
@@ -129,7 +130,7 @@ module evb_frag_merge #(
   // Order FIFO, one entry per dispatched or expired trigger
   evb_word_fifo #(
     .WIDTH     (ORDER_WIDTH),
-    .ADDR_BITS (3)
+    .ADDR_BITS (4)
   ) u_order (
     .clk        (clk),
     .rst_n      (rst_n),
@@ -141,10 +142,10 @@ module evb_frag_merge #(
     .count      (order_count)
   );
 
-  assign order_valid = (order_count != 4'd0);
+  assign order_valid = (order_count != 5'd0);
 
   // Leave room for the entry already on its way
-  assign order_ready = ({1'b0, order_count} + {4'd0, order_push}) < 5'd8;
+  assign order_ready = ({1'b0, order_count} + {5'd0, order_push}) < ORDER_DEPTH[5:0];
 
   // Header word of the trigger in turn
   assign header_word = {2'b10, order_head[ID_LSB +: 8], order_head[BX_LSB +: 10], order_head[WINDOW_LSB +: 3],
diff --git a/tb/evb_model.sv b/tb/evb_model.sv
index 05386b3..989c1e0 100644
--- a/tb/evb_model.sv
+++ b/tb/evb_model.sv
@@ -60,6 +60,10 @@ package evb_model;
     $display("[%t] %s", $realtime, message);
   endfunction
 
+  // Peaks seen by the monitors bound inside the design, by instance path
+  int busy_peaks[string];
+  int order_peaks[string];
+
   // Deliberate faults for checking the checks, and event dumps
   string inject = "";
   bit verbose = 1'b0;
diff --git a/tb/evb_select_check.sv b/tb/evb_select_check.sv
index 0c64101..b549f29 100644
--- a/tb/evb_select_check.sv
+++ b/tb/evb_select_check.sv
@@ -42,6 +42,50 @@ module evb_oldest_check #(
 
 endmodule
 
+// The largest number of busy contexts, which the bench reports at the end
+// of the run and requires to reach every context in the stall run
+module evb_busy_check #(
+  parameter CONTEXTS = 9
+) (
+  input wire                clk,
+  input wire                rst_n,
+  input wire [CONTEXTS-1:0] context_busy
+);
+
+  string path;
+
+  initial begin
+    $sformat(path, "%m");
+    evb_model::busy_peaks[path] = 0;
+  end
+
+  always @(posedge clk)
+    if (rst_n && $countones(context_busy) > evb_model::busy_peaks[path])
+      evb_model::busy_peaks[path] = $countones(context_busy);
+
+endmodule
+
+// The largest fill of the merge's order queue, which the bench reports and
+// requires to reach every entry in the stall run
+module evb_order_check (
+  input wire       clk,
+  input wire       rst_n,
+  input wire [4:0] order_count
+);
+
+  string path;
+
+  initial begin
+    $sformat(path, "%m");
+    evb_model::order_peaks[path] = 0;
+  end
+
+  always @(posedge clk)
+    if (rst_n && int'(order_count) > evb_model::order_peaks[path])
+      evb_model::order_peaks[path] = int'(order_count);
+
+endmodule
+
 bind evb_issue evb_select_check #(.CONTEXTS(CONTEXTS)) u_select_check (
   .clk          (clk),
   .rst_n        (rst_n),
@@ -56,3 +100,15 @@ bind evb_slice evb_oldest_check #(.CONTEXTS(CONTEXTS)) u_oldest_check (
   .hit_read      (hit_read),
   .cluster_empty (cluster_empty)
 );
+
+bind evb_context_table evb_busy_check #(.CONTEXTS(CONTEXTS)) u_busy_check (
+  .clk          (clk),
+  .rst_n        (rst_n),
+  .context_busy (context_busy)
+);
+
+bind evb_frag_merge evb_order_check u_order_check (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .order_count (order_count)
+);
diff --git a/tb/tb_imola_evb.sv b/tb/tb_imola_evb.sv
index d59e25b..734a11f 100644
--- a/tb/tb_imola_evb.sv
+++ b/tb/tb_imola_evb.sv
@@ -2004,9 +2004,9 @@ module tb_imola_evb;
   endtask
 
   // A second lap two contexts further back. The oldest held context reads
-  // its hits before the link backs up, and the order queue leaves one context
-  // free, so one lap alone leaves two contexts whose age never counts through
-  // the lap with hits still to read.
+  // its hits before the link backs up, and an order queue shorter than the
+  // contexts leaves one more free, so one lap alone can leave up to two
+  // contexts whose age never counts through the lap with hits still to read.
   int first_lap_context = 0;
 
   task automatic hold_through_first_lap();
@@ -2027,6 +2027,129 @@ module tb_imola_evb;
     check_counters("stall, second lap");
   endtask
 
+  // Contexts and the merge's order queue full behind a stalled link. Three
+  // events of 1,022 words in all fill the event buffer just past the merge's
+  // stop, so that the merge waits at the start of the next event and no
+  // trigger that has finished waits at the top. Triggers whose fragments hold
+  // 90 cluster words a slice then arrive while the link stays held for more
+  // than 509 BX. As many as the slices have contexts are dispatched and held
+  // there, the others wait in the trigger queue until they expire, and the
+  // expired ones take the order queue's free entries, so that the merge finds
+  // a full order queue when it starts again. A second wave of triggers for
+  // BXs over 512 BX old takes the places that they freed in the trigger queue.
+  localparam int ORDER_DEPTH = 16;
+  localparam int HOLD_TRIGGERS = 27;
+  localparam int STALE_TRIGGERS = 10;
+  localparam int FILL_WORDS = 1022;
+
+  // Plant clusters of one hit each, spread over the channels, for an 8-BX
+  // window with a hit delay of 7 from start
+  function automatic void plant_single_clusters(int start, int clusters);
+    for (int i = 0; i < clusters; i++) begin
+      int channel = i % CHANNELS;
+      int j = i / CHANNELS;
+      int arrival = start + j / 3;
+      plant_hit(channel, edge_of(arrival, j % 3),
+                hit_word(64 * channel + j % 64, 4 * j, 1 + j % 15, count_for(arrival < start + 8 ? arrival : start + 7)));
+    end
+  endfunction
+
+  task automatic hold_order_queue_full();
+    int start;
+    int first;
+    int second;
+    int filled = 0;
+    int kept = 0;
+    int stale_taken = 0;
+    longint hold_edge;
+    string flags_text = "";
+    logic [31:0] events;
+    longint limit;
+    note("stall: contexts and order queue filled behind a stalled link");
+    settle();
+    hit_permille = 0;
+
+    // Two events of 90 cluster words a slice and one cut to length
+    start = arrival_of(core_edge + 1) + 2;
+    plant_range(start, 3, 55);
+    wait_arrival(start + 16);
+    link_stall(1'b1);
+    for (int t = 0; t < 3; t++) begin
+      int index = model.triggers.size();
+      if (t == 2) begin
+        start = arrival_of(core_edge + 1) + 2;
+        plant_single_clusters(start, FILL_WORDS - filled - 2);
+        wait_arrival(start + 16);
+      end
+      send_trigger_bx(count_for(start));
+      wait_cycles(1);
+      filled += expected_cluster_count(index) + 2;
+    end
+    if (filled != FILL_WORDS) fail($sformatf("bench: the fill holds %0d words, not %0d", filled, FILL_WORDS));
+
+    // Wait until EVENTS shows all three written, so that none holds a context
+    limit = core_edge + 6000;
+    do begin
+      wait_cycles(50);
+      read_register(REG_EVENTS, events);
+    end while (events < model.counter(CNT_EVENTS) + 3 && core_edge < limit);
+    if (events < model.counter(CNT_EVENTS) + 3) fail("stall: the three events of the fill were not all written");
+    note($sformatf("stall: %0d words of three events written into the stalled event buffer", filled));
+
+    // First wave for a range of 90 cluster words a slice: contexts, then the
+    // trigger queue, then drops
+    start = arrival_of(core_edge + 1) + 2;
+    plant_range(start, 3, 57);
+    wait_arrival(start + 16);
+    hold_edge = core_edge;
+    first = model.triggers.size();
+    note($sformatf("stall: %0d triggers for a range of 90 cluster words a slice, link held on", HOLD_TRIGGERS));
+    for (int t = 0; t < HOLD_TRIGGERS; t++) send_trigger_bx(count_for(start));
+
+    // Second wave once the queued ones have expired
+    wait_arrival(start + MAX_EXPIRY_AGE + 8);
+    second = model.triggers.size();
+    note($sformatf("stall: %0d triggers for BXs 600 BX old once the queued ones have expired", STALE_TRIGGERS));
+    for (int t = 0; t < STALE_TRIGGERS; t++) send_trigger_age(600);
+    if (model.triggers.size() != second + STALE_TRIGGERS) fail("bench: the second wave was not sampled whole");
+    while (core_edge - hold_edge <= 3 * (MAX_EXPIRY_AGE + 10)) wait_cycles(3);
+    note($sformatf("stall: link released %0d BX after the first trigger of the hold", (core_edge - hold_edge) / 3));
+    link_stall(1'b0);
+    hit_permille = 40;
+    limit = core_edge + 20000;
+    while (!model.triggers[first + CONTEXTS - 1].seen && core_edge < limit) wait_cycles(16);
+    if (!model.triggers[first + CONTEXTS - 1].seen)
+      fail("stall: the events of the hold are not out 20,000 cycles after the release");
+    settle();
+
+    // The first wave in trigger order: the first CONTEXTS keep their event
+    for (int k = first; k < second; k++) begin
+      trigger_record record = model.triggers[k];
+      bit expected_kept = k - first < CONTEXTS;
+      bit record_kept = record.seen && !record.flag_expired;
+      if (record_kept) kept++;
+      flags_text = {flags_text, !record.seen ? "d" : (record.flag_expired ? "e" : "k")};
+      if (record.seen && record_kept && !expected_kept)
+        fail($sformatf("stall: trigger %0d of the hold (ID %02h) kept its event, past the contexts", k - first, record.id));
+      if (record.seen && !record_kept && expected_kept)
+        fail($sformatf("stall: trigger %0d of the hold (ID %02h) expired, within the contexts", k - first, record.id));
+    end
+    for (int k = second; k < second + STALE_TRIGGERS; k++)
+      if (model.triggers[k].seen) stale_taken++;
+    note($sformatf("stall: first wave in trigger order, k kept, e expired, d dropped: %s", flags_text));
+    $display("FIGURE stall_triggers_kept %0d", kept);
+    if (kept < CONTEXTS)
+      fail($sformatf("stall: %0d triggers of the hold kept their event, fewer than the %0d contexts", kept, CONTEXTS));
+
+    // Each expired trigger that joined the order queue freed a place in the trigger queue
+    note($sformatf("stall: %0d of %0d stale triggers taken, as many expired ones joined %0d dispatched ones in the order queue",
+                   stale_taken, STALE_TRIGGERS, kept));
+    if (kept + stale_taken != ORDER_DEPTH)
+      fail($sformatf("stall: the order queue took %0d dispatched and %0d expired triggers, not %0d in all", kept,
+                     stale_taken, ORDER_DEPTH));
+    check_counters("stall, order queue full");
+  endtask
+
   task automatic run_stall();
     watchdog_ns = 1200000.0;
     power_on();
@@ -2086,6 +2209,7 @@ module tb_imola_evb;
       fail("stall: no event lost index words or hits in a stall of 2,400 BX");
     check_counters("stall end");
     hold_through_second_lap();
+    hold_order_queue_full();
   endtask
 
   // Triggers for the BXs before a restart, sampled at about 1 MHz over the
@@ -2937,6 +3061,24 @@ module tb_imola_evb;
     check_counters("BX reset end");
   endtask
 
+  // Largest busy-context count of each slice and largest order queue fill,
+  // from the monitors that the project's own simulations bind inside the
+  // design. The stall run must fill every context of every slice and every
+  // entry of the order queue.
+  function automatic void report_peaks();
+    if (busy_peaks.size() == 0) note("busy contexts: no monitor bound");
+    foreach (busy_peaks[path]) begin
+      note($sformatf("busy contexts: %0d of %0d at most in %s", busy_peaks[path], CONTEXTS, path));
+      if (test_name == "stall" && busy_peaks[path] < CONTEXTS)
+        fail($sformatf("stall: at most %0d of %0d contexts busy in %s", busy_peaks[path], CONTEXTS, path));
+    end
+    foreach (order_peaks[path]) begin
+      note($sformatf("order queue: %0d entries at most in %s", order_peaks[path], path));
+      if (test_name == "stall" && order_peaks[path] < ORDER_DEPTH)
+        fail($sformatf("stall: at most %0d of %0d order queue entries used in %s", order_peaks[path], ORDER_DEPTH, path));
+    end
+  endfunction
+
   // Main sequence
   initial begin
     model = new();
@@ -2978,6 +3120,7 @@ module tb_imola_evb;
                    model.events_expired, model.events_truncated, model.events_overwritten, model.events_cut,
                    model.events_replayed, model.clusters_checked, model.drops_inferred));
     if (model.events_seen == 0) fail("no event seen");
+    report_peaks();
     if (test_name == "workload" || test_name == "latency") $display("FIGURE cycles %0d", core_edge);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", error_count);
