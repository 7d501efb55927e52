config_t run_settings;

function automatic config_t adapter_settings(int window);
  config_t c;
  c = config_default();
  c.window = 12'(window);
  c.high = 12'(window / 2);
  c.low = 12'(window / 8);
  c.step = 4'd3;
  c.shift = 3'd1;
  c.ff_min = 8'd160;
  c.ff_max = 8'd250;
  return c;
endfunction

task automatic configure_all(config_t c);
  void'(send_config(c, 8'hFF));
  while (send_queue.size() > 0 || st_in_tvalid) @(posedge clk_core);
  core_cycles(80);
endtask

task automatic wait_boundaries(int count, int limit);
  int target;
  int waited;
  target = boundaries + count;
  waited = 0;
  while (boundaries < target) begin
    @(posedge clk_core);
    waited++;
    if (waited > limit) begin
      fail($sformatf("boundary %0d of %0d not reached in %0d cycles", boundaries, target, limit));
      return;
    end
  end
endtask

// rotations until every round sent so far has its boundary
task automatic rotate_until_rounds(int group, bit cycle_groups, int limit);
  int waited;
  rotation_group = group;
  rotation_cycle_groups = cycle_groups;
  waited = 0;
  while (rounds_pending.size() > 0 || rounds_queued > 0) begin
    if (rotations_left < 2) rotations_left = 2;
    @(posedge clk_core);
    waited++;
    if (waited > limit) begin
      fail($sformatf("%0d rounds still open after %0d cycles", rounds_pending.size() + rounds_queued, limit));
      break;
    end
  end
  rotations_left = 0;
  while (beat_queue.size() > 0) @(posedge clk_core);
endtask

task automatic quiesce(string what);
  rotations_left = 0;
  wait_until_idle(what, 4000);
  wait_records(what, 4000);
endtask

// one label at a chosen cycle, for the lanes of a mask
task automatic inject(logic [7:0] mask, longint at, int slot, int state, int frame_back, int generation_back);
  for (int i = 0; i < lane_count; i++) begin
    label_t l;
    l.valid = mask[i];
    l.state = state;
    l.slot = slot;
    l.frame = (detector_frame[i][slot % 128] - 1 - frame_back + 128) % 64;
    l.generation = detector_generation[i][slot % 128] - generation_back;
    label_inject[at][i] = l;
  end
endtask

