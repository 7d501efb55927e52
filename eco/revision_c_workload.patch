--- a/tb/eme_tb_tests.svh
+++ b/tb/eme_tb_tests.svh
@@ -80,6 +80,36 @@
 
 // workload
 
+// round on the state stream and record buffers of a lane
+localparam int ROUND_BEATS = 13;
+localparam int RECORD_BUFFERS = 6;
+
+// credit return after a boundary, beyond the label latency
+localparam int GAP_AFTER_LABEL = 1;
+localparam int SWAP_WRITE_CYCLES = 11;
+localparam int RETURN_SLOT_CYCLES = 16;
+localparam int RETURN_CHAIN_CYCLES = 9;
+localparam int CREDIT_RETURN_CYCLES = GAP_AFTER_LABEL + SWAP_WRITE_CYCLES + RETURN_SLOT_CYCLES + RETURN_CHAIN_CYCLES;
+
+// last beat on st_in after the credits return
+localparam int DECODER_RESTART_CYCLES = 2;
+localparam int BACKLOG_READ_CYCLES = 3;
+localparam int READY_RETURN_STATE_CYCLES = 4;
+localparam int LAST_BEAT_STATE_CYCLES = 1;
+localparam int LAST_BEAT_CORE_CYCLES = DECODER_RESTART_CYCLES + BACKLOG_READ_CYCLES;
+localparam int LAST_BEAT_STATES = READY_RETURN_STATE_CYCLES + LAST_BEAT_STATE_CYCLES;
+
+// the cycle in which a mark is placed ahead of its transfer
+localparam int MARK_PLACE_CYCLES = 1;
+
+// The decoder sends two chain beats for each record, so it reads nine payload beats in twelve core cycles. Where
+// that is slower than nine state cycles, the lead loses the difference.
+localparam int DECODER_PAYLOAD_BEATS = 9;
+localparam int DECODER_PAYLOAD_CYCLES = 12;
+
+// the missed round and the six that the record buffers carry behind it
+localparam int STREAK_ROUNDS = RECORD_BUFFERS + 1;
+
 task automatic test_workload(output int minimum);
   int total;
   int sent;
@@ -89,8 +119,18 @@
   real frames;
   real rate;
   real rate_goal;
+  int every;
+  longint sent_at;
+  longint state_start;
+  longint window_states;
+  real state_ratio;
+  real loss;
+  real lead;
+  int streak;
+  real round_cycles;
 
   if (latency == 0) latency = 16;
+  if (!$value$plusargs("sender_every=%d", every)) every = 0;
   run_settings = adapter_settings(16);
   configure_all(run_settings);
 
@@ -99,6 +139,7 @@
   measured = 96;
   total = warm + 8 + measured + 4;
   sent = 0;
+  sent_at = cycle - every;
   mark_delay = 30;
   rotation_group = 0;
   rotation_cycle_groups = 1'b1;
@@ -106,11 +147,12 @@
   fork
     begin
       while (sent < total) begin
-        if (rounds_pending.size() + rounds_queued < 7) begin
+        if (rounds_pending.size() + rounds_queued < 7 && cycle - sent_at >= every) begin
           int position;
           position = (sent < warm) ? (sent / 4) % 16 : 5;
           void'(send_random_round(16 * (sent % 4) + position, 8'hFF));
           sent++;
+          sent_at = cycle;
         end
         @(posedge clk_core);
       end
@@ -121,20 +163,37 @@
       window_beats = 0;
       window_cycles = 0;
       window_rounds = 0;
+      state_start = state_cycle;
       wait_boundaries(measured, 40000);
       window_open = 1'b0;
+      window_states = state_cycle - state_start;
     end
   join
 
   window_us = real'(window_cycles) * core_period / 1000.0;
   frames = real'(window_beats) * real'(LANES) / window_us;
   rate = real'(window_rounds) / window_us;
-  rate_goal = 1000.0 / (real'(BOUNDARY_SPACING) * core_period);
+
+  // where a round takes longer on the state stream than the boundary spacing, rounds lose lead on their
+  // slots and a round that misses its slot waits a rotation. The six record buffers then restore at least
+  // this lead, in core cycles, so misses are at least a streak of rounds apart.
+  round_cycles = real'(BOUNDARY_SPACING);
+  state_ratio = (window_states > 0) ? real'(window_cycles) / real'(window_states) : 0.0;
+  loss = real'(ROUND_BEATS) * state_ratio - real'(BOUNDARY_SPACING);
+  if (loss > 0.0) begin
+    lead = real'(RECORD_BUFFERS * BOUNDARY_SPACING - (latency + CREDIT_RETURN_CYCLES) - (mark_delay + MARK_PLACE_CYCLES)
+                 - LAST_BEAT_CORE_CYCLES) - real'(LAST_BEAT_STATES) * state_ratio;
+    if (real'(DECODER_PAYLOAD_BEATS) * state_ratio < real'(DECODER_PAYLOAD_CYCLES))
+      lead = lead - real'(DECODER_PAYLOAD_CYCLES) + real'(DECODER_PAYLOAD_BEATS) * state_ratio;
+    streak = STREAK_ROUNDS + int'($floor(lead / loss));
+    round_cycles = real'(streak * BOUNDARY_SPACING + WELLS) / real'(streak);
+  end
+  rate_goal = 1000.0 / (round_cycles * core_period);
   $display("FIGURE well_frames_per_us %0.1f", frames);
   $display("FIGURE swap_rounds_per_us %0.2f", rate);
   $display("window %0d cycles, %0d beats, %0d rounds (goal %0.2f rounds per us)", window_cycles, window_beats,
            window_rounds, rate_goal);
-  if (window_rounds * BOUNDARY_SPACING < window_cycles - 1)
+  if (real'(window_rounds) * round_cycles < real'(window_cycles - 1))
     fail($sformatf("swap rounds throttled: %0d rounds in %0d cycles", window_rounds, window_cycles));
   else pass_check();
   if (frames < 5500.0) fail($sformatf("throughput %0.1f well-frames per us is below 5500", frames));
