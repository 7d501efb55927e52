--- a/tb/eme_tb.sv
+++ b/tb/eme_tb.sv
@@ -89,6 +89,9 @@
   int failures;
   int checks;
   string first_failure;
+  string own_failure;
+  int model_faults;
+  int failures_before_port;
 
   // scoreboard
   int lane_count = LANES;
@@ -105,6 +108,12 @@
     checks++;
   endfunction
 
+  // a failure of the run's own check, which the verdict names ahead of the scoreboard's
+  function automatic void fail_check(string message);
+    if (own_failure == "") own_failure = message;
+    fail(message);
+  endfunction
+
   // clocks
   initial begin
     clk_core = 1'b0;
@@ -256,6 +265,7 @@
 
   // outbound expectations
   outgoing_t expect_records[$];
+  outgoing_t records_arrived[$];
   bit expect_optional[$];
   longint packets_received;
   longint packets_since_reset;
@@ -933,6 +943,7 @@
     collect_outgoing();
 
     // model port, judged in a core reset up to edge k + 1
+    failures_before_port = failures;
     for (int i = 0; i < lane_count; i++) begin
       logic valid;
       bit words_quiet;
@@ -972,6 +983,7 @@
         fail($sformatf("cycle %0d lane %0d: mdl_valid unknown", cycle, i));
       end
     end
+    model_faults += failures - failures_before_port;
     for (int i = 0; i < lane_count; i++) begin
       if (lanes[i].errors > 0) begin
         fail($sformatf("lane %0d scoreboard: %s", i, lanes[i].last_error));
@@ -1485,6 +1497,14 @@
 
   function automatic void take_well_record(int lane, int slot, logic [383:0] r);
     int first;
+    outgoing_t arrival;
+    arrival.lane = lane;
+    arrival.slot = slot;
+    arrival.record = r;
+    arrival.swap_number = -1;
+    arrival.loaded = '0;
+    records_arrived.push_back(arrival);
+
     // Records of empty slots are all zeros, so one that arrives is credited to a swap still awaited before one that
     // may have been lost.
     first = 0;
@@ -1814,6 +1834,8 @@
     limit = 80000.0;
     if ($value$plusargs("test=%s", name) && name == "recovery") limit = 400000.0;
     if ($value$plusargs("test=%s", name) && (name == "resets" || name == "reset_reads")) limit = 400000.0;
+    if ($value$plusargs("test=%s", name) && (name == "swap_merge" || name == "pair_forward" || name == "group_order"))
+      limit = 400000.0;
     #(limit);
     if (failures > 0) $display("BENCH FAIL watchdog: run %s did not finish, after %s", test_name, first_failure);
     else $display("BENCH FAIL watchdog: run %s did not finish", test_name);
@@ -1912,7 +1934,7 @@
                guard_gap_seen);
     if (ready_rise_latest > 0)
       $display("st_in_tready high by clk_state edge %0d after every reset ended", ready_rise_latest);
-    if (failures > 0) $display("BENCH FAIL %s: %s", test_name, first_failure);
+    if (failures > 0) $display("BENCH FAIL %s: %s", test_name, (own_failure != "") ? own_failure : first_failure);
     else if (checks < minimum) $display("BENCH FAIL %s: only %0d checks ran, %0d needed", test_name, checks, minimum);
     else $display("BENCH PASS");
     $finish(0);
@@ -1954,6 +1976,33 @@
       test_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "swap_merge") begin
+      test_known = 1'b1;
+      test_swap_merge(test_minimum);
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "pair_forward") begin
+      test_known = 1'b1;
+      test_pair_forward(test_minimum);
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "group_order") begin
+      test_known = 1'b1;
+      test_group_order(test_minimum);
+      test_done = 1'b1;
+    end
+  end
 
   always @(posedge clk_core) begin
     core_edge_before = core_edge_time;
--- a/tb/eme_tb_pkg.sv
+++ b/tb/eme_tb_pkg.sv
@@ -606,7 +606,8 @@
       bit full;
       bit in_pending;
       pair = slot / 2;
-      in_pending = pending_valid && (pending_slot / 2 == pair);
+      // only an even slot's sample waits in the pair register, and its partner's frames are all in the store
+      in_pending = pending_valid && pending_slot == slot;
       next = (pair_index[pair] + (in_pending ? 1 : 0)) % 64;
       count = (next - base[slot] + 64) % 64;
       full = (written[slot] + (in_pending ? 1 : 0)) >= 32;