task automatic quiet_inject(int slot, int state, int frame_back);
  wait_until_idle("inject", 3000);
  inject(8'hFF, cycle + 3, slot, state, frame_back, 0);
  core_cycles(20);
endtask

// workload

task automatic test_workload(output int minimum);
  int total;
  int sent;
  int warm;
  int measured;
  real window_us;
  real frames;
  real rate;
  real rate_goal;

  if (latency == 0) latency = 16;
  run_settings = adapter_settings(16);
  configure_all(run_settings);

  // every slot is loaded once, then rounds go at the full rate
  warm = 64;
  measured = 96;
  total = warm + 8 + measured + 4;
  sent = 0;
  mark_delay = 30;
  rotation_group = 0;
  rotation_cycle_groups = 1'b1;
  rotations_left = 1000000;
  fork
    begin
      while (sent < total) begin
        if (rounds_pending.size() + rounds_queued < 7) begin
          int position;
          position = (sent < warm) ? (sent / 4) % 16 : 5;
          void'(send_random_round(16 * (sent % 4) + position, 8'hFF));
          sent++;
        end
        @(posedge clk_core);
      end
    end
    begin
      wait_boundaries(warm + 8, 40000);
      window_open = 1'b1;
      window_beats = 0;
      window_cycles = 0;
      window_rounds = 0;
      wait_boundaries(measured, 40000);
      window_open = 1'b0;
    end
  join

  window_us = real'(window_cycles) * core_period / 1000.0;
  frames = real'(window_beats) * real'(LANES) / window_us;
  rate = real'(window_rounds) / window_us;
  rate_goal = 1000.0 / (real'(BOUNDARY_SPACING) * core_period);
  $display("FIGURE well_frames_per_us %0.1f", frames);
  $display("FIGURE swap_rounds_per_us %0.2f", rate);
  $display("window %0d cycles, %0d beats, %0d rounds (goal %0.2f rounds per us)", window_cycles, window_beats,
           window_rounds, rate_goal);
  if (window_rounds * BOUNDARY_SPACING < window_cycles - 1)
    fail($sformatf("swap rounds throttled: %0d rounds in %0d cycles", window_rounds, window_cycles));
  else pass_check();
  if (frames < 5500.0) fail($sformatf("throughput %0.1f well-frames per us is below 5500", frames));
  else pass_check();

  rotate_until_rounds(0, 1'b1, 4000);
  quiesce("workload");
  check_status("workload");
  minimum = 20000;
endtask

// vectors

task automatic test_vectors(output int minimum);
  int file;
  int code;
  string comment;
  logic [15:0] label;
  logic [31:0] sample;
  logic [383:0] record_in;
  logic [383:0] record_out;
  int id;
  packet_t p;

  minimum = 1000;
  if (latency == 0) latency = 5;
  file = $fopen("tests/cases/update_vectors.hex", "r");
  if (file == 0) begin
    fail("tests/cases/update_vectors.hex cannot be read");
    return;
  end
  code = $fgets(comment, file);
  code = $fscanf(file, "%h\n", vector_header);
  if (code != 1) begin
    fail("vectors: no header beat");
    return;
  end
  for (int n = 0; n < LANES * WELLS; n++) begin
    code = $fscanf(file, "%h %h %h %h\n", label, sample, record_in, record_out);
    if (code != 4) begin
      fail($sformatf("vectors: line %0d cannot be read", n + 3));
      $fclose(file);
      return;
    end
    vector_label[n % LANES][n / LANES] = label;
    vector_sample[n % LANES][n / LANES] = sample;
    vector_record_in[n % LANES][n / LANES] = record_in;
    vector_record_out[n % LANES][n / LANES] = record_out;
    if (int'(label[9:3]) != n / LANES || int'(sample[30:24]) != n / LANES)
      fail($sformatf("vectors: line %0d is not for slot %0d", n + 3, n / LANES));
  end
  $fclose(file);

  // configuration from the header beat as given
  id = new_packet(1);
  p = packets[id];
  p.settings = config_from_header(vector_header);
  p.mask = vector_header[11:4];
  p.bad = (vector_header[3:0] != KIND_CONFIG);
  packets[id] = p;
  queue_beat(id, vector_header, 1'b1);
  while (send_queue.size() > 0 || st_in_tvalid) @(posedge clk_core);
  core_cycles(80);

  // load every slot, then take one update from each
  content_mode = CONTENT_VECTORS;
  for (int g = 0; g < WELLS / 16; g++) begin
    for (int k = 0; k < 16; k++) begin
      logic [383:0] records[LANES];
      for (int i = 0; i < lane_count; i++) records[i] = vector_record_in[i][16 * g + k];
      void'(send_round(16 * g + k, 8'hFF, records));
    end
    rotate_until_rounds(g, 1'b0, 16 * 40 + 2000);
    run_rotations(g, 2, 1'b0);
  end
  wait_until_idle("vectors", 3000);
  for (int i = 0; i < lane_count; i++)
    for (int s = 0; s < WELLS; s++) begin
      if (!vector_used[i][s]) fail($sformatf("vectors: lane %0d slot %0d sample never sent", i, s));
      else if (lanes[i].record[s] !== vector_record_out[i][s])
        fail($sformatf("vectors: the bench's update of lane %0d slot %0d differs from the vectors", i, s));
    end

  // swap every slot out and compare with the vectors
  vector_phase_out = 1'b1;
  for (int g = 0; g < WELLS / 16; g++) begin
    for (int k = 0; k < 16; k++) void'(send_random_round(16 * g + k, 8'hFF));
    rotate_until_rounds(g, 1'b0, 16 * 40 + 2000);
  end
  quiesce("vectors");
  check_status("vectors");
endtask

// swaps

task automatic swap_one(int slot, logic [7:0] mask, int group);
  void'(send_random_round(slot, mask));
  rotate_until_rounds(group, 1'b0, 2000);
endtask

// the boundary is the last beat of a single rotation, so the label cycles after the old well's
// last label are gaps unless filled. The fill puts the swap's gap 1 to 13 cycles after that label.
task automatic swap_gap_sweep(int group);
  int slot;
  slot = 16 * group + 15;
  for (int d = 0; d <= 12; d++) begin
    int earlier;
    void'(send_random_round(slot, 8'hFF));
    while (rounds_pending.size() == 0 || cycle - rounds_pending[0].complete < 150) @(posedge clk_core);
    earlier = boundaries;
    fill_on_boundary = (d > 0);
    fill_length = d - 1;
    run_rotations(group, 1, 1'b0);
    wait_until_idle("swap gap", 3000);
    if (boundaries == earlier) fail($sformatf("swap gap %0d: no boundary on slot %0d", d, slot));
    else pass_check();
  end
  fill_on_boundary = 1'b0;
endtask

task automatic test_swaps(output int minimum);
  int earlier;
  longint swap_cycle;
  minimum = 2000;
  if (latency == 0) latency = 2;
  run_settings = adapter_settings(8);
  configure_all(run_settings);

  // every phase of the rotation, first into empty slots, then over loaded ones
  idle_percent = 30;
  for (int pass = 0; pass < 2; pass++) begin
    for (int k = 0; k < 16; k++) begin
      logic [7:0] mask;
      case (k % 4)
        0: mask = 8'hFF;
        1: mask = 8'h80;
        2: mask = 8'(1 + $urandom_range(254)) | 8'h80;
        default: mask = 8'hFF;
      endcase
      void'(send_random_round(k, mask));
    end
    rotate_until_rounds(0, 1'b0, 16 * 60 + 2000);
  end
  for (int k = 0; k < 16; k++) void'(send_random_round(16 + k, 8'hFF));
  rotate_until_rounds(1, 1'b0, 16 * 60 + 2000);
  idle_percent = 0;
  run_rotations(0, 40, 1'b0);
  quiesce("swaps phases");

  // new well joins at lag 0 and 31 frames, and a lag of 32 misses
  swap_one(3, 8'hFF, 0);
  run_rotations(0, 34, 1'b0);
  quiet_inject(3, 1, 0);
  quiet_inject(3, 2, 31);
  quiet_inject(3, 3, 32);
  quiet_inject(3, 4, -1);

  // one slot of a pair, then both slots; a frame never written since the swap
  swap_one(6, 8'hFF, 0);
  run_rotations(0, 3, 1'b0);
  quiet_inject(6, 0, 0);
  quiet_inject(7, 0, 0);
  quiet_inject(7, 1, 31);
  quiet_inject(6, 1, 4);
  quiet_inject(6, 2, 40);
  quiet_inject(6, 2, -1);

  // late swap: every gap after the old well's last label is filled
  earlier = lanes[0].counters[LATE_SWAPS].low;
  fill_on_boundary = 1'b1;
  fill_length = 20;
  swap_one(9, 8'hFF, 0);
  run_rotations(0, 2, 1'b0);
  quiesce("late swap");
  if (lanes[0].counters[LATE_SWAPS].low == earlier) fail("late swap case did not occur");

  // forced swap: the slot does not come round before the next boundary. Labels carry an
  // invalid state meanwhile, because the cycle in which a boundary reaches a lane is not
  // visible at the ports.
  for (int i = 0; i < lane_count; i++) lane_state_override[i] = 5;
  run_rotations(0, 2, 1'b0);
  void'(send_random_round(10, 8'hFF));
  void'(send_random_round(16 + 4, 8'hFF));
  fill_on_boundary = 1'b1;
  fill_length = 60;
  rotation_group = 0;
  rotations_left = 1;
  while (boundaries == 0 || rounds_pending.size() == 2 || rounds_queued > 0) begin
    if (rotations_left == 0 && beat_queue.size() == 0) rotations_left = 1;
    @(posedge clk_core);
  end
  while (rotations_left > 0 || beat_queue.size() > 0) @(posedge clk_core);
  earlier = boundaries;
  rotation_group = 1;
  rotations_left = 3;
  while (boundaries == earlier) @(posedge clk_core);
  fill_until = cycle;
  quiesce("forced swap");
  for (int i = 0; i < lane_count; i++) lane_state_override[i] = -1;

  // swap of a slot that holds no well returns zeros
  swap_one(40, 8'h0F, 2);
  run_rotations(2, 2, 1'b0);

  // adapter off: f and the drift counts keep the loaded values
  run_settings = config_default();
  configure_all(run_settings);
  swap_gap_sweep(0);

  // adapter on, with drift counts that use all twelve bits
  run_settings = adapter_settings(3000);
  configure_all(run_settings);
  swap_gap_sweep(0);
  run_settings = adapter_settings(8);
  configure_all(run_settings);

  // stale: labels of the old well after its swap, before the new well's first sample
  begin
    int old_frame[LANES];
    for (int i = 0; i < lane_count; i++) old_frame[i] = (detector_frame[i][12] + 63) % 64;
    swap_one(12, 8'hFF, 0);
    wait_until_idle("stale", 3000);
    for (int i = 0; i < lane_count; i++) begin
      label_t l;
      l.valid = 1'b1;
      l.state = 1;
      l.slot = 12;
      l.frame = old_frame[i];
      l.generation = detector_generation[i][12] - 1;
      label_inject[cycle + 3][i] = l;
      l.frame = (old_frame[i] + 62) % 64;
      label_inject[cycle + 7][i] = l;
    end
    core_cycles(20);
    run_rotations(0, 2, 1'b0);
  end

  quiesce("swaps");
  check_status("swaps");
endtask

// hazards

task automatic test_hazards(output int minimum);
  minimum = 3000;
  if (latency == 0) latency = 4;
  run_settings = adapter_settings(12);
  configure_all(run_settings);
  for (int k = 0; k < 16; k++) void'(send_random_round(k, 8'hFF));
  rotate_until_rounds(0, 1'b0, 16 * 40 + 2000);
  for (int k = 0; k < 16; k++) void'(send_random_round(16 + k, 8'hFF));
  rotate_until_rounds(1, 1'b0, 16 * 40 + 2000);
  for (int k = 0; k < 16; k++) void'(send_random_round(32 + k, 8'hFF));
  rotate_until_rounds(2, 1'b0, 16 * 40 + 2000);
  run_rotations(0, 4, 1'b0);

  // two labels for a slot 1 to 10 cycles apart
  for (int d = 1; d <= 10; d++) begin
    wait_until_idle("collision", 3000);
    inject(8'hFF, cycle + 3, 2 + d, $urandom_range(4), 0, 0);
    inject(8'hFF, cycle + 3 + d, 2 + d, $urandom_range(4), 0, 0);
    core_cycles(30);
  end

  // empty slots, state codes, windows
  quiet_inject(50, 0, 0);
  quiet_inject(100, 0, 0);
  quiet_inject(5, 5, 0);
  quiet_inject(5, 6, 0);
  quiet_inject(5, 7, 0);
  quiet_inject(5, 1, -1);
  quiet_inject(5, 1, 33);
  quiet_inject(5, 1, 31);

  // broken pairs: an even slot without its partner, then an odd slot alone
  wait_until_idle("pairs", 3000);
  begin
    beat_queue.push_back(random_beat(4));
    beat_queue.push_back(random_beat(6));
    beat_queue.push_back(random_beat(7));
    beat_queue.push_back(random_beat(9));
    beat_queue.push_back(idle_beat());
    beat_queue.push_back(random_beat(10));
    beat_queue.push_back(random_beat(11));
  end
  wait_until_idle("pairs", 3000);
  // the store advanced the missing slots' frames, and so does the detector
  for (int i = 0; i < lane_count; i++) begin
    detector_frame[i][5] = (detector_frame[i][5] + 1) % 64;
    detector_frame[i][8] = (detector_frame[i][8] + 1) % 64;
  end
  inject(8'hFF, cycle + 3, 5, 1, 0, 0);
  core_cycles(20);
  inject(8'hFF, cycle + 3, 8, 1, 0, 0);
  core_cycles(20);
  run_rotations(0, 3, 1'b0);

  // sample slots outside the resident range
  wait_until_idle("range", 3000);
  for (int k = 0; k < 16; k++) beat_queue.push_back(random_beat(64 + k));
  wait_until_idle("range", 3000);

  // every label latency against the bank writes
  for (int l = 2; l <= 16; l++) begin
    wait_until_idle("latency sweep", 3000);
    latency = l;
    run_rotations(0, 2, 1'b0);
    run_rotations(1, 1, 1'b0);
  end
  wait_until_idle("latency sweep", 3000);
  latency = 4;

  // lags past 16 cycles, beside the bank writes of the next pair
  for (int lag = 17; lag <= 19; lag++) begin
    beat_t b;
    wait_until_idle("long lag", 3000);
    b = random_beat(12);
    for (int i = 0; i < lane_count; i++) b.no_label[i] = 1'b1;
    beat_queue.push_back(b);
    b = random_beat(13);
    beat_queue.push_back(b);
    beat_queue.push_back(random_beat(14));
    beat_queue.push_back(random_beat(15));
    while (beat_queue.size() > 0 || smp_tvalid) @(posedge clk_core);
    inject(8'hFF, last_transfer - 3 + lag, 12, 1, 0, 0);
    core_cycles(40);
  end

  // every lag from 1 to 31 frames on every loaded slot once it is full, after the broken pairs
  run_rotations(1, 33, 1'b0);
  run_rotations(2, 33, 1'b0);
  wait_until_idle("lags", 3000);
  for (int q = 0; q < 31; q++)
    for (int s = 0; s < 48; s++) inject(8'hFF, cycle + 3 + 48 * q + s, s, $urandom_range(4), 1 + (s + q) % 31, 0);
  core_cycles(48 * 31 + 20);

  // configuration while other lanes run; lanes 0 to 3 send only invalid codes meanwhile
  for (int i = 0; i < 4; i++) lane_state_override[i] = 5;
  rotation_group = 0;
  rotation_cycle_groups = 1'b1;
  rotations_left = 1000;
  core_cycles(30);
  begin
    config_t c;
    int id;
    c = adapter_settings(6);
    c.window = run_settings.window;
    id = send_config(c, 8'h0F);
    while (packets[id].complete < 0) @(posedge clk_core);
    core_cycles(70);
  end
  for (int i = 0; i < 4; i++) lane_state_override[i] = -1;
  core_cycles(600);

  // status while rounds run
  for (int k = 0; k < 4; k++) void'(send_random_round(16 * k + 8, 8'hFF));
  core_cycles(60);
  begin
    int earlier;
    earlier = status_records;
    void'(send_status(8'hFF, 1'b1));
    rotate_until_rounds(0, 1'b1, 3000);
    while (status_records < earlier + 9) @(posedge clk_core);
  end
  quiesce("hazards");
  check_status("hazards");
endtask

// resets

task automatic reload(int group, logic [7:0] mask);
  for (int k = 0; k < 4; k++) void'(send_random_round(16 * group + k, mask));
  rotate_until_rounds(group, 1'b0, 3000);
endtask

task automatic test_resets(output int minimum);
  minimum = 1500;
  if (latency == 0) latency = 3;
  run_settings = adapter_settings(8);
  configure_all(run_settings);
  reload(0, 8'hFF);
  run_rotations(0, 2, 1'b0);

  // core reset alone in mid-traffic, with beats offered all through it
  rotations_left = 1000;
  core_cycles(37);
  reset_core(real'(RESET_NS));
  core_cycles(40);
  check_status("core reset");
  configure_all(run_settings);
  reload(0, 8'hFF);
  run_rotations(0, 3, 1'b0);
  quiesce("core reset");

  // each reset in each beat of a round packet and after its last beat
  for (int which = 0; which < 2; which++) begin
    for (int beat = 0; beat < (which == 0 ? 16 : 44); beat++) begin
      int id;
      int slot;
      slot = beat % 16;
      id = send_random_round(slot, 8'hFF);
      rotations_left = 0;
      while (packets[id].started < 0) @(posedge clk_state);
      repeat (beat) @(posedge clk_state);
      #(real'($urandom_range(1400)) / 1000.0);
      if (which == 0) reset_core(real'(RESET_NS));
      else reset_state(real'(RESET_NS));
      core_cycles(12);
      if (which == 0) begin
        configure_all(run_settings);
        reload(0, 8'h81);
      end else begin
        rotate_until_rounds(0, 1'b0, 3000);
        swap_one(slot, 8'hFF, 0);
      end
      quiesce("packet reset");
    end
  end
  check_status("packet resets");

  // both resets together in mid-traffic
  rotations_left = 1000;
  core_cycles(25);
  reset_both(real'(RESET_NS));
  core_cycles(20);
  configure_all(run_settings);
  reload(1, 8'hFF);
  quiesce("both resets");
  check_status("both resets");

  // a reset while a record packet is half out
  for (int which = 0; which < 2; which++) begin
    out_ready_mode = READY_STALL;
    out_stall_left = 1000000;
    for (int k = 4; k < 6; k++) void'(send_random_round(16 + k, 8'hFF));
    rotate_until_rounds(1, 1'b0, 3000);
    core_cycles(100);
    out_stall_left = 0;
    out_ready_mode = READY_RANDOM;
    repeat (5) @(posedge clk_state);
    if (which == 0) reset_core(real'(RESET_NS));
    else reset_state(real'(RESET_NS));
    out_ready_mode = READY_ALWAYS;
    core_cycles(200);
    if (which == 0) configure_all(run_settings);
    reload(1, 8'hFF);
    quiesce("outbound reset");
    check_status("outbound reset");
  end

  // state reset alone in mid-traffic, with rounds open
  for (int k = 4; k < 8; k++) void'(send_random_round(k, 8'hFF));
  rotations_left = 1000;
  core_cycles(50);
  reset_state(real'(RESET_NS));
  rotate_until_rounds(0, 1'b0, 3000);
  quiesce("state reset");
  check_status("state reset");
endtask

// state stream

task automatic test_stream(output int minimum);
  logic [383:0] records[LANES];
  minimum = 1500;
  if (latency == 0) latency = 6;
  run_settings = adapter_settings(10);
  configure_all(run_settings);
  out_ready_mode = READY_RANDOM;
  reload(0, 8'hFF);

  // malformed packets change nothing
  for (int i = 0; i < lane_count; i++) records[i] = stream_builder::random_record(run_settings);
  begin
    int id;
    logic [255:0] h;
    void'(send_round_shaped(2, 8'hFF, records, -1, 1'b1));
    void'(send_round_shaped(2, 8'hFF, records, 1, 1'b1));
    void'(send_round_shaped(2, 8'h01, records, -1, 1'b1));
    void'(send_round_shaped(2, 8'h00, records, 0, 1'b1));
    void'(send_round_shaped(2, 8'h00, records, 1, 1'b1));
    for (int k = 0; k < 4; k++) begin
      id = new_packet(k == 0 ? 0 : 7 + k);
      packets[id].bad = 1'b1;
      h = '0;
      h[3:0] = (k == 0) ? 4'd0 : 4'(4 + 3 * k);
      h[11:4] = 8'hFF;
      queue_beat(id, h, 1'b1);
    end
    id = new_packet(1);
    packets[id].bad = 1'b1;
    queue_beat(id, config_header(adapter_settings(4), 8'hFF), 1'b0);
    queue_beat(id, '0, 1'b1);
    id = new_packet(3);
    packets[id].bad = 1'b1;
    h = '0;
    h[3:0] = KIND_STATUS;
    h[11:4] = 8'hFF;
    queue_beat(id, h, 1'b0);
    queue_beat(id, h, 1'b1);
  end
  while (send_queue.size() > 0) @(posedge clk_core);
  core_cycles(100);
  begin
    beat_t b;
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 16; s++) begin
        b = content_beat(s);
        b.force_mark = (s == 2);
        beat_queue.push_back(b);
      end
    end
  end
  wait_until_idle("malformed", 3000);
  check_status("malformed");

  // long stalls on st_out: records wait in the lanes
  out_ready_mode = READY_STALL;
  out_stall_left = 3000;
  for (int k = 0; k < 12; k++) void'(send_random_round(16 + (k % 16), 8'hFF));
  rotate_until_rounds(1, 1'b0, 12000);
  out_ready_mode = READY_RANDOM;
  quiesce("stalls");

  // status for a few lanes at a time
  for (int k = 0; k < 3; k++) begin
    logic [7:0] mask;
    int earlier;
    mask = 8'($urandom_range(255));
    earlier = status_records;
    void'(send_status(mask, k == 1));
    while (status_records < earlier + $countones(mask) + (k == 1 ? 1 : 0)) @(posedge clk_core);
  end
  for (int k = 0; k < 16; k++) void'(send_random_round(k, 8'($urandom_range(255)) | 8'h01));
  rotate_until_rounds(0, 1'b0, 8000);
  quiesce("stream");
  check_status("stream");
endtask

// recovery after a state reset

localparam int RESET_STATE = 0;
localparam int RESET_CORE = 1;
localparam int RESET_BOTH = 2;
localparam int RECOVERY_PACE = 2;
localparam int COMMIT_LIMIT = 64;

// second reset targets
localparam int STEP_NONE = 0;
localparam int STEP_READY = 1;
localparam int STEP_END_BEAT = 2;
localparam int STEP_REQUEST = 3;
localparam int STEP_ANSWER = 4;
localparam int STEP_RESEND = 5;

localparam int OUTCOME_COMMITTED = 0;
localparam int OUTCOME_NOT_COMMITTED = 1;
localparam int OUTCOME_CORE_RESET = 2;

localparam int SWAP_OPEN = 0;
localparam int SWAP_RECEIVED = 1;
localparam int SWAP_LOST = 2;

// round n since the core reset is at index n - 1
typedef struct {
  int slot;
  logic [7:0] mask;
  logic [383:0] records[LANES];
  int key;
} host_round_t;

// each lane's swaps in commit order
typedef struct {
  int slot;
  bit had_well;
  logic [383:0] copy;
  int state;
} host_swap_t;

typedef struct {
  config_t settings;
  logic [7:0] mask;
  int packet;
  int epoch;
} host_config_t;

typedef struct {
  int offset;
  int which;
  bit lossy;
  bit waiting;
  int second_step;
  int second_delay;
  bit with_config;
} recovery_case_t;

host_round_t host_rounds[$];
int rounds_settled;
int round_keys;
int packet_key[int];
int key_bounds[int];
int bounds_counted;
host_swap_t host_swaps[LANES][$];
int swaps_placed[LANES];
int host_lost[LANES];
int step4_taken[LANES];
longint step4_cycle;
logic [383:0] host_well[LANES][WELLS];
bit host_has_well[LANES][WELLS];
host_config_t host_configs[$];
int host_epoch;
int procedure_epoch;
bit core_reset_unacknowledged;
int end_packets[$];

int recovery_step;
bit second_fired;
int case_offset;
string case_name;
int outcomes[3];
int resets_applied;
int restarts;
int resent_rounds;
int records_restored;
int procedure_faults;
string fault_cases[$];
int sweep_committed[$];
int sweep_not_committed[$];

function automatic void procedure_fault(int step, string message);
  string text;
  text = $sformatf("offset %0d (%s) cycle %0d step %0d: %s", case_offset, case_name, cycle, step, message);
  $display("RECOVERY FAULT %s", text);
  procedure_faults++;
  if (fault_cases.size() == 0 || fault_cases[fault_cases.size() - 1] != $sformatf("%0d %s", case_offset, case_name))
    fault_cases.push_back($sformatf("%0d %s", case_offset, case_name));
  fail(text);
endfunction

function automatic int modulo(int value);
  return ((value % 65536) + 65536) % 65536;
endfunction

function automatic bit round_committed(int committed, int n);
  return modulo(committed - n) < 32768;
endfunction

function automatic int top_field(int index);
  return int'(top_status_value[16*index +: 16]);
endfunction

function automatic int host_send(int n);
  int id;
  id = send_round(host_rounds[n - 1].slot, host_rounds[n - 1].mask, host_rounds[n - 1].records);
  packet_key[id] = host_rounds[n - 1].key;
  return id;
endfunction

function automatic int host_send_round(int slot, logic [7:0] mask, logic [383:0] records[LANES]);
  host_round_t r;
  r.slot = slot;
  r.mask = mask;
  r.records = records;
  r.key = round_keys;
  round_keys++;
  host_rounds.push_back(r);
  for (int i = 0; i < lane_count; i++) begin
    host_swap_t w;
    if (!mask[i]) continue;
    w.slot = slot;
    w.had_well = host_has_well[i][slot];
    w.copy = host_well[i][slot];
    w.state = SWAP_OPEN;
    host_swaps[i].push_back(w);
    host_well[i][slot] = records[i];
    host_has_well[i][slot] = 1'b1;
  end
  return host_send(host_rounds.size());
endfunction

function automatic int host_random_round(int slot, logic [7:0] mask);
  logic [383:0] records[LANES];
  for (int i = 0; i < lane_count; i++) records[i] = stream_builder::random_record(lanes[i].settings);
  return host_send_round(slot, mask, records);
endfunction

function automatic void host_send_config(config_t c, logic [7:0] mask);
  host_config_t h;
  h.settings = c;
  h.mask = mask;
  h.epoch = host_epoch;
  h.packet = send_config(c, mask);
  host_configs.push_back(h);
endfunction

// a top record confirms the configurations sent before its request, unless a reset came between
function automatic void host_confirm_configs(int request, int epoch);
  for (int k = host_configs.size() - 1; k >= 0; k--)
    if (host_configs[k].epoch == epoch && host_configs[k].packet < request) host_configs.delete(k);
endfunction

function automatic void send_end_beat();
  int id;
  packet_t p;
  id = new_packet(0);
  p = packets[id];
  // the top takes it as the tail of a packet that the core reset cut, or as a bad packet
  p.cut = receive_dropping;
  p.bad = !receive_dropping;
  packets[id] = p;
  queue_beat(id, 256'(KIND_END), 1'b1);
  end_packets.push_back(id);
endfunction

// received records, placed by lane and slot
function automatic void host_place_arrivals(int lane, int upto);
  while (swaps_placed[lane] < upto) begin
    int slot;
    int truth;
    int n;
    slot = arrived_slot[lane][swaps_placed[lane]];
    truth = arrived_swap[lane][swaps_placed[lane]];
    swaps_placed[lane]++;
    n = -1;
    for (int k = 0; k < host_swaps[lane].size() && n < 0; k++)
      if (host_swaps[lane][k].state == SWAP_OPEN && host_swaps[lane][k].slot == slot) n = k;
    if (truth < host_swaps[lane].size() && host_swaps[lane][truth].state == SWAP_LOST) begin
      procedure_fault(4, $sformatf("records_taken of lane %0d was %0d at cycle %0d, expected at most %0d: it took swap %0d (slot %0d) as lost, and its record arrived later",
                                   lane, step4_taken[lane], step4_cycle, step4_taken[lane] - 1, truth, slot));
      host_swaps[lane][truth].state = SWAP_RECEIVED;
      host_lost[lane]--;
    end else if (n != truth) begin
      fail($sformatf("lane %0d: the host placed a record of slot %0d on swap %0d, and it came from swap %0d", lane, slot, n, truth));
      if (truth < host_swaps[lane].size()) host_swaps[lane][truth].state = SWAP_RECEIVED;
    end else begin
      host_swaps[lane][n].state = SWAP_RECEIVED;
    end
  end
endfunction

function automatic int open_swaps(int lane);
  int n;
  n = 0;
  for (int k = 0; k < host_swaps[lane].size(); k++) if (host_swaps[lane][k].state == SWAP_OPEN) n++;
  return n;
endfunction

function automatic void forget_round(int k);
  round_t r;
  r = rounds_pending[k];
  rounds_pending.delete(k);
  top_counters[ROUNDS_DONE].high--;
  for (int i = 0; i < lane_count; i++) if (r.mask[i]) lanes[i].drop_round(r.id);
endfunction

// step 3 after a state reset
function automatic int host_settle_rounds(int committed_field);
  int sent;
  int committed;
  int aborted;
  sent = host_rounds.size();
  committed = rounds_settled;
  while (committed < sent && round_committed(committed_field, committed + 1)) committed++;
  for (int n = committed + 2; n <= sent; n++)
    if (round_committed(committed_field, n))
      procedure_fault(3, $sformatf("rounds_committed is %0d, so round %0d is committed and round %0d is not, against the order of their packets",
                                   committed_field, n, committed + 1));
  if (committed == sent && modulo(committed_field - sent) != 0)
    procedure_fault(3, $sformatf("rounds_committed is %0d, expected at most %0d, the rounds sent since the core reset",
                                 committed_field, modulo(sent)));
  if (committed < rounds_settled)
    procedure_fault(3, $sformatf("rounds_committed is %0d, expected at least %0d, the rounds already known committed",
                                 committed_field, rounds_settled));

  // bench rounds follow the conclusion
  for (int k = rounds_pending.size() - 1; k >= 0; k--) begin
    int n;
    if (!packet_key.exists(rounds_pending[k].id)) continue;
    n = -1;
    foreach (host_rounds[m]) if (host_rounds[m].key == packet_key[rounds_pending[k].id]) n = m + 1;
    if (n > 0 && n <= committed) begin
      if (rounds_pending[k].uncertain) begin
        rounds_pending[k].uncertain = 1'b0;
        rounds_pending[k].misses = 0;
        top_counters[ROUNDS_ABORTED].high--;
      end
    end else begin
      forget_round(k);
    end
  end
  aborted = top_field(ROUNDS_ABORTED);
  if (aborted < top_counters[ROUNDS_ABORTED].low || aborted > top_counters[ROUNDS_ABORTED].high)
    procedure_fault(3, $sformatf("rounds_aborted is %0d, expected %0d to %0d once the committed rounds are known", aborted,
                                 top_counters[ROUNDS_ABORTED].low, top_counters[ROUNDS_ABORTED].high));
  top_counters[ROUNDS_ABORTED].low = aborted;
  top_counters[ROUNDS_ABORTED].high = aborted;

  for (int n = committed + 1; n <= sent; n++) begin
    void'(host_send(n));
    resent_rounds++;
  end
  rounds_settled = committed;
  return committed;
endfunction

// step 4
function automatic void host_find_lost();
  step4_cycle = cycle;
  for (int i = 0; i < lane_count; i++) begin
    int taken;
    int newly;
    int open;
    host_place_arrivals(i, top_status_arrived[i]);
    taken = top_field(RECORDS_TAKEN + i);
    step4_taken[i] = taken;
    newly = modulo(taken - top_status_arrived[i] - host_lost[i]);
    open = open_swaps(i);
    if (newly > open) begin
      procedure_fault(4, $sformatf("records_taken of lane %0d is %0d, expected %0d to %0d: %0d records received and %0d counted lost leave %0d swaps open",
                                   i, taken, modulo(top_status_arrived[i] + host_lost[i]),
                                   modulo(top_status_arrived[i] + host_lost[i] + open), top_status_arrived[i], host_lost[i], open));
      newly = open;
    end
    for (int k = 0; k < host_swaps[i].size() && newly > 0; k++) begin
      if (host_swaps[i][k].state != SWAP_OPEN) continue;
      host_swaps[i][k].state = SWAP_LOST;
      host_lost[i]++;
      newly--;
    end
  end
endfunction

// step 3 after a core reset
function automatic void host_reload();
  logic [383:0] wells[LANES][WELLS];
  bit loaded[LANES][WELLS];
  host_rounds.delete();
  rounds_settled = 0;
  host_configs.delete();
  for (int i = 0; i < lane_count; i++) begin
    host_swaps[i].delete();
    swaps_placed[i] = 0;
    host_lost[i] = 0;
    for (int s = 0; s < WELLS; s++) begin
      wells[i][s] = host_well[i][s];
      loaded[i][s] = host_has_well[i][s];
      host_has_well[i][s] = 1'b0;
    end
  end
  for (int k = expect_records.size() - 1; k >= 0; k--) begin
    if (expect_records[k].swap_number < 0) begin
      expect_records.delete(k);
      expect_optional.delete(k);
    end
  end

  void'(send_status_request(8'h00, 1'b0, 1'b1));
  core_reset_unacknowledged = 1'b0;
  host_send_config(run_settings, 8'hFF);
  for (int s = 0; s < WELLS; s++) begin
    logic [7:0] mask;
    logic [383:0] records[LANES];
    for (int i = 0; i < lane_count; i++) begin
      mask[i] = loaded[i][s];
      records[i] = wells[i][s];
    end
    if (mask != 0) void'(host_send_round(s, mask, records));
  end
endfunction

function automatic real edge_distance(real t, real reference, real period);
  real r;
  r = t - reference;
  r = r - period * $floor(r / period);
  return (r < period - r) ? r : period - r;
endfunction

// the first time from t on at which the reset starts and ends clear of both clocks' rising edges
function automatic real clear_of_edges(real t, real span);
  real core_period_seen;
  real state_period_seen;
  core_period_seen = core_edge_time - core_edge_before;
  state_period_seen = state_edge_time - state_edge_before;
  for (int margin = 3; margin >= 1; margin--) begin
    for (int step = 0; 0.025 * step < span; step++) begin
      real start;
      real stop;
      real clearance;
      start = t + 0.025 * step;
      stop = start + real'(RESET_NS);
      clearance = 0.05 * margin;
      if (edge_distance(start, core_edge_time, core_period_seen) >= clearance &&
          edge_distance(start, state_edge_time, state_period_seen) >= clearance &&
          edge_distance(stop, core_edge_time, core_period_seen) >= clearance &&
          edge_distance(stop, state_edge_time, state_period_seen) >= clearance)
        return start;
    end
  end
  return t;
endfunction

task automatic recovery_reset(int which);
  // every packet lost with the outbound FIFO holds at least one record still outstanding
  packets_lost_slack += expect_records.size() + lane_count + 1;
  foreach (end_packets[k]) begin
    packet_t p;
    p = packets[end_packets[k]];
    if (p.bad && p.complete >= 0 && cycle - p.complete < 100) top_counters[RX_BAD_PACKETS].low--;
  end
  end_packets.delete();
  auto_mark = 1'b0;
  host_epoch++;
  resets_applied++;
  if (which != RESET_STATE) begin
    core_reset_time = $realtime;
    core_reset_unacknowledged = 1'b1;
    rst_core_n = 1'b0;
  end
  if (which != RESET_CORE) rst_state_n = 1'b0;
  #(real'(RESET_NS));
  rst_core_n = 1'b1;
  rst_state_n = 1'b1;
endtask

task automatic second_reset(int step, int delay);
  real start;
  int waited;
  waited = 0;
  while (recovery_step != step) begin
    @(posedge clk_state);
    waited++;
    if (waited > 8000) begin
      fail($sformatf("offset %0d (%s): the second reset found no step %0d", case_offset, case_name, step));
      second_fired = 1'b1;
      return;
    end
  end
  repeat (delay) @(posedge clk_state);
  start = clear_of_edges($realtime + 0.05, core_edge_time - core_edge_before - 0.15);
  #(start - $realtime);
  recovery_reset(RESET_STATE);
  second_fired = 1'b1;
endtask

// host procedure
task automatic recovery_procedure(int watch_key, inout int conclusion, inout int first_committed);
  int request;
  int epoch;
  int count_before;
  int waited;
  bit answered;

  answered = 1'b0;
  while (!answered) begin
    recovery_step = STEP_READY;
    waited = 0;
    while (st_in_tready !== 1'b1) begin
      @(posedge clk_state);
      waited++;
      if (waited > 400) begin
        fail($sformatf("offset %0d (%s): st_in_tready did not rise after the reset", case_offset, case_name));
        return;
      end
    end

    recovery_step = STEP_END_BEAT;
    send_end_beat();
    epoch = host_epoch;
    count_before = top_status_count;
    request = send_status_request(8'h00, 1'b1, 1'b0);
    waited = 0;
    answered = 1'b1;
    while (top_status_count == count_before) begin
      @(posedge clk_state);
      waited++;
      if (recovery_step == STEP_END_BEAT && packets[request].complete >= 0) recovery_step = STEP_REQUEST;
      if (recovery_step == STEP_REQUEST && out_beats.size() > 0) recovery_step = STEP_ANSWER;
      if (st_in_tready !== 1'b1) begin
        restarts++;
        answered = 1'b0;
        break;
      end
      if (waited > 3000) begin
        procedure_fault(2, "no top status record returned in 3000 state cycles");
        return;
      end
    end
  end
  procedure_epoch = epoch;
  host_confirm_configs(request, epoch);

  // step 3
  recovery_step = STEP_RESEND;
  if (top_status_value[CORE_RESET_BIT]) begin
    if (!core_reset_unacknowledged)
      procedure_fault(3, "core_reset is 1, expected 0: no core reset came since the last acknowledgement");
    outcomes[OUTCOME_CORE_RESET]++;
    host_reload();
  end else begin
    int committed;
    int n;
    if (core_reset_unacknowledged)
      procedure_fault(3, "core_reset is 0, expected 1: a core reset came since the last acknowledgement");
    n = -1;
    foreach (host_rounds[m]) if (host_rounds[m].key == watch_key) n = m + 1;
    if (n > 0 && conclusion < 0) begin
      conclusion = round_committed(top_field(ROUNDS_COMMITTED), n) ? OUTCOME_COMMITTED : OUTCOME_NOT_COMMITTED;
      first_committed = top_field(ROUNDS_COMMITTED);
    end
    committed = host_settle_rounds(top_field(ROUNDS_COMMITTED));
    outcomes[(committed == host_rounds.size()) ? OUTCOME_COMMITTED : OUTCOME_NOT_COMMITTED]++;
    begin
      host_config_t unconfirmed[$];
      unconfirmed = host_configs;
      host_configs.delete();
      foreach (unconfirmed[k]) host_send_config(unconfirmed[k].settings, unconfirmed[k].mask);
    end

    // step 4
    host_find_lost();
  end
  auto_mark = 1'b1;
endtask

// a pair that the core reset broke has advanced both of its slots, and the lane arms a swap
// only on the frame that the store gives the old well's last label. The detector therefore
// takes the empty slots' frames from the store before the reload's boundaries.
task automatic align_detector_frames();
  bit pending;
  pending = 1'b1;
  for (int waited = 0; pending && waited < 40; waited++) begin
    @(negedge clk_core);
    pending = 1'b0;
    for (int i = 0; i < lane_count; i++) if (lanes[i].pending_valid) pending = 1'b1;
  end
  for (int i = 0; i < lane_count; i++)
    for (int s = 0; s < WELLS; s++)
      if (!lanes[i].has_well[s] && !lanes[i].new_well_next[s])
        detector_frame[i][s] = (lanes[i].pair_index[s / 2] - lanes[i].base[s] + 64) % 64;
endtask

task automatic recovery_wait_rounds(string what, int limit);
  int waited;
  waited = 0;
  while (rounds_pending.size() > 0 || rounds_queued > 0 || send_queue.size() > 0) begin
    @(posedge clk_core);
    waited++;
    if (waited > limit) begin
      fail($sformatf("%s: %0d rounds not swapped in %0d cycles", what, rounds_pending.size() + rounds_queued, limit));
      return;
    end
  end
endtask

// full status read
task automatic host_read_status(string what);
  int lane_before[LANES];
  int top_before;
  int request;
  int epoch;
  int waited;
  bit missing;
  for (int i = 0; i < lane_count; i++) lane_before[i] = lane_status_count[i];
  top_before = top_status_count;
  epoch = host_epoch;
  request = send_status(8'hFF, 1'b1);
  waited = 0;
  missing = 1'b1;
  while (missing) begin
    @(posedge clk_core);
    waited++;
    missing = top_status_count == top_before;
    for (int i = 0; i < lane_count; i++) if (lane_status_count[i] == lane_before[i]) missing = 1'b1;
    if (missing && waited > 3000) begin
      fail($sformatf("%s: status records did not return in 3000 cycles", what));
      for (int i = 0; i < lane_count; i++) lane_status_expect[i].valid = 1'b0;
      top_status_valid = 1'b0;
      return;
    end
  end
  host_confirm_configs(request, epoch);
endtask

function automatic bit records_outstanding();
  foreach (expect_records[k]) if (expect_records[k].swap_number >= 0) return 1'b1;
  return 1'b0;
endfunction

// truth after each case
task automatic recovery_settle(int slot);
  int waited;
  bit open;

  recovery_wait_rounds("recovery", 6000);
  quiesce("recovery");

  // wait for every record
  waited = 0;
  open = 1'b1;
  while (open && waited <= 1500) begin
    open = 1'b0;
    for (int i = 0; i < lane_count; i++) begin
      host_place_arrivals(i, arrived_count[i]);
      if (open_swaps(i) > 0) open = 1'b1;
    end
    if (open) begin
      @(posedge clk_core);
      waited++;
    end
  end
  if (records_outstanding()) begin
    core_cycles(150);
    for (int i = 0; i < lane_count; i++) host_place_arrivals(i, arrived_count[i]);
  end

  // lost records against step 4
  for (int k = expect_records.size() - 1; k >= 0; k--) begin
    outgoing_t e;
    host_swap_t w;
    e = expect_records[k];
    if (e.swap_number < 0) continue;
    if (e.swap_number >= host_swaps[e.lane].size()) begin
      fail($sformatf("lane %0d made swap %0d, which the host never sent", e.lane, e.swap_number));
    end else begin
      w = host_swaps[e.lane][e.swap_number];
      if (w.state != SWAP_LOST)
        procedure_fault(4, $sformatf("records_taken of lane %0d was %0d at cycle %0d, expected at least %0d: the record of swap %0d (slot %0d) never arrived, and it was not taken as lost",
                                     e.lane, step4_taken[e.lane], step4_cycle, step4_taken[e.lane] + 1, e.swap_number, e.slot));
      else if ((w.had_well ? w.copy : 384'(0)) !== e.loaded)
        procedure_fault(4, $sformatf("lane %0d: the host's copy of the well that swap %0d took out differs from the record the lane loaded",
                                     e.lane, e.swap_number));
      else begin
        records_restored++;
        pass_check();
      end
    end
    records_lost[e.lane]++;
    expect_records.delete(k);
    expect_optional.delete(k);
  end
  for (int i = 0; i < lane_count; i++)
    for (int k = 0; k < host_swaps[i].size(); k++)
      if (host_swaps[i][k].state == SWAP_OPEN)
        fail($sformatf("offset %0d (%s) lane %0d: swap %0d of slot %0d returned no record", case_offset, case_name, i, k,
                       host_swaps[i][k].slot));

  // one swap per round
  for (; bounds_counted < bound_rounds.size(); bounds_counted++) begin
    int id;
    id = bound_rounds[bounds_counted];
    if (!packet_key.exists(id)) continue;
    if (key_bounds.exists(packet_key[id])) key_bounds[packet_key[id]]++;
    else key_bounds[packet_key[id]] = 1;
  end
  foreach (host_rounds[m]) begin
    int count;
    count = key_bounds.exists(host_rounds[m].key) ? key_bounds[host_rounds[m].key] : 0;
    if (count != 1)
      procedure_fault(3, $sformatf("round %0d (slot %0d) swapped %0d times, expected once", m + 1, host_rounds[m].slot, count));
  end

  // later mark ignored
  begin
    int unmatched_before;
    int boundaries_before;
    unmatched_before = unmatched_marks;
    boundaries_before = boundaries;
    for (int s = 0; s < 16; s++) begin
      beat_t b;
      b = content_beat(s);
      b.force_mark = (s == slot);
      beat_queue.push_back(b);
    end
    wait_until_idle("recovery mark", 3000);
    if (boundaries != boundaries_before || unmatched_marks != unmatched_before + 1)
      procedure_fault(3, $sformatf("a later mark on slot %0d found a round of its own", slot));
    else pass_check();
  end

  // settled counts
  host_read_status("recovery settled");
  if (top_field(ROUNDS_COMMITTED) != modulo(host_rounds.size()))
    procedure_fault(3, $sformatf("rounds_committed is %0d once settled, expected %0d, the rounds sent since the core reset",
                                 top_field(ROUNDS_COMMITTED), modulo(host_rounds.size())));
  else pass_check();
  for (int i = 0; i < lane_count; i++) begin
    if (top_field(RECORDS_TAKEN + i) != modulo(host_swaps[i].size()))
      procedure_fault(4, $sformatf("records_taken of lane %0d is %0d once settled, expected %0d, the lane's swaps since the core reset",
                                   i, top_field(RECORDS_TAKEN + i), modulo(host_swaps[i].size())));
    else pass_check();
  end
endtask

task automatic recovery_case(recovery_case_t c);
  int offset;
  int which;
  bit lossy;
  bit waiting;
  int second_step;
  int slot;
  logic [7:0] mask;
  logic [383:0] records[LANES];
  int id;
  int key;
  int n;
  int beats;
  int waited;
  int conclusion;
  int first_committed;
  int procedures;
  int actual_offset;
  int beats_taken;
  int aborted_before;
  int aborted_limit;
  longint reset_cycle;
  bit cut;
  real core_period_seen;
  real state_period_seen;
  real last_beat;
  real reset_start;

  offset = c.offset;
  which = c.which;
  lossy = c.lossy;
  waiting = c.waiting;
  second_step = c.second_step;
  case (which)
    RESET_CORE: case_name = "core reset";
    RESET_BOTH: case_name = "both resets";
    default: case_name = waiting ? "waiting for a record buffer" : "state reset";
  endcase
  if (second_step != STEP_NONE) case_name = {case_name, $sformatf(", second at step %0d", second_step)};
  if (lossy) case_name = {case_name, ", records in the outbound FIFO"};
  case_offset = offset;
  slot = (offset + 64) % 16;
  mask = waiting ? 8'h3C : 8'hFF;
  rotation_group = 0;
  rotation_cycle_groups = 1'b0;
  rotations_left = 1000000;

  // records held in the outbound FIFO
  if (lossy) begin
    out_ready_mode = READY_STALL;
    out_stall_left = 1000000;
    for (int k = 1; k <= 2; k++) void'(host_random_round((slot + 5 * k) % 16, 8'(1 + $urandom_range(254))));
    recovery_wait_rounds("recovery earlier rounds", 3000);
    core_cycles(60);
  end

  // every record buffer held
  if (waiting) begin
    auto_mark = 1'b0;
    for (int k = 1; k <= 6; k++) void'(host_random_round((slot + k) % 16, mask));
    while (send_queue.size() > 0 || rounds_queued > 0) @(posedge clk_core);
    core_cycles(COMMIT_LIMIT + 20);
  end

  if (c.with_config) host_send_config(run_settings, 8'hFF);

  // paced round
  for (int i = 0; i < lane_count; i++) records[i] = stream_builder::random_record(lanes[i].settings);
  st_in_pace = RECOVERY_PACE;
  id = host_send_round(slot, mask, records);
  key = packet_key[id];
  n = host_rounds.size();
  beats = 1 + (384 * $countones(mask) + 255) / 256;
  waited = 0;
  while (!packet_start_time.exists(id)) begin
    @(negedge clk_state);
    waited++;
    if (waited > 2000) begin
      fail($sformatf("offset %0d: the round's header was not taken", offset));
      return;
    end
  end
  core_period_seen = core_edge_time - core_edge_before;
  state_period_seen = state_edge_time - state_edge_before;
  last_beat = packet_start_time[id] + real'((beats - 1) * (RECOVERY_PACE + 1)) * state_period_seen;
  reset_start = clear_of_edges(last_beat + real'(offset) * core_period_seen + 0.1, core_period_seen - 0.15);
  actual_offset = int'($floor((reset_start - last_beat) / core_period_seen));
  if (actual_offset != offset || reset_start <= $realtime) begin
    fail($sformatf("offset %0d: the reset cannot be placed (%0.3f ns after the last beat)", offset, reset_start - last_beat));
    return;
  end

  // reset at the offset
  #(reset_start - $realtime);
  aborted_before = top_counters[ROUNDS_ABORTED].low;
  reset_cycle = cycle;
  st_in_pace = 0;
  out_stall_left = 0;
  second_fired = (second_step == STEP_NONE);
  if (second_step != STEP_NONE) begin
    fork
      second_reset(c.second_step, c.second_delay);
    join_none
  end
  recovery_reset(which);
  out_ready_mode = READY_ALWAYS;
  cut = !packet_end_time.exists(id);
  if (offset >= 0 && (cut || packet_end_time[id] < last_beat - 0.01 || packet_end_time[id] > last_beat + 0.01))
    fail($sformatf("offset %0d: the round's last beat was not taken at %0.3f ns as planned", offset, last_beat));
  if (offset < 0 && !cut) fail($sformatf("offset %0d: the round's last beat was taken before the reset", offset));
  beats_taken = cut ? int'($floor((reset_start - packet_start_time[id]) / (real'(RECOVERY_PACE + 1) * state_period_seen))) + 1
                    : beats;

  // procedure, repeated after a late reset
  conclusion = -1;
  first_committed = -1;
  procedures = 0;
  waited = 0;
  forever begin
    recovery_procedure(key, conclusion, first_committed);
    procedures++;
    while (!second_fired && waited <= 10000) begin
      @(posedge clk_core);
      waited++;
    end
    if (procedure_epoch == host_epoch || procedures >= 4) break;
  end
  recovery_step = STEP_NONE;
  if (which != RESET_STATE) align_detector_frames();

  // conclusion against the ports
  if (conclusion == OUTCOME_COMMITTED && cut)
    procedure_fault(3, $sformatf("rounds_committed is %0d, expected at most %0d: round %0d's last beat was never taken",
                                 first_committed, n - 1, n));
  if (conclusion == OUTCOME_COMMITTED && waiting)
    procedure_fault(3, $sformatf("rounds_committed is %0d, expected at most %0d: round %0d had no record buffer free",
                                 first_committed, n - 1, n));
  if (conclusion == OUTCOME_NOT_COMMITTED && !cut && !waiting && offset >= COMMIT_LIMIT)
    procedure_fault(3, $sformatf("rounds_committed is %0d, expected at least %0d: round %0d's last beat came %0d core cycles before the reset",
                                 first_committed, n, n, offset));

  // the top begins the first record with the round's first payload beat, and a waiting round is dropped uncounted
  if (which == RESET_STATE && second_step == STEP_NONE) begin
    aborted_limit = (conclusion == OUTCOME_COMMITTED || waiting || beats_taken < 2) ? 0 : 1;
    if (top_counters[ROUNDS_ABORTED].low - aborted_before > aborted_limit ||
        top_counters[ROUNDS_ABORTED].low < aborted_before)
      procedure_fault(2, $sformatf("rounds_aborted is %0d, expected %0d to %0d: round %0d %s, with %0d of its %0d beats taken before the reset at cycle %0d",
                                   top_counters[ROUNDS_ABORTED].low, aborted_before, aborted_before + aborted_limit, n,
                                   conclusion == OUTCOME_COMMITTED ? "was committed" : waiting ? "waited for a record buffer" :
                                   beats_taken < 2 ? "was cut before its first payload beat" :
                                   "was not committed", beats_taken, beats, reset_cycle));
    else pass_check();
  end

  if (which == RESET_STATE && !waiting && second_step == STEP_NONE) begin
    if (conclusion == OUTCOME_COMMITTED) sweep_committed.push_back(offset);
    else sweep_not_committed.push_back(offset);
  end
  if ($test$plusargs("verbose"))
    $display("offset %0d (%s): %s", offset, case_name,
             conclusion == OUTCOME_COMMITTED ? "committed" : conclusion == OUTCOME_NOT_COMMITTED ? "not committed" : "reloaded");

  recovery_settle(slot);
endtask

task automatic test_recovery(output int minimum);
  recovery_case_t cases[$];
  int window_first;
  int window_last;
  minimum = 5000;
  if (latency == 0) latency = 6;
  if (!$value$plusargs("first=%d", window_first)) window_first = -40;
  if (!$value$plusargs("last=%d", window_last)) window_last = 128;
  mark_delay = 128;
  host_recovery = 1'b1;
  recovery_step = STEP_NONE;
  rounds_settled = 0;
  round_keys = 0;
  bounds_counted = bound_rounds.size();
  host_epoch = 0;
  procedure_epoch = 0;
  step4_cycle = 0;
  resets_applied = 0;
  restarts = 0;
  resent_rounds = 0;
  records_restored = 0;
  procedure_faults = 0;
  for (int k = 0; k < 3; k++) outcomes[k] = 0;
  for (int i = 0; i < lane_count; i++) begin
    swaps_placed[i] = 0;
    host_lost[i] = 0;
    step4_taken[i] = 0;
    for (int s = 0; s < WELLS; s++) host_has_well[i][s] = 1'b0;
  end
  run_settings = adapter_settings(8);

  // acknowledge the power-up reset
  void'(send_status_request(8'h00, 1'b0, 1'b1));
  core_reset_unacknowledged = 1'b0;
  host_send_config(run_settings, 8'hFF);
  while (send_queue.size() > 0 || st_in_tvalid) @(posedge clk_core);
  core_cycles(80);
  for (int k = 0; k < 16; k++) void'(host_random_round(k, 8'hFF));
  rotation_group = 0;
  rotation_cycle_groups = 1'b0;
  rotations_left = 1000000;
  recovery_wait_rounds("recovery load", 16 * 60 + 2000);
  quiesce("recovery load");
  host_read_status("recovery load");

  // sweep, then rounds waiting for a buffer
  for (int offset = window_first; offset <= window_last; offset++)
    cases.push_back('{offset, RESET_STATE, offset % 2 == 0, 1'b0, STEP_NONE, 0, 1'b0});
  for (int k = 0; k < 4; k++) cases.push_back('{-12 + 30 * k, RESET_STATE, 1'b0, 1'b1, STEP_NONE, 0, 1'b0});

  // second state reset in the procedure
  cases.push_back('{2, RESET_STATE, 1'b1, 1'b0, STEP_READY, 1, 1'b0});
  cases.push_back('{1, RESET_STATE, 1'b0, 1'b0, STEP_END_BEAT, 0, 1'b1});
  cases.push_back('{0, RESET_STATE, 1'b1, 1'b0, STEP_REQUEST, 2, 1'b0});
  cases.push_back('{3, RESET_STATE, 1'b0, 1'b0, STEP_REQUEST, 25, 1'b1});
  cases.push_back('{6, RESET_STATE, 1'b1, 1'b0, STEP_ANSWER, 0, 1'b0});
  cases.push_back('{-10, RESET_STATE, 1'b1, 1'b0, STEP_RESEND, 2, 1'b0});
  cases.push_back('{-10, RESET_STATE, 1'b0, 1'b0, STEP_RESEND, 9, 1'b1});
  cases.push_back('{-10, RESET_STATE, 1'b1, 1'b0, STEP_RESEND, 13, 1'b0});
  cases.push_back('{-10, RESET_STATE, 1'b0, 1'b0, STEP_RESEND, 40, 1'b0});

  // core reset, alone and with the state reset
  cases.push_back('{-6, RESET_CORE, 1'b0, 1'b0, STEP_NONE, 0, 1'b0});
  cases.push_back('{30, RESET_CORE, 1'b1, 1'b0, STEP_NONE, 0, 1'b0});
  cases.push_back('{2, RESET_BOTH, 1'b1, 1'b0, STEP_NONE, 0, 1'b0});

  foreach (cases[k]) recovery_case(cases[k]);

  $display("recovery: %0d resets, %0d procedures: %0d committed, %0d not committed, %0d core reset; %0d restarts at step 1, %0d rounds resent, %0d records lost and restored, %0d faults",
           resets_applied, outcomes[0] + outcomes[1] + outcomes[2], outcomes[OUTCOME_COMMITTED],
           outcomes[OUTCOME_NOT_COMMITTED], outcomes[OUTCOME_CORE_RESET], restarts, resent_rounds, records_restored,
           procedure_faults);
  if (sweep_committed.size() > 0 && sweep_not_committed.size() > 0) begin
    int low[2];
    int high[2];
    low = '{1000, 1000};
    high = '{-1000, -1000};
    foreach (sweep_committed[k]) begin
      if (sweep_committed[k] < low[0]) low[0] = sweep_committed[k];
      if (sweep_committed[k] > high[0]) high[0] = sweep_committed[k];
    end
    foreach (sweep_not_committed[k]) begin
      if (sweep_not_committed[k] < low[1]) low[1] = sweep_not_committed[k];
      if (sweep_not_committed[k] > high[1]) high[1] = sweep_not_committed[k];
    end
    $display("recovery sweep: committed at %0d offsets from %0d to %0d, not committed at %0d offsets from %0d to %0d",
             sweep_committed.size(), low[0], high[0], sweep_not_committed.size(), low[1], high[1]);
  end
  if (fault_cases.size() > 0) begin
    string list;
    list = "";
    foreach (fault_cases[k]) list = {list, (k > 0) ? ", " : " ", fault_cases[k]};
    $display("recovery faults in %0d cases:%s", fault_cases.size(), list);
  end
  if (outcomes[OUTCOME_COMMITTED] == 0 || outcomes[OUTCOME_NOT_COMMITTED] == 0 || outcomes[OUTCOME_CORE_RESET] == 0)
    fail("recovery: the cases did not reach every outcome");
  if (restarts == 0) fail("recovery: no second reset restarted the procedure");
endtask
