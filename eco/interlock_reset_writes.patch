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
diff --git a/tb/scheldt_cal_tb.sv b/tb/scheldt_cal_tb.sv
index ee08c6f..e33edc7 100644
--- a/tb/scheldt_cal_tb.sv
+++ b/tb/scheldt_cal_tb.sv
@@ -1572,10 +1572,13 @@ module scheldt_cal_tb;
     end
   end
 
+  // the interlock cases follow the stalls and the observation reset sweep follows the resets, each from
+  // a new power-up, because the bench is held to twelve runs
   initial begin
     wait (test_started);
     if (test == "stalls") begin
       run_stalls();
+      run_interlock();
       test_finished = 1;
     end
   end
@@ -1600,6 +1603,7 @@ module scheldt_cal_tb;
     wait (test_started);
     if (test == "resets") begin
       run_resets();
+      run_obs_reset();
       test_finished = 1;
     end
   end
@@ -1655,6 +1659,7 @@ module scheldt_cal_tb;
   function automatic real watchdog_ns();
     real cycles = 400000.0;
     if (test == "workload") cycles = 200000.0 + 4000.0 * real'(blocks);
+    if (test == "resets") cycles = 1200000.0;
     return cycles * core_period;
   endfunction
 
@@ -2694,4 +2699,188 @@ module scheldt_cal_tb;
     if (differing == 0) fail("bench: the reset value of UPDATE_GATE would have given the same words");
   endtask
 
