--- a/tb/eme_tb.sv
+++ b/tb/eme_tb.sv
@@ -7,6 +7,7 @@
   localparam int RESET_NS = 10;
   localparam int QUIET_AFTER_RESET = 5;
   localparam int BOUNDARY_SPACING = 17;
+  localparam real DEFAULT_PERIOD = 1.1111;
 
   // front end rules and the ready guard of a waiting mark
   localparam int HEADER_TO_MARK = 5;
@@ -109,7 +110,7 @@
   initial begin
     clk_core = 1'b0;
     clk_state = 1'b0;
-    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.2987;
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = DEFAULT_PERIOD;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($urandom(seed));
@@ -244,12 +245,25 @@
   int unmatched_marks;
   longint boundary_cycles[$];
 
-  // throughput window
+  // throughput window, from one boundary to a later one
   bit window_open;
+  int window_from;
+  int window_to;
   longint window_start;
   longint window_beats;
   longint window_cycles;
   int window_rounds;
+  longint window_spacing_low;
+  longint window_spacing_high;
+  int window_model_words;
+  longint window_idle_cycles;
+
+  // marks that wait and cycles in which the guard holds an unmarked beat
+  int marks_waiting;
+  longint mark_wait_cycles;
+  longint guard_cycles;
+  int window_marks_waiting;
+  longint window_guard_cycles;
 
   // totals for the summary
   int model_words;
@@ -583,9 +597,20 @@
     boundaries = 0;
     unmatched_marks = 0;
     window_open = 1'b0;
+    window_from = -1;
+    window_to = -1;
     window_beats = 0;
     window_cycles = 0;
     window_rounds = 0;
+    window_spacing_low = 1000000;
+    window_spacing_high = 0;
+    window_model_words = 0;
+    window_idle_cycles = 0;
+    marks_waiting = 0;
+    mark_wait_cycles = 0;
+    guard_cycles = 0;
+    window_marks_waiting = 0;
+    window_guard_cycles = 0;
     model_words = 0;
     vector_phase_out = 1'b0;
     rounds_queued = 0;
@@ -822,11 +847,32 @@
           if (marked_must_miss)
             fail($sformatf("cycle %0d: marked beat of slot %0d took a boundary, expected ignored", cycle - 1,
                            marked_round_slot));
+          if (window_open) begin
+            window_rounds++;
+            if (cycle - 1 - last_boundary < window_spacing_low) window_spacing_low = cycle - 1 - last_boundary;
+            if (cycle - 1 - last_boundary > window_spacing_high) window_spacing_high = cycle - 1 - last_boundary;
+          end
           last_boundary = cycle - 1;
           boundaries++;
           bound_rounds.push_back(r.id);
           boundary_cycles.push_back(cycle - 1);
-          if (window_open) window_rounds++;
+
+          // the window runs from the edge of one boundary to the edge of a later one
+          if (window_open && boundaries == window_to) begin
+            window_open = 1'b0;
+            window_cycles = cycle - 1 - window_start;
+          end
+          if (boundaries == window_from) begin
+            window_open = 1'b1;
+            window_start = cycle - 1;
+            window_beats = 0;
+            window_rounds = 0;
+            window_model_words = 0;
+            window_idle_cycles = 0;
+            window_marks_waiting = 0;
+            window_guard_cycles = 0;
+            for (int i = 0; i < LANES; i++) window_lane_beats[i] = 0;
+          end
           top_counters[ROUNDS_DONE].confirm();
           if (fill_on_boundary) begin
             fill_until = cycle + latency + fill_length;
@@ -871,6 +917,10 @@
       end else begin
         guard_low_cycles++;
         if (cycle - last_boundary < guard_gap_seen) guard_gap_seen = cycle - last_boundary;
+        if (smp_tvalid && beat_now_valid && beat_now.mark == 0) begin
+          guard_cycles++;
+          if (window_open) window_guard_cycles++;
+        end
         if (unmarked_waiting) fail($sformatf("cycle %0d: unmarked beat offered with smp_tready low was not taken", cycle));
         else pass_check();
       end
@@ -896,6 +946,11 @@
         marked_transfer = 1'b1;
         marked_taken = cycle;
         unmarked_beats = 0;
+        if (cycle > marked_offered) begin
+          marks_waiting++;
+          mark_wait_cycles += cycle - marked_offered;
+          if (window_open) window_marks_waiting++;
+        end
       end else begin
         unmarked_beats++;
       end
@@ -918,8 +973,8 @@
         lanes[i].sample(s, beat_now.x0[i], beat_now.x1[i]);
       end
     end