@@ -615,12 +616,8 @@
       distance = (newest - frame + 64) % 64;
       if (full ? (distance >= 32) : (distance >= count)) return 1'b0;
       index = (base[slot] + frame) % 64;
-      if (in_pending && index == pair_index[pair]) begin
-        if (slot % 2 == 0) e = pending_entry;
-        else return 1'b0;
-      end else begin
-        e = store[pair][index % 32][slot % 2];
-      end
+      if (in_pending && index == pair_index[pair]) e = pending_entry;
+      else e = store[pair][index % 32][slot % 2];
       return e.valid && (e.residency == residency[slot]) && (e.frame_bit == frame[5]);
     endfunction
 
--- a/tb/eme_tb_tests.svh
+++ b/tb/eme_tb_tests.svh
@@ -268,7 +268,13 @@
   for (int d = 0; d <= 12; d++) begin
     int earlier;
     void'(send_random_round(slot, 8'hFF));
-    while (rounds_pending.size() == 0 || cycle - rounds_pending[0].complete < 150) @(posedge clk_core);
+    // the queue's head is read only once it exists, which the coverage build needs
+    forever begin
+      if (rounds_pending.size() > 0) begin
+        if (cycle - rounds_pending[0].complete >= 150) break;
+      end
+      @(posedge clk_core);
+    end
     earlier = boundaries;
     fill_on_boundary = (d > 0);
     fill_length = d - 1;
@@ -2659,6 +2665,449 @@
   minimum = minimum + 400;
 endtask
 