+  // the update that follows a held one shows whether a capture started at the code boundary
+  function automatic void interlock_verdict(int distance, longint boundary, longint rise, longint window);
+    bit allowed = distance >= 256;
+    longint expected = boundary + 1 + (allowed ? 0 : 2 * PERIOD);
+    string wanted = allowed ? "a capture there" : $sformatf("none there and the next at %0d", window_start(expected));
+    string seen = window == boundary + 1 ? "a capture there" : $sformatf("none there and the next at %0d",
+                                                                         window_start(window));
+    string what = $sformatf("last trim transfer %0d cycles before the code boundary at %0d", distance, boundary);
+    if (window != expected || rise != pass_end(expected) + 8) begin
+      fail($sformatf("%s: %s, its update rising at %0d; expected %s, its update rising at %0d", what, seen, rise,
+                     wanted, pass_end(expected) + 8));
+    end else begin
+      $display("core cycle %0d: %s: %s, its update rising at %0d, as expected", core_cycle, what, seen, rise);
+    end
+  endfunction
+
+  // an update's last word held until 3 and 254 to 259 cycles before the code boundary at which the next
+  // capture is due, which is 8 cycles ahead of the last pass of the replay that starts with the update
+  task automatic run_interlock();
+    int distances [$] = '{3, 254, 255, 256, 257, 258, 259};
+    int pending_distance = 0;
+    longint pending_boundary = -1;
+    $display("core cycle %0d: interlock cases from a new power-up", core_cycle);
+    plant.latency = 37;
+    plant.dither_latency = 12;
+    power_up();
+    ring_write(ADDRESS_STEP_SHIFT, 6);
+    ring_write(ADDRESS_REF_DELAY, 100);
+    ring_write(ADDRESS_CONTROL, CAL_ENABLE);
+    learn_alignment();
+    enable_updates();
+    schedule_regular = 0;
+
+    // the update that gives one case's verdict is held for the next case
+    for (int index = 0; index <= distances.size(); index++) begin
+      longint rise;
+      longint last_pass;
+      longint boundary;
+      longint last_transfer;
+      wait_position(1);
+      rise = update_first_valid;
+      last_pass = rise - 8;
+      boundary = last_pass - 8 + longint'(passes - 1) * PERIOD;
+      if (index < distances.size()) begin
+        last_transfer = boundary - distances[index];
+        ready_low_from = rise + TRIMS - 1;
+        ready_low_until = last_transfer;
+        wait_until_cycle(ready_low_from);
+        if (update_position != TRIMS - 1) fail($sformatf("bench: the stall began at word %0d", update_position));
+      end
+      wait_updates(1, 8 * PERIOD * passes);
+      if (pending_boundary >= 0) interlock_verdict(pending_distance, pending_boundary, rise, last_window);
+      if (index == distances.size()) break;
+      if (update_last_transfer != last_transfer) begin
+        fail($sformatf("bench: the held word transferred in cycle %0d, not %0d", update_last_transfer, last_transfer));
+      end
+
+      // the replay that started with the held update
+      wait_updates(1, 8 * PERIOD * passes);
+      if (replay_start(last_window) != last_pass || update_first_valid != pass_end(last_window) + 8) begin
+        fail($sformatf("the update after the held one rose at %0d from the replay that started at %0d, expected %0d from %0d",
+                       update_first_valid, replay_start(last_window), last_pass + longint'(passes) * PERIOD + 8,
+                       last_pass));
+      end
+      pending_distance = distances[index];
+      pending_boundary = boundary;
+    end
+  endtask
+
+  // RESIDUAL_SUM of the first window that completes after a value, and the alignment of its FIFO epoch
+  task automatic learn_epoch(int previous, output int value, output longint window);
+    longint accept;
+    longint deadline = core_cycle + 8 * PERIOD * passes;
+    window = -1;
+    do begin
+      ring_read(ADDRESS_RESIDUAL_SUM, value, accept);
+    end while (value == previous && core_cycle < deadline);
+    if (value == previous) begin
+      fail("RESIDUAL_SUM did not change after cal_enable was set again");
+      return;
+    end
+    if (!search_window(longint'(value), accept + command_cycles, 1, window)) begin
+      fail($sformatf("RESIDUAL_SUM %0d after a FIFO restart matches no capture window", value));
+      window = -1;
+      return;
+    end
+    schedule_window = window;
+  endtask
+
+  // observation resets over the last cycles of capture windows, one per FIFO epoch, early and late
+  // in the cycle. The release sets where the next epoch's read slot falls against the code
+  // boundaries, so the extra hold is drawn to give each reset cycle and half every slot once.
+  task automatic run_obs_reset();
+    int shifts [$];
+    real fractions [$];
+    int slots [$];
+    int reset_cycles = int'($ceil(RESET_NS / core_period)) + 1;
+    int previous;
+    int value;
+    longint accept;
+    longint window;
+    int completed = 0;
+    int aborted = 0;
+    $display("core cycle %0d: observation reset sweep from a new power-up", core_cycle);
+
+    // the run has scaled the plant at its start, and scaling it again would multiply its errors
+    plant.latency = 37;
+    plant.dither_latency = 12;
+    power_up();
+    configure(0);
+    bring_up(0);
+    ring_read(ADDRESS_RESIDUAL_SUM, previous, accept);
+
+    // sweep points: reset cycle around words 510 and 511, half of the cycle, slot in random order
+    for (int shift = -2; shift <= 1; shift++) begin
+      for (int half = 0; half < 2; half++) begin
+        int order [16];
+        foreach (order[i]) order[i] = i;
+        for (int i = 15; i > 0; i--) begin
+          int j = rng.below(i + 1);
+          int swap = order[i];
+          order[i] = order[j];
+          order[j] = swap;
+        end
+        foreach (order[i]) begin
+          shifts.push_back(shift);
+          fractions.push_back(0.05 + 0.5 * half + 0.4 * rng.uniform());
+          slots.push_back(order[i]);
+        end
+      end
+    end
+
+    for (int epoch = 0; epoch < shifts.size(); epoch++) begin
+      longint target;
+      longint from;
+      int extra;
+      int gain, offset, phase, delay;
+      longint expected;
+      learn_epoch(previous, value, window);
+      if (window < 0) return;
+      previous = value;
+
+      // reset early or late in a cycle near c0 + 512, released in the same phase of a later cycle
+      target = next_window(core_cycle + 4);
+      extra = epoch + 1 < shifts.size() ? slots[epoch + 1] - shifts[epoch] : rng.below(16);
+      extra = ((extra % 16) + 16) % 16;
+      wait_until_cycle(window_start(target) + PERIOD + shifts[epoch] - 1);
+      #(core_period * fractions[epoch]);
+      from = core_cycle;
+      rst_obs_n = 0;
+      wait_until_cycle(from + reset_cycles + extra);
+      @(negedge core_clock);
+      rst_obs_n = 1;
+      log_config(ADDRESS_CONTROL, 0, from, core_cycle);
+
+      // the window completes with the words written before the reset, or is aborted
+      wait_core(40);
+      if (!window_settings(target, gain, offset, phase, delay)) fail("bench: settings moved inside a window");
+      expected = model.window_sum(reference_start(target, delay), observation_start(target), gain, offset);
+      if (target - longint'(passes) * PERIOD > window) begin
+        longint earlier = target - longint'(passes) * PERIOD;
+        if (!window_settings(earlier, gain, offset, phase, delay)) fail("bench: settings moved inside a window");
+        previous = int'(model.window_sum(reference_start(earlier, delay), observation_start(earlier), gain, offset));
+      end
+      ring_read(ADDRESS_RESIDUAL_SUM, value, accept);
+      if (longint'(value) == expected && value != previous) begin
+        completed++;
+      end else if (value == previous) begin
+        aborted++;
+      end else begin
+        fail($sformatf("RESIDUAL_SUM %0d after an observation reset in cycle %0d of the window at %0d: model %0d, or %0d if aborted",
+                       value, from + 1 - window_start(target), window_start(target), expected, previous));
+      end
+      previous = value;
+      expect_sticky(ALIGNMENT_LOST, CAPTURE_ABORTED | ALIGNMENT_LOST | FIFO_OVERFLOW | FIFO_UNDERFLOW,
+                    "observation reset at the end of a window");
+      read_expect(ADDRESS_CONTROL, 0, "CONTROL after an observation reset");
+      ring_write(ADDRESS_STATUS, ALIGNMENT_LOST);
+      ring_write(ADDRESS_CONTROL, CAL_ENABLE);
+    end
+    $display("observation resets: %0d windows completed, %0d aborted", completed, aborted);
+    if (completed == 0 || aborted == 0) fail("bench: the resets did not reach both sides of the window's end");
+  endtask
+
 endmodule