-    if (window_open) window_cycles++;
     unmarked_waiting = smp_tvalid && beat_now_valid && smp_tready === 1'b0 && rst_core_n && beat_now.mark == 0;
+    if (window_open && !smp_tvalid) window_idle_cycles++;
 
     // labels taken at this edge
     for (int i = 0; i < lane_count; i++) begin
@@ -962,6 +1017,7 @@
           else begin
             pass_check();
             model_words++;
+            if (window_open) window_model_words++;
             if (w.taken >= 0 && cycle - 1 - w.taken > label_latency_max) label_latency_max = cycle - 1 - w.taken;
           end
         end else if (!words_quiet) begin
@@ -1652,14 +1708,26 @@
   // resets
   // A reset edge in the same time step as a clock edge has no defined order in zero-delay simulation, so both ends of
   // a reset are kept 20 ps or more from the edges of both clocks.
-  function automatic bit off_edges(real t);
+  // The periods are taken from the last edges, because a simulator that rounds half periods to 1 ps runs the state
+  // clock at 1.500 ns, and 25 cycles ahead its edge is then 20 ps from where the nominal period puts it.
+  function automatic real edge_clearance(real t);
     real c;
     real d;
+    real tc;
+    real ts;
+    tc = (core_edge_before > 0.0) ? core_edge_time - core_edge_before : core_period;
+    ts = (state_edge_before > 0.0) ? state_edge_time - state_edge_before : STATE_PERIOD;
     c = t - core_edge_time;
-    c = c - core_period * $floor(c / core_period);
+    c = c - tc * $floor(c / tc);
+    if (tc - c < c) c = tc - c;
     d = t - state_edge_time;
-    d = d - STATE_PERIOD * $floor(d / STATE_PERIOD);
-    return c > 0.02 && core_period - c > 0.02 && d > 0.02 && STATE_PERIOD - d > 0.02;
+    d = d - ts * $floor(d / ts);
+    if (ts - d < d) d = ts - d;
+    return (c < d) ? c : d;
+  endfunction
+
+  function automatic bit off_edges(real t);
+    return edge_clearance(t) > 0.02;
   endfunction
 
   task automatic reset_clear(real length_ns);
--- a/tb/eme_tb_tests.svh
+++ b/tb/eme_tb_tests.svh
@@ -85,76 +85,187 @@
 
 // workload
 
+// The host swaps slots 17 apart, so that each marked slot comes 17 beats after the one before, and a front end that
+// marks at the earliest point of rules 1 to 3 then takes one boundary every 18 cycles at any W.
+localparam int SLOT_STEP = 17;
+localparam int ROUND_CYCLES = 18;
+localparam int WINDOW_AFTER = 16;
+localparam int MEASURED_ROUNDS = 160;
+localparam int FIRST_SLOT_LEAD = 8;
+localparam int SECOND_REQUEST_BOUNDARY = 12;
+
+// revision F table at L = 16, W = 64
+localparam real TABLE_ROUNDS_PER_US = 50.00;
+localparam real TABLE_FRAMES_PER_US = 6800.0;
+localparam real TABLE_IDLE_PERCENT = 5.56;
+
+// a figure of the table, rounded as the table gives it (scale 100 for two places)
+function automatic bit table_figure(real value, real figure, real scale);
+  return $rtoi(value * scale + 0.5) == $rtoi(figure * scale + 0.5);
+endfunction
+
 task automatic test_workload(output int minimum);
   int total;
   int sent;
-  int warm;
-  int measured;
+  int first_slot;
+  int first_id;
+  int first_bound;
+  int requests;
+  int status_base;
+  int request_ids[2];
+  int request_bounds[2];
+  int boundary_base;
+  int waited;
+  longint header_edges;
+  longint first_edges;
+  longint first_wait;
+  longint first_offered;
   real window_us;
   real frames;
   real rate;
-  real rate_goal;
   real share;
   real lane_share;
+  real stream_edges;
 
   if (latency == 0) latency = 16;
   run_settings = adapter_settings(16);
   configure_all(run_settings);
-
-  // every slot is loaded once, then rounds go at the full rate
-  warm = WELLS;
-  measured = 96;
-  total = warm + 8 + measured + 4;
-  sent = 0;
   // the front end marks at the earliest point its rules allow, or a fixed delay after the round's last beat
   if ($value$plusargs("mark_delay=%d", mark_delay)) mark_rule = MARK_DELAY;
+
+  // a beat in every cycle, the groups in ascending order
   rotation_group = 0;
   rotation_cycle_groups = 1'b1;
   rotations_left = 1000000;