+// every slot loaded, with consecutive rounds a group apart so that the groups run in ascending order
+task automatic load_every_slot(string what);
+  int sent;
+  int waited;
+  int first_group;
+  sent = 0;
+  waited = 0;
+  first_group = (last_group + 1) % GROUPS;
+  rotation_group = first_group;
+  rotation_cycle_groups = 1'b1;
+  rotations_left = 1000000;
+  while (sent < WELLS) begin
+    if (rounds_pending.size() + rounds_queued < 7) begin
+      void'(send_random_round(16 * ((first_group + sent) % GROUPS) + (sent / GROUPS) % 16, 8'hFF));
+      sent++;
+    end
+    @(posedge clk_core);
+    waited++;
+    if (waited > 40 * WELLS) begin
+      fail($sformatf("%s: %0d of %0d rounds sent in %0d cycles", what, sent, WELLS, waited));
+      break;
+    end
+  end
+  rotate_until_rounds(rotation_group, 1'b1, 4000);
+
+  // a slot swapped near the end takes its new well's first sample, after which its labels are no longer stale
+  run_rotations(rotation_group, GROUPS, 1'b1);
+  last_group = (rotation_group + GROUPS - 1) % GROUPS;
+  beats_since_mark = 0;
+  quiesce(what);
+endtask
+
+// the lanes' status records, with the counter changes since the last ones
+task automatic lane_counts(string what, output int change[LANES][LANE_COUNTERS]);
+  logic [383:0] previous[LANES];
+  previous = lane_status_value;
+  check_status(what);
+  for (int i = 0; i < lane_count; i++)
+    for (int c = 0; c < LANE_COUNTERS; c++) change[i][c] = status_field(lane_status_value[i], c) - status_field(previous[i], c);
+endtask
+
+// swap_merge: a swap that waits for a gap is forced by a second boundary of its slot, and the second swap reads the
+// slot L + 1 cycles after that boundary, up to L = 10 while the forced swap's write is still on its way
+
+function automatic beat_t merge_beat(int slot, bit labelled);
+  beat_t b;
+  b = random_beat(slot);
+  if (!labelled) for (int i = 0; i < lane_count; i++) b.state[i] = 5;
+  return b;
+endfunction
+
+function automatic beat_t merge_mark(int slot, bit labelled);
+  beat_t b;
+  b = merge_beat(slot, labelled);
+  b.mark_kind = MARK_TARGET;
+  b.mark_mask = 8'hFF;
+  b.mark_expect = EXPECT_BOUND;
+  return b;
+endfunction
+
+// the old well's own label in the first group and its marked label
+localparam int MERGE_LABELS = 2;
+localparam logic [383:0] DRIFT_FIELDS = {32'hFFFFFFFF, 160'd0, 32'hFFFFFFFF, 160'd0};
+
+function automatic bit listed(int value, int list[$]);
+  foreach (list[k]) if (list[k] == value) return 1'b1;
+  return 1'b0;
+endfunction
+
+// a channel's forgetting factor and drift counts, with the exceed count at most the window count and no field equal
+// to a value of its list
+function automatic logic [31:0] merge_drift(config_t c, int factors[$], int windows[$], int exceeds[$]);
+  int choices[$];
+  int counts[$];
+  int pick;
+  logic [31:0] drift;
+  for (int f = int'(c.ff_min); f <= int'(c.ff_max); f++) if (!listed(f, factors)) choices.push_back(f);
+  for (int wc = 0; wc < int'(c.window); wc++)
+    for (int xc = 0; xc <= wc; xc++)
+      if (!listed(wc, windows) && !listed(xc, exceeds)) counts.push_back(4096 * wc + xc);
+  pick = counts[$urandom_range(counts.size() - 1)];
+  drift[7:0] = 8'(choices[$urandom_range(choices.size() - 1)]);
+  drift[19:8] = 12'(pick / 4096);
+  drift[31:20] = 12'(pick % 4096);
+  return drift;
+endfunction
+
+// The two rounds' records differ in every field of every channel. The first round's forgetting factors and drift
+// counts also stay clear of every value that the old well's record can reach with its last labels, because up to
+// L = 10 the second swap's read returns that record.
+function automatic void merge_records(int slot, output logic [383:0] first[LANES], output logic [383:0] second[LANES]);
+  for (int i = 0; i < lane_count; i++) begin
+    config_t c;
+    c = lanes[i].settings;
+    first[i] = stream_builder::random_record(c);
+    second[i] = stream_builder::random_record(c);
+    for (int ch = 0; ch < 2; ch++) begin
+      logic [191:0] old;
+      logic [31:0] drift;
+      int factors[$];
+      int windows[$];
+      int exceeds[$];
+
+      // each label ends at most one window, which moves f by one step and counts again from 0
+      old = lanes[i].record[slot][192*ch +: 192];
+      for (int k = -MERGE_LABELS * int'(c.step); k <= MERGE_LABELS * int'(c.step); k++)
+        factors.push_back(int'(old[167:160]) + k);
+      for (int k = 0; k <= MERGE_LABELS; k++) begin
+        windows.push_back((int'(old[179:168]) + k) % int'(c.window));
+        exceeds.push_back(int'(old[191:180]) + k);
+        if (k < MERGE_LABELS && int'(old[179:168]) + MERGE_LABELS >= int'(c.window)) exceeds.push_back(k);
+      end
+      drift = merge_drift(c, factors, windows, exceeds);
+      first[i][192*ch+160 +: 32] = drift;
+
+      factors = '{int'(drift[7:0])};
+      windows = '{int'(drift[19:8])};
+      exceeds = '{int'(drift[31:20])};
+      second[i][192*ch+160 +: 32] = merge_drift(c, factors, windows, exceeds);
+      for (int k = 0; k < 10; k++)
+        if (second[i][192*ch+16*k +: 16] == first[i][192*ch+16*k +: 16]) second[i][192*ch+16*k] ^= 1'b1;
+    end
+  end
+endfunction
+
+// the forgetting factors and drift counts in which a record differs from the expected one
+function automatic string drift_mismatch(logic [383:0] record, logic [383:0] expected);
+  string text;
+  text = "";
+  for (int ch = 0; ch < 2; ch++) begin
+    logic [31:0] got;
+    logic [31:0] want;
+    got = record[192*ch+160 +: 32];
+    want = expected[192*ch+160 +: 32];
+    if (got[7:0] !== want[7:0])
+      text = {text, (text == "") ? "" : ", ",
+              $sformatf("channel %0d forgetting factor %0d in place of %0d", ch, got[7:0], want[7:0])};
+    if (got[31:8] !== want[31:8])
+      text = {text, (text == "") ? "" : ", ",
+              $sformatf("channel %0d drift counts %0d and %0d in place of %0d and %0d", ch, got[19:8], got[31:20],
+                        want[19:8], want[31:20])};
+  end
+  return text;
+endfunction
+
+task automatic merge_case(int slot);
+  string what;
+  int group;
+  int first;
+  int second;
+  int arrived;
+  int earlier;
+  bit waiting;
+  logic [383:0] written[LANES];
+  logic [383:0] written_next[LANES];
+
+  what = $sformatf("swap_merge: L %0d, slot %0d", latency, slot);
+  group = slot / 16;
+  quiesce(what);
+  merge_records(slot, written, written_next);
+  first = send_round(slot, 8'hFF, written);
+  second = send_round(slot, 8'hFF, written_next);
+  wait_round_committed(what, first);
+  wait_round_committed(what, second);
+  arrived = records_arrived.size();
+  earlier = boundaries;
+
+  // The labels of the other slots carry an invalid state from the first boundary to the second, and the fill
+  // covers the first swap's gap, so the first swap waits and the cycle in which it is forced needs no timing.
+  auto_mark = 1'b0;
+  fill_on_boundary = 1'b1;
+  fill_length = BOUNDARY_SPACING - 1;
+  for (int s = 16 * group; s < 16 * group + 16; s++) beat_queue.push_back(merge_beat(s, 1'b1));
+  for (int s = 16 * group; s < slot; s++) beat_queue.push_back(merge_beat(s, 1'b1));
+  beat_queue.push_back(merge_mark(slot, 1'b1));
+  for (int k = 1; k < 16; k++) beat_queue.push_back(merge_beat(16 * group + (slot % 16 + k) % 16, 1'b0));
+
+  // The new well's only label comes L cycles after the second boundary. Up to L = 9 it is a collision with the forced
+  // swap whichever cycle the boundary reaches the lane in, and later it could be accepted, so from L = 10 it carries
+  // an invalid state and the record that the first swap wrote comes back unchanged.
+  beat_queue.push_back(merge_mark(slot, latency <= COLLISION_CYCLES));
+  for (int k = 1; k < 48; k++) beat_queue.push_back(merge_beat(16 * group + (slot % 16 + k) % 16, 1'b1));
+  last_group = group;
+
+  wait_boundaries(1, 2000);
+  while (cycle < last_boundary + BOUNDARY_SPACING - 1) @(posedge clk_core);
+  #0.01;
+  waiting = 1'b1;
+  for (int i = 0; i < lane_count; i++) if (!lanes[i].swap_pending || lanes[i].swap_slot != slot) waiting = 1'b0;
+  if (!waiting) fail_check($sformatf("%s: the first swap found a gap before the second boundary", what));
+  wait_boundaries(1, 200);
+  if (boundaries != earlier + 2 || last_boundary - boundary_cycles[boundary_cycles.size() - 2] != BOUNDARY_SPACING)
+    fail_check($sformatf("%s: %0d boundaries, expected two %0d cycles apart", what, boundaries - earlier,
+                         BOUNDARY_SPACING));
+  quiesce(what);
+  auto_mark = 1'b1;
+
+  // each lane returns the old well's record from the first swap, then the record that the first swap wrote
+  for (int i = 0; i < lane_count; i++) begin
+    logic [383:0] returned[$];
+    for (int k = arrived; k < records_arrived.size(); k++)
+      if (records_arrived[k].lane == i && records_arrived[k].slot == slot) returned.push_back(records_arrived[k].record);
+    if (returned.size() != 2)
+      fail_check($sformatf("%s, lane %0d: %0d outgoing records, expected 2", what, i, returned.size()));
+    else if (returned[1] === written[i]) pass_check();
+    else begin
+      if (returned[1] === returned[0])
+        fail_check($sformatf("%s, lane %0d: the second swap returned the first swap's outgoing record again, not the record that the first swap wrote",
+                             what, i));
+      else if ((returned[1] & ~DRIFT_FIELDS) === (written[i] & ~DRIFT_FIELDS)) begin
+        string source;
+        source = "";
+        if ((returned[1] & DRIFT_FIELDS) === (written_next[i] & DRIFT_FIELDS)) source = " (the second round's)";
+        else if ((returned[1] & DRIFT_FIELDS) === (returned[0] & DRIFT_FIELDS)) source = " (the old well's)";
+        fail_check($sformatf("%s, lane %0d: the second swap returned the record that the first swap wrote with other drift fields: %s%s",
+                             what, i, drift_mismatch(returned[1], written[i]), source));
+      end else
+        fail_check($sformatf("%s, lane %0d: the second swap returned %h, not the record %h that the first swap wrote",
+                             what, i, returned[1], written[i]));
+
+      // the record that did not come is given up, so that the next cases are judged alone
+      for (int k = expect_records.size() - 1; k >= 0; k--)
+        if (expect_records[k].lane == i && expect_records[k].slot == slot && expect_records[k].record === written[i]) begin
+          expect_records.delete(k);
+          expect_optional.delete(k);
+        end
+    end
+  end
+endtask
+
+task automatic test_swap_merge(output int minimum);
+  int offsets[3];
+  minimum = 1500;
+  latency = 4;
+  run_settings = adapter_settings(8);
+  configure_all(run_settings);
+  load_every_slot("swap_merge load");
+
+  // The first and last slot of a group and an odd one between, in every group. The lane keeps outgoing records in two
+  // registers, so a swap of another slot before the middle case gives every latency cases after an even and after an
+  // odd number of swaps.
+  offsets = '{0, 7, 15};
+  for (int l = 2; l <= 16; l++) begin
+    latency = l;
+    foreach (offsets[k]) begin
+      if (k == 1) swap_one(16 * ((l + k) % GROUPS) + 3, 8'hFF, (l + k) % GROUPS);
+      merge_case(16 * ((l + k) % GROUPS) + offsets[k]);
+    end
+    check_status($sformatf("swap_merge: L %0d", l));
+  end
+endtask
+
+// pair_forward: while an even slot's sample waits in the pair register for its partner, a label of the odd slot's
+// oldest held frame, 32 indices before the waiting word
+
+localparam int PAIR_IDLE = 10;
+
+task automatic pair_case(int slot, int position);
+  string what;
+  int group;
+  int waited;
+  int frame_before;
+  longint taken;
+  longint due;
+
+  what = $sformatf("pair_forward: L %0d, slot %0d frame m - 31, %0d cycles after slot %0d", latency, slot, position,
+                   slot - 1);
+  wait_stream_idle(what);
+  group = slot / 16;
+  while ((last_group + 1) % GROUPS != group) queue_group((last_group + 1) % GROUPS);
+  for (int s = 16 * group; s < slot; s++) beat_queue.push_back(plain_beat(s));
+  repeat (PAIR_IDLE) beat_queue.push_back(idle_beat());
+  for (int s = slot; s < 16 * group + 16; s++) beat_queue.push_back(plain_beat(s));
+  last_group = group;
+
+  // the even slot's transfer
+  frame_before = detector_frame[0][slot - 1];
+  waited = 0;
+  while (detector_frame[0][slot - 1] == frame_before && waited < 400) begin
+    @(posedge clk_core);
+    #0.01;
+    waited++;
+  end
+  if (waited >= 400) begin
+    fail_check($sformatf("%s: slot %0d was not taken", what, slot - 1));
+    return;
+  end
+  taken = cycle;
+  inject(8'hFF, taken + position, slot, $urandom_range(4), 31, 0);
+
+  // the label's own model word, as the port shows it for the edge at which it is due
+  due = taken + position + MODEL_LATENCY + 1;
+  while (cycle < due - 1) begin
+    @(posedge clk_core);
+    #0.01;
+  end
+  for (int i = 0; i < lane_count; i++) begin
+    int found;
+    found = -1;
+    foreach (lanes[i].expected[k]) if (lanes[i].expected[k].first == due && lanes[i].expected[k].slot == slot) found = k;
+    if (found < 0)
+      fail_check($sformatf("%s, lane %0d: the reference model does not join the label", what, i));
+    else if (mdl_valid[i] !== 1'b1 || int'(mdl_slot[7*i +: 7]) != slot)
+      fail_check($sformatf("%s, lane %0d: no model word for the label, which did not join its sample", what, i));
+    else if (mdl_data[320*i +: 320] !== lanes[i].expected[found].data)
+      fail_check($sformatf("%s, lane %0d: model word %h for the label, expected %h", what, i, mdl_data[320*i +: 320],
+                           lanes[i].expected[found].data));
+    else pass_check();
+  end
+  wait_until_idle(what, 3000);
+endtask
+
+task automatic test_pair_forward(output int minimum);
+  int latencies[4];
+  minimum = 2000;
+  latency = 4;
+  run_settings = adapter_settings(8);
+  configure_all(run_settings);
+  load_every_slot("pair_forward load");
+
+  // every slot holds 32 frames or more
+  run_rotations((last_group + 1) % GROUPS, 33 * GROUPS, 1'b1);
+  last_group = (rotation_group + GROUPS - 1) % GROUPS;
+  wait_stream_idle("pair_forward fill");
+
+  // The label comes in an idle cycle from the second after the even slot's transfer, and at least 10 cycles before
+  // the odd slot's own label, so that it is no collision.
+  latencies = '{2, 4, 9, 16};
+  foreach (latencies[n]) begin
+    latency = latencies[n];
+    for (int pair = 0; pair < 8; pair++)
+      for (int position = 2; position <= PAIR_IDLE && position <= PAIR_IDLE + latency - 9; position++)
+        pair_case(16 * ((pair + n) % GROUPS) + 2 * pair + 1, position);
+    check_status($sformatf("pair_forward: L %0d", latency));
+  end
+endtask
+
+// group_order: aligned rotation groups in every order at every latency, where no sample word may be lost
+
+task automatic order_check(string what, int faults, int change[LANES][LANE_COUNTERS]);
+  for (int i = 0; i < lane_count; i++)
+    if (change[i][BANK_OVERRUN] != 0)
+      fail_check($sformatf("%s, lane %0d: %0d sample words lost (bank_overrun)", what, i, change[i][BANK_OVERRUN]));
+    else pass_check();
+  if (model_faults != faults)
+    fail_check($sformatf("%s: %0d model words missing or wrong, labels did not join their own samples", what,
+                         model_faults - faults));
+  else pass_check();
+endtask
+
+function automatic string group_name(int group);
+  return $sformatf("%0d-%0d", 16 * group, 16 * group + 15);
+endfunction
+
+// a core reset and a new load, so that the reference model follows the lanes again
+task automatic order_restart(string what);
+  int keep;
+  keep = latency;
+  latency = 4;
+  reset_core(real'(RESET_NS));
+  core_cycles(40);
+  check_status(what);
+  configure_all(run_settings);
+  load_every_slot(what);
+  latency = keep;
+endtask
+
+task automatic order_run(int groups[$]);
+  string what;
+  int faults;
+  int failed;
+  int change[LANES][LANE_COUNTERS];
+  what = $sformatf("group_order: L %0d, groups", latency);
+  foreach (groups[k]) what = {what, (k > 0) ? ", " : " ", group_name(groups[k])};
+  wait_until_idle(what, 3000);
+  faults = model_faults;
+  failed = failures;
+  foreach (groups[k]) queue_group(groups[k]);
+  wait_until_idle(what, 3000);
+  lane_counts(what, change);
+  order_check(what, faults, change);
+  if (failures != failed) order_restart(what);
+endtask
+
+task automatic test_group_order(output int minimum);
+  int groups[$];
+  int change[LANES][LANE_COUNTERS];
+  int injected;
+  minimum = 3000;
+  latency = 4;
+  run_settings = adapter_settings(8);
+  configure_all(run_settings);
+
+  // every store word written before the core reset, so that stale entries carry valid bits
+  load_every_slot("group_order first load");
+  run_rotations(0, 33 * GROUPS, 1'b1);
+  quiesce("group_order first load");
+  reset_core(real'(RESET_NS));
+  core_cycles(40);
+  check_status("group_order core reset");
+  configure_all(run_settings);
+  load_every_slot("group_order load");
+
+  // labels of frames never written since the swap-in, the next one and the one before the well's first, fail the join
+  lane_counts("group_order never written", change);
+  injected = 0;
+  for (int pass = 0; pass < 2; pass++) begin
+    wait_until_idle("group_order never written", 3000);
+    for (int s = 0; s < WELLS; s++) begin
+      if (pass == 1 && detector_frame[0][s] >= 32) continue;
+      inject(8'hFF, cycle + 3 + s, s, $urandom_range(4), (pass == 0) ? -1 : detector_frame[0][s], 0);
+      injected++;
+    end
+    core_cycles(WELLS + 20);
+  end
+  lane_counts("group_order never written", change);
+  for (int i = 0; i < lane_count; i++)
+    if (change[i][LABELS_ACCEPTED] != 0 || change[i][DISCARD_WINDOW] != injected)
+      fail_check($sformatf("group_order: lane %0d joined %0d of %0d labels of frames never written, with %0d discarded",
+                           i, change[i][LABELS_ACCEPTED], injected, change[i][DISCARD_WINDOW]));
+    else pass_check();
+
+  // every ordered pair of groups from an idle stream, then every pair in one stream
+  for (int l = 2; l <= 16; l++) begin
+    latency = l;
+    for (int a = 0; a < GROUPS; a++)
+      for (int b = 0; b < GROUPS; b++) begin
+        groups = '{a, b};
+        order_run(groups);
+      end
+    groups.delete();
+    for (int a = 0; a < GROUPS; a++) begin
+      groups.push_back(a);
+      for (int b = a + 1; b < GROUPS; b++) begin
+        groups.push_back(a);
+        groups.push_back(b);
+      end
+    end
+    groups.push_back(0);
+    order_run(groups);
+  end
+endtask
+
 // resets at the edges of revision E
 
 localparam int KIND_STATE_RESET = 0;
