diff --git a/rtl/cal_config_sync.sv b/rtl/cal_config_sync.sv
index 4aaae71..2d4adfd 100644
--- a/rtl/cal_config_sync.sv
+++ b/rtl/cal_config_sync.sv
@@ -59,9 +59,11 @@ module cal_config_sync (
     end
   end
 
-  // command held static while the request is high, so no reset
+  // Command held static while the request is high, so no reset. A ring side in
+  // reset leaves it alone, because the core can still accept the request that the
+  // reset cleared until it sees the reset.
   always_ff @(posedge ring_clock) begin
-    if (issue && !request_q && !acknowledge_seen_q) begin
+    if (ring_reset_n && issue && !request_q && !acknowledge_seen_q) begin
       request_write_q <= issue_write;
       request_address_q <= issue_address;
       request_data_q <= issue_data;
diff --git a/rtl/cal_obs_fifo.sv b/rtl/cal_obs_fifo.sv
index fe34444..8edf61d 100644
--- a/rtl/cal_obs_fifo.sv
+++ b/rtl/cal_obs_fifo.sv
@@ -64,8 +64,10 @@ module cal_obs_fifo (
     end
   end
 
+  // A write side in reset leaves the words alone, because the read side reads on
+  // until it sees the reset two clk_core edges later.
   always_ff @(posedge write_clock) begin
-    if (!write_clear && !full) begin
+    if (write_reset_n && !write_clear && !full) begin
       memory_q[write_pointer_q[3:0]] <= {obs_valid, obs_data};
     end
   end
diff --git a/rtl/cal_sequencer.sv b/rtl/cal_sequencer.sv
index 96460ce..1040415 100644
--- a/rtl/cal_sequencer.sv
+++ b/rtl/cal_sequencer.sv
@@ -14,7 +14,6 @@ module cal_sequencer #(
   input  logic        capture_done,
   input  logic        capture_abort,
   input  logic        update_busy,
-  input  logic        update_done,
   input  logic [30:0] drain_data,
   output logic        capture_start,
   output logic        capture_bank,
@@ -312,8 +311,10 @@ module cal_sequencer #(
         update_start_q <= update_enable;
         update_half_q <= pending_half_q;
       end
-      if (update_done) begin
-        quiet_count_q <= '0;
+      // Held while the update unit sends, which it does until the cycle after its last
+      // transfer T, so the count reads 256 in T + 255, the boundary tick of T + 256.
+      if (update_busy) begin
+        quiet_count_q <= 9'd3;
       end else if (!quiet_count_q[8]) begin
         quiet_count_q <= quiet_count_q + 9'd1;
       end
diff --git a/rtl/scheldt_cal.sv b/rtl/scheldt_cal.sv
index cecf769..97f436b 100644
--- a/rtl/scheldt_cal.sv
+++ b/rtl/scheldt_cal.sv
@@ -466,7 +466,6 @@ module scheldt_cal #(
     .capture_done            (capture_done),
     .capture_abort           (capture_abort),
     .update_busy             (update_running),
-    .update_done             (update_done),
     .drain_data              (drain_chain[0]),
     .capture_start           (capture_start),
     .capture_bank            (capture_bank),