+  core_cycles(40);
+
+  // The top's status record holds the return chain for 16 cycles, and under load the credits that this holds back
+  // stall st_in long enough to cost a boundary, so the top is asked only before the rounds start. The second request
+  // asks every lane under load, and its records drain behind the rounds' packets.
+  status_base = status_records;
+  request_ids[0] = send_status(8'hFF, 1'b1);
+  request_bounds[0] = boundaries;
+  requests = 1;
+  waited = 0;
+  while (status_records < status_base + LANES + 1 && waited < 2000) begin
+    @(posedge clk_core);
+    waited++;
+  end
+
+  // the first slot comes a few beats after rule 1 allows its mark, so that the mark waits for its round
+  first_slot = (beat_now.slot + FIRST_SLOT_LEAD) % WELLS;
+  first_id = -1;
+  first_offered = -1;
+  boundary_base = boundaries;
+  window_from = boundary_base + WINDOW_AFTER;
+  window_to = window_from + MEASURED_ROUNDS;
+  total = WINDOW_AFTER + MEASURED_ROUNDS + 8;
+  sent = 0;
   fork
     begin
       while (sent < total) begin
-        if (rounds_pending.size() + rounds_queued < 7) begin
-          int position;
-          position = (sent < warm) ? (sent / GROUPS) % 16 : 5;
-          void'(send_random_round(16 * (sent % GROUPS) + position, 8'hFF));
+        // rounds back to back, so that st_in never waits for the host
+        if (send_queue.size() < 2) begin
+          int id;
+          id = send_random_round((first_slot + SLOT_STEP * sent) % WELLS, 8'hFF);
+          if (sent == 0) first_id = id;
           sent++;
         end
+        if (requests == 1 && boundaries >= boundary_base + SECOND_REQUEST_BOUNDARY &&
+            status_records >= status_base + LANES + 1) begin
+          request_ids[1] = send_status(8'hFF, 1'b0);
+          request_bounds[1] = boundaries;
+          requests = 2;
+        end
+        if (first_offered < 0 && first_id >= 0 && mark_outstanding && marked_round_slot == first_slot)
+          first_offered = marked_offered;
         @(posedge clk_core);
       end
     end
     begin
-      wait_boundaries(warm + 8, 40000);
-      window_open = 1'b1;
-      window_beats = 0;
-      window_cycles = 0;
-      window_rounds = 0;
-      wait_boundaries(measured, 40000);
-      window_open = 1'b0;
+      waited = 0;
+      while (boundaries < window_to && waited < 40000) begin
+        @(posedge clk_core);
+        waited++;
+      end
+      if (boundaries < window_to) fail($sformatf("boundary %0d of %0d not reached in 40000 cycles", boundaries, window_to));
     end
   join
 
+  // the window
   window_us = real'(window_cycles) * core_period / 1000.0;
+  if (window_us <= 0.0) window_us = 1.0;
   frames = real'(window_beats) * real'(LANES) / window_us;
   rate = real'(window_rounds) / window_us;
-  rate_goal = 1000.0 / (real'(BOUNDARY_SPACING) * core_period);
   share = 0.0;
   for (int i = 0; i < lane_count; i++) begin
     lane_share = 100.0 * real'(window_cycles - window_lane_beats[i]) / real'(window_cycles);
     if (lane_share > share) share = lane_share;
   end
+
+  // the first round, from its last beat on st_in to its boundary
+  first_bound = -1;
+  foreach (bound_rounds[k]) if (first_bound < 0 && bound_rounds[k] == first_id) first_bound = k;
+  header_edges = packets[first_id].complete - packets[first_id].started;
+  first_edges = (first_bound >= 0) ? boundary_cycles[first_bound] - packets[first_id].complete : -1;
+  first_wait = (first_bound >= 0) ? boundary_cycles[first_bound] - (packets[first_id].started + HEADER_TO_MARK) : -1;
+
   $display("FIGURE well_frames_per_us %0.1f", frames);
   $display("FIGURE swap_rounds_per_us %0.2f", rate);
   $display("FIGURE swap_cycle_percent %0.2f", share);
   $display("FIGURE marks_unmatched %0d", unmatched_marks);
   $display("FIGURE label_to_model_cycles %0d", label_latency_max);
+  $display("FIGURE boundary_spacing_min_cycles %0d", window_spacing_low);
+  $display("FIGURE boundary_spacing_max_cycles %0d", window_spacing_high);
+  $display("FIGURE marks_waiting %0d", marks_waiting);
+  $display("FIGURE marks_waiting_window %0d", window_marks_waiting);
+  $display("FIGURE mark_wait_cycles %0d", mark_wait_cycles);
+  $display("FIGURE guard_cycles %0d", guard_cycles);
+  $display("FIGURE guard_cycles_window %0d", window_guard_cycles);
+  $display("FIGURE first_round_edges %0d", first_edges);
+  $display("FIGURE first_mark_wait_cycles %0d", first_wait);
   if (mark_rule == MARK_DELAY) $display("front end marks %0d cycles after a round's last beat", mark_delay);
-  else $display("front end marks from the %0dth core cycle after a round's header", HEADER_TO_MARK);
-  $display("window %0d cycles, %0d beats, %0d rounds (goal %0.2f rounds per us)", window_cycles, window_beats,
-           window_rounds, rate_goal);
-  if (window_rounds * BOUNDARY_SPACING < window_cycles - 1)
-    fail($sformatf("swap rounds throttled: %0d rounds in %0d cycles", window_rounds, window_cycles));
+  else $display("front end marks from the %0dth core cycle after a round's header, slots %0d apart from slot %0d",
+                HEADER_TO_MARK, SLOT_STEP, first_slot);
+  $display("window from boundary %0d to %0d: %0d cycles, %0d beats, %0d rounds, %0d model words", WINDOW_AFTER,
+           WINDOW_AFTER + MEASURED_ROUNDS, window_cycles, window_beats, window_rounds, window_model_words);
+  for (int k = 0; k < requests; k++)
+    $display("status request %0d taken on st_in after core edge %0d, at boundary %0d", k + 1,
+             packets[request_ids[k]].complete, request_bounds[k] - boundary_base);
+  $display("first round: header after core edge %0d, last beat after edge %0d, mark offered at edge %0d, boundary at edge %0d (%0d after the last beat, %0d after the earliest point of rule 1)",
+           packets[first_id].started, packets[first_id].complete, first_offered,
+           (first_bound >= 0) ? boundary_cycles[first_bound] : -1, first_edges, first_wait);
+
+  // one boundary every 18 cycles, 17 beats between them
+  if (window_rounds != MEASURED_ROUNDS || window_spacing_low != ROUND_CYCLES || window_spacing_high != ROUND_CYCLES)
+    fail($sformatf("boundaries %0d to %0d cycles apart in the window, %0d rounds, expected every %0d cycles",
+                   window_spacing_low, window_spacing_high, window_rounds, ROUND_CYCLES));
+  else pass_check();
+  for (int i = 0; i < lane_count; i++) begin
+    if (window_lane_beats[i] != longint'(ROUND_CYCLES - 1) * window_rounds)
+      fail($sformatf("lane %0d took %0d samples in %0d rounds, expected %0d a round", i, window_lane_beats[i],
+                     window_rounds, ROUND_CYCLES - 1));
+    else pass_check();
+  end
+  if (!table_figure(rate, TABLE_ROUNDS_PER_US, 100.0))
+    fail($sformatf("%0.2f rounds per us, expected %0.2f", rate, TABLE_ROUNDS_PER_US));
+  else pass_check();
+  if (!table_figure(frames, TABLE_FRAMES_PER_US, 1.0))
+    fail($sformatf("%0.1f well-frames per us, expected %0.0f", frames, TABLE_FRAMES_PER_US));
+  else pass_check();
+  if (!table_figure(share, TABLE_IDLE_PERCENT, 100.0))
+    fail($sformatf("%0.2f%% of a lane's cycles without a sample, expected %0.2f%%", share, TABLE_IDLE_PERCENT));
+  else pass_check();
+  if (window_marks_waiting != 0 || window_guard_cycles != 0)
+    fail($sformatf("%0d marks waited and the guard held the stream in %0d cycles in the window", window_marks_waiting,
+                   window_guard_cycles));
+  else pass_check();
+  if (window_idle_cycles != 0) fail($sformatf("no sample beat offered in %0d cycles of the window", window_idle_cycles));
   else pass_check();
+  if (window_model_words == 0) fail("no model word in the window");
+  else pass_check();
+
+  // the requirements' floor
   if (frames < 5500.0) fail($sformatf("throughput %0.1f well-frames per us is below 5500", frames));
   else pass_check();
   if (share >= 10.0) fail($sformatf("swaps take %0.2f%% of a lane's cycles, 10%% or more", share));
@@ -164,9 +275,38 @@
   if (label_latency_max > 13) fail($sformatf("label-to-model latency of %0d cycles, above 13", label_latency_max));
   else pass_check();
 
+  // both status requests ahead of the window, and answered
+  if (requests != 2 || packets[request_ids[0]].complete < 0 || packets[request_ids[1]].complete < 0 ||
+      packets[request_ids[1]].complete >= window_start)
+    fail($sformatf("%0d status requests taken on st_in before the window", requests));
+  else pass_check();
+
+  // The waiting mark is taken at the fifteenth core edge after the round's last beat, which comes 12 state cycles
+  // after its header, so the wait from the earliest point of rule 1 is that time in core edges plus ten.
+  stream_edges = 12.0 * STATE_PERIOD / core_period;
+  if (first_bound < 0 || first_offered < 0 || first_offered >= boundary_cycles[first_bound])
+    fail($sformatf("first round: its mark offered at edge %0d did not wait", first_offered));
+  else pass_check();
+  if (first_offered >= 0 && first_offered < packets[first_id].started + HEADER_TO_MARK)
+    fail($sformatf("first round: mark offered at edge %0d, before rule 1 allows", first_offered));
+  else pass_check();
+  if (first_edges != 15)
+    fail($sformatf("first round: boundary at core edge %0d after the round's last beat, expected the fifteenth",
+                   first_edges));
+  else pass_check();
+  if (header_edges < $floor(stream_edges) || header_edges > $ceil(stream_edges) ||
+      first_wait != header_edges + 15 - HEADER_TO_MARK)
+    fail($sformatf("first round: header to last beat %0d core edges, mark wait %0d cycles from rule 1, expected %0d to %0d",
+                   header_edges, first_wait, $rtoi($floor(stream_edges)) + 10, $rtoi($ceil(stream_edges)) + 10));
+  else pass_check();
+
   // the groups go on in ascending order, since a jump back can lose a sample word at W = 48
   rotate_until_rounds(rotation_group, 1'b1, 4000);
   quiesce("workload");
+  if (status_records < status_base + 2 * LANES + 1)
+    fail($sformatf("%0d of the %0d status records of the two requests returned", status_records - status_base,
+                   2 * LANES + 1));
+  else pass_check();
   check_status("workload");
   minimum = (WELLS < 64) ? 15000 : 20000;
 endtask
@@ -2665,6 +2805,8 @@
 localparam int KIND_CORE_RESET = 1;
 localparam int KIND_BOTH_RESETS = 2;
 localparam int SWEEP_WINDOW = 30;
+// two edges past the commit beat, which goes out at core edge 21 after the header
+localparam int SWEEP_LAST = 23;
 
 typedef struct {
   int offset;
@@ -2760,12 +2902,27 @@
   id = send_random_round(slot, mask);
 endtask
 
-// the fall moved by up to 20 ps inside its sixteenth, so that neither end of the reset meets a clock edge
+// the fall moved by up to 20 ps inside its sixteenth, so that neither end of the reset meets a clock edge, and where
+// no shift keeps 20 ps from every edge, the one that keeps farthest
 function automatic real place_fall(real t);
-  real shifts[5];
-  shifts = '{0.0, 0.01, -0.01, 0.02, -0.02};
+  real shifts[9];
+  real best;
+  real best_clearance;
+  shifts = '{0.0, 0.01, -0.01, 0.02, -0.02, 0.005, -0.005, 0.015, -0.015};
   foreach (shifts[k]) if (off_edges(t + shifts[k]) && off_edges(t + shifts[k] + real'(RESET_NS))) return t + shifts[k];
-  return t;
+  best = t;
+  best_clearance = -1.0;
+  foreach (shifts[k]) begin
+    real clearance;
+    clearance = edge_clearance(t + shifts[k]);
+    if (edge_clearance(t + shifts[k] + real'(RESET_NS)) < clearance)
+      clearance = edge_clearance(t + shifts[k] + real'(RESET_NS));
+    if (clearance > best_clearance) begin
+      best = t + shifts[k];
+      best_clearance = clearance;
+    end
+  end
+  return best;
 endfunction
 
 task automatic pulse_reset(int which, real fall);
@@ -2852,6 +3009,9 @@
       return;
     end
   end
+  // a swap's outgoing records exist only once its gap has come, and a record packet still on st_out would be cut by
+  // the next pass's reset
+  wait_until_idle(what, 3000);
   wait_records(what, 3000);
   core_cycles(4);
 endtask
@@ -3384,7 +3544,7 @@
 task automatic test_reset_reads(output int minimum);
   resets_sequence(minimum);
   load_for_resets();
-  decoder_sweep(KIND_STATE_RESET, 22);
-  decoder_sweep(KIND_CORE_RESET, 22);
+  decoder_sweep(KIND_STATE_RESET, SWEEP_LAST);
+  decoder_sweep(KIND_CORE_RESET, SWEEP_LAST);
   minimum = minimum + 2000;
 endtask
