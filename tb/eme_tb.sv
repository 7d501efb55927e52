`timescale 1ns/1ps

module eme_tb;
  import eme_tb_pkg::*;

  localparam real STATE_PERIOD = 1.4992;
  localparam int RESET_NS = 10;
  localparam int QUIET_AFTER_RESET = 5;
  localparam int BOUNDARY_SPACING = 17;

  logic clk_core;
  logic clk_state;
  logic rst_core_n;
  logic rst_state_n;

  logic [255:0] smp_tdata;
  logic smp_tvalid;
  wire smp_tready;
  logic [7:0] lbl_valid;
  logic [127:0] lbl_data;
  wire [7:0] mdl_valid;
  wire [55:0] mdl_slot;
  wire [2559:0] mdl_data;
  logic [255:0] st_in_tdata;
  logic st_in_tvalid;
  logic st_in_tlast;
  wire st_in_tready;
  wire [255:0] st_out_tdata;
  wire st_out_tvalid;
  wire st_out_tlast;
  logic st_out_tready;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  eme_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_state(clk_state),
    .rst_state_n(rst_state_n),
    .smp_tdata(smp_tdata),
    .smp_tvalid(smp_tvalid),
    .smp_tready(smp_tready),
    .lbl_valid(lbl_valid),
    .lbl_data(lbl_data),
    .mdl_valid(mdl_valid),
    .mdl_slot(mdl_slot),
    .mdl_data(mdl_data),
    .st_in_tdata(st_in_tdata),
    .st_in_tvalid(st_in_tvalid),
    .st_in_tlast(st_in_tlast),
    .st_in_tready(st_in_tready),
    .st_out_tdata(st_out_tdata),
    .st_out_tvalid(st_out_tvalid),
    .st_out_tlast(st_out_tlast),
    .st_out_tready(st_out_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real core_period;
  int latency;
  int seed;
  int failures;
  int checks;
  string first_failure;

  // scoreboard
  int lane_count = LANES;
  lane_model lanes[LANES];
  span_counter top_counters[TOP_COUNTERS];

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 20) $display("%0.1f ns: check failed: %s", $realtime, message);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    clk_state = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.2987;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed));
  end

  initial begin
    #0.2;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  real state_phase;
  initial begin
    state_phase = 0.3 + real'($urandom_range(1400)) / 1000.0;
    #(state_phase);
    forever begin
      clk_state = 1'b1;
      #(STATE_PERIOD / 2.0);
      clk_state = 1'b0;
      #(STATE_PERIOD / 2.0);
    end
  end

  real core_edge_time;
  real core_edge_before;
  real state_edge_time;
  real state_edge_before;

  // core-side bookkeeping
  longint cycle;
  longint state_cycle;
  bit judging;
  longint core_reset_seen;
  longint state_reset_seen;
  real core_reset_time;

  // sample beats
  typedef struct {
    bit idle;
    int slot;
    int x0[LANES];
    int x1[LANES];
    int state[LANES];
    int frame_shift[LANES];
    bit no_label[LANES];
    logic [7:0] mark;
    bit force_mark;
    bit generated;
  } beat_t;

  beat_t beat_queue[$];
  beat_t beat_now;
  bit beat_now_valid;

  // rotation generator
  int rotations_left;
  int rotation_group;
  bit rotation_cycle_groups;
  int content_mode;
  localparam int CONTENT_RANDOM = 0;
  localparam int CONTENT_VECTORS = 1;
  int forced_state;

  // detector's own frame count and well generation per lane and slot
  int detector_frame[LANES][128];
  int detector_generation[LANES][128];

  // labels in flight by the cycle that takes them
  label_t label_line[longint][LANES];
  label_t label_inject[longint][LANES];
  label_t label_now[LANES];

  // swap rounds as the bench sees them
  typedef round_record round_t;

  round_t rounds_pending[$];
  bit auto_mark;
  int mark_delay;
  bit mark_outstanding;
  bit marked_transfer;
  int marked_round_slot;
  logic [7:0] marked_mask;
  bit marked_must_bound;
  longint last_boundary;
  bit withholding;
  int boundaries;
  int unmatched_marks;
  longint boundary_cycles[$];

  // throughput window
  bit window_open;
  longint window_start;
  longint window_beats;
  longint window_cycles;
  int window_rounds;

  // totals for the summary
  int model_words;

  // outbound expectations
  outgoing_t expect_records[$];
  bit expect_optional[$];
  longint packets_received;
  longint packets_since_reset;
  bit vector_phase_out;
  int rounds_queued;
  int fill_until;
  bit fill_on_boundary;
  int fill_length;
  int idle_percent;
  int lane_state_override[LANES];
  longint last_transfer;

  // state stream in
  typedef struct {
    logic [255:0] data;
    bit last;
    int packet;
  } stream_beat_t;

  typedef packet_record packet_t;

  stream_beat_t send_queue[$];
  packet_t packets[int];
  real packet_start_time[int];
  real packet_end_time[int];
  int st_in_pace;
  int pace_left;
  int packet_count;
  int packet_in_progress;
  stream_beat_t send_now;

  // status expectations
  typedef struct {
    longint low[LANE_COUNTERS];
    bit valid;
  } status_expect_t;
  status_expect_t lane_status_expect[LANES];
  longint top_status_low[TOP_COUNTERS];
  bit top_status_valid;
  longint packets_at_request;
  int status_records;

  // state stream out
  int out_ready_mode;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  int out_stall_left;
  logic [255:0] out_beats[$];
  int aborted_packets;
  bit out_packet_cut;
  bit out_cut_strict;
  logic [255:0] out_hold_data;
  bit out_hold_last;
  bit out_hold_valid;
  int well_records_received;
  longint last_record_cycle;

  // records received since the core reset
  int arrived_count[LANES];
  int arrived_slot[LANES][$];
  int arrived_swap[LANES][$];
  int records_lost[LANES];
  int top_status_arrived[LANES];
  int lane_status_count[LANES];
  int top_status_count;
  logic [383:0] top_status_value;
  int packets_lost_slack;
  int bound_rounds[$];

  // expected core_reset flag
  localparam int FLAG_CLEAR = 0;
  localparam int FLAG_SET = 1;
  localparam int FLAG_EITHER = 2;
  int core_flag;
  int top_status_flag;
  longint flag_cleared;

  // recovery host
  bit host_recovery;
  bit receive_dropping;

  function automatic logic [31:0] slice_of(int slot, int x0, int x1, bit mark);
    logic [31:0] s;
    s[11:0] = 12'(x0);
    s[23:12] = 12'(x1);
    s[30:24] = 7'(slot);
    s[31] = mark;
    return s;
  endfunction

  function automatic beat_t random_beat(int slot);
    beat_t b;
    b.idle = 1'b0;
    b.slot = slot;
    b.mark = 8'h00;
    b.force_mark = 1'b0;
    b.generated = 1'b0;
    for (int i = 0; i < lane_count; i++) begin
      b.x0[i] = $urandom_range(4095);
      b.x1[i] = $urandom_range(4095);
      b.state[i] = (lane_state_override[i] >= 0) ? lane_state_override[i] :
                   (forced_state >= 0) ? forced_state : $urandom_range(4);
      b.frame_shift[i] = 0;
      b.no_label[i] = 1'b0;
    end
    return b;
  endfunction

  function automatic beat_t idle_beat();
    beat_t b;
    b = random_beat(0);
    b.idle = 1'b1;
    return b;
  endfunction

  // vectors, one line per lane and slot
  logic [15:0] vector_label[LANES][WELLS];
  logic [31:0] vector_sample[LANES][WELLS];
  logic [383:0] vector_record_in[LANES][WELLS];
  logic [383:0] vector_record_out[LANES][WELLS];
  logic [255:0] vector_header;
  bit vector_used[LANES][WELLS];

  function automatic beat_t content_beat(int slot);
    beat_t b;
    b = random_beat(slot);
    if (content_mode == CONTENT_VECTORS) begin
      for (int i = 0; i < lane_count; i++) begin
        b.state[i] = 5;
        if (slot < WELLS && detector_generation[i][slot] == 1 && !vector_used[i][slot] &&
            detector_frame[i][slot] == int'(vector_label[i][slot][15:10])) begin
          b.x0[i] = int'(vector_sample[i][slot][11:0]);
          b.x1[i] = int'(vector_sample[i][slot][23:12]);
          b.state[i] = int'(vector_label[i][slot][2:0]);
          vector_used[i][slot] = 1'b1;
        end
      end
    end
    return b;
  endfunction

  function automatic void fill_rotation();
    for (int k = 0; k < 16; k++) begin
      beat_t b;
      b = idle_beat();
      b.idle = 1'b0;
      b.slot = 16 * rotation_group + k;
      b.generated = 1'b1;
      beat_queue.push_back(b);
      if (k % 2 == 1 && idle_percent > 0 && $urandom_range(99) < idle_percent) begin
        int n;
        n = 1 + $urandom_range(3);
        repeat (n) beat_queue.push_back(idle_beat());
      end
    end
    if (rotation_cycle_groups) rotation_group = (rotation_group + 1) % (WELLS / 16);
  endfunction

  function automatic bit round_ready(round_t r);
    return r.complete >= 0 && cycle - r.complete >= mark_delay;
  endfunction

  function automatic int outgoing_waiting(int lane);
    int n;
    n = 0;
    foreach (expect_records[i]) if (expect_records[i].lane == lane && !expect_optional[i]) n++;
    return n;
  endfunction


  function automatic void collect_outgoing();

    for (int i = 0; i < lane_count; i++) begin
      while (lanes[i].outgoing.size() > 0) begin
        expect_records.push_back(lanes[i].outgoing.pop_front());
        expect_optional.push_back(1'b0);
      end
    end
  endfunction

  // core engine
  initial begin
    cycle = 0;
    judging = 1'b0;
    core_reset_seen = -100;
    state_reset_seen = -100;
    beat_now_valid = 1'b0;
    rotations_left = 0;
    rotation_group = 0;
    rotation_cycle_groups = 1'b0;
    content_mode = CONTENT_RANDOM;
    forced_state = -1;
    auto_mark = 1'b1;
    mark_delay = 40;
    mark_outstanding = 1'b0;
    marked_transfer = 1'b0;
    last_boundary = -100;
    withholding = 1'b0;
    boundaries = 0;
    unmatched_marks = 0;
    window_open = 1'b0;
    window_beats = 0;
    window_cycles = 0;
    window_rounds = 0;
    model_words = 0;
    vector_phase_out = 1'b0;
    rounds_queued = 0;
    fill_until = -1;
    fill_on_boundary = 1'b0;
    fill_length = 0;
    idle_percent = 0;
    last_transfer = -1;
    for (int i = 0; i < lane_count; i++) lane_state_override[i] = -1;
    failures = 0;
    checks = 0;
    smp_tvalid = 1'b0;
    smp_tdata = '0;
    lbl_valid = '0;
    lbl_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < lane_count; i++) begin
      lanes[i] = new(i);
      label_now[i].valid = 1'b0;
      for (int s = 0; s < 128; s++) begin
        detector_frame[i][s] = 0;
        detector_generation[i][s] = 0;
      end
      for (int s = 0; s < WELLS; s++) vector_used[i][s] = 1'b0;
    end
    for (int i = 0; i < TOP_COUNTERS; i++) top_counters[i] = new();
  end

  function automatic void core_reset_scoreboard();
    for (int i = 0; i < lane_count; i++) begin
      lanes[i].reset();
      for (int s = 0; s < 128; s++) begin
        detector_frame[i][s] = 0;
        detector_generation[i][s] = 0;
      end
    end
    label_line.delete();
    rounds_pending.delete();
    mark_outstanding = 1'b0;
    marked_transfer = 1'b0;
    withholding = 1'b0;
    foreach (expect_optional[i]) expect_optional[i] = 1'b1;
    for (int i = 0; i < TOP_COUNTERS; i++) top_counters[i].clear();
    for (int i = 0; i < lane_count; i++) lane_status_expect[i].valid = 1'b0;
    top_status_valid = 1'b0;
    fill_until = -1;

    // the host goes on with a cut packet, and the top drops the rest of it
    if (packet_in_progress >= 0) begin
      packet_t p;
      p = packets[packet_in_progress];
      p.cut = 1'b1;
      packets[packet_in_progress] = p;
      top_counters[RX_CUT_PACKETS].add();
    end

    // a packet on st_out that was cut is closed with an aborted beat
    out_packet_cut = (out_beats.size() > 0) || (st_out_tvalid === 1'b1);
    out_cut_strict = out_beats.size() > 0;
    packets_since_reset = 0;
    aborted_packets = 0;
    packets_lost_slack = 0;
    core_flag = FLAG_SET;
    receive_dropping = packet_in_progress >= 0;
    // a record of an earlier swap can still arrive in a packet that the transmitter held, and is not counted
    foreach (expect_records[i]) expect_records[i].swap_number = -1;
    for (int i = 0; i < lane_count; i++) begin
      arrived_count[i] = 0;
      arrived_slot[i].delete();
      arrived_swap[i].delete();
      records_lost[i] = 0;
    end
  endfunction

  // the state reset loses the FIFOs and the round being received
  function automatic void state_reset_scoreboard();
    if ($test$plusargs("verbose")) begin
      $display("cycle %0d: state reset, packet in progress %0d", cycle, packet_in_progress);
      foreach (rounds_pending[i])
        $display("  pending round %0d slot %0d complete at %0d", rounds_pending[i].id, rounds_pending[i].slot, rounds_pending[i].complete);
    end
    for (int i = 0; i < rounds_pending.size(); i++) begin
      if (cycle - rounds_pending[i].complete < 200) begin
        rounds_pending[i].uncertain = 1'b1;
        top_counters[ROUNDS_ABORTED].add_maybe();
      end
    end
    if (packet_in_progress >= 0) begin
      packet_t p;
      p = packets[packet_in_progress];
      p.cut = 1'b1;
      packets[packet_in_progress] = p;
      if (p.kind == 2) top_counters[ROUNDS_ABORTED].add_maybe();
    end
    foreach (expect_optional[i]) expect_optional[i] = 1'b1;
    for (int i = 0; i < lane_count; i++) lane_status_expect[i].valid = 1'b0;
    top_status_valid = 1'b0;
    receive_dropping = 1'b0;
    // an acknowledgement still in the receive FIFO is lost
    if (core_flag == FLAG_CLEAR && cycle - flag_cleared < 200) core_flag = FLAG_EITHER;
  endfunction

  always @(posedge clk_core) begin
    bit transfer;
    bit quiet;
    bit forced[LANES];
    logic [7:0] mask;

    cycle = cycle + 1;
    for (int i = 0; i < lane_count; i++) forced[i] = 1'b0;

    // core reset
    if (!rst_core_n) begin
      if (cycle - core_reset_seen > 1) core_reset_scoreboard();
      core_reset_seen = cycle;
    end
    quiet = !judging || (cycle - core_reset_seen <= QUIET_AFTER_RESET);

    // ready low in reset
    if (judging && !rst_core_n) begin
      if (smp_tready !== 1'b0)
        fail($sformatf("cycle %0d: smp_tready not low in core reset (reset fell at %0.3f ns)", cycle, core_reset_time));
      if (mdl_valid !== 8'h00) fail($sformatf("cycle %0d: mdl_valid not low in core reset", cycle));
    end
    if (judging && !quiet && $isunknown(smp_tready)) fail("smp_tready unknown after reset");

    // swap boundary of the beat taken at the previous edge
    if (marked_transfer && rst_core_n) begin
      marked_transfer = 1'b0;
      mark_outstanding = 1'b0;
      if (smp_tready === 1'b0 && !quiet) begin
        round_t r;
        bit found;
        found = 1'b0;
        while (rounds_pending.size() > 0 && !found) begin
          r = rounds_pending.pop_front();
          if (r.slot == marked_round_slot) found = 1'b1;
          else if (r.uncertain) begin
            for (int i = 0; i < lane_count; i++) if (r.mask[i]) lanes[i].drop_round(r.id);
            top_counters[ROUNDS_ABORTED].confirm();
            top_counters[ROUNDS_DONE].high--;
          end else begin
            fail($sformatf("cycle %0d: boundary on slot %0d, oldest round is for slot %0d",
                           cycle - 1, marked_round_slot, r.slot));
          end
        end
        if (found) begin
          if ($test$plusargs("verbose")) $display("cycle %0d: boundary for round %0d slot %0d", cycle - 1, r.id, r.slot);
          if (cycle - 1 - last_boundary < BOUNDARY_SPACING)
            fail($sformatf("cycle %0d: boundaries %0d cycles apart", cycle - 1, cycle - 1 - last_boundary));
          last_boundary = cycle - 1;
          boundaries++;
          bound_rounds.push_back(r.id);
          boundary_cycles.push_back(cycle - 1);
          if (window_open) window_rounds++;
          top_counters[ROUNDS_DONE].confirm();
          if (fill_on_boundary) begin
            fill_until = cycle + latency + fill_length;
            fill_on_boundary = 1'b0;
          end
          for (int i = 0; i < lane_count; i++) begin
            if (r.mask[i]) begin
              bit was_pending;
              was_pending = lanes[i].swap_pending;
              lanes[i].bound(r.slot, cycle - 1);
              forced[i] = was_pending;
              detector_frame[i][r.slot] = 0;
              detector_generation[i][r.slot]++;
            end
          end
          withholding = 1'b1;
          pass_check();
        end else begin
          fail($sformatf("cycle %0d: boundary with no round for slot %0d", cycle - 1, marked_round_slot));
        end
      end else if (rst_core_n && !quiet) begin
        unmatched_marks++;
        top_counters[MARKS_UNMATCHED].add();
        // a round that a state reset may have aborted is given up after a few marks
        if (rounds_pending.size() > 0 && rounds_pending[0].uncertain && rounds_pending[0].slot == marked_round_slot) begin
          rounds_pending[0].misses++;
          if (rounds_pending[0].misses >= 4) begin
            round_t r;
            r = rounds_pending.pop_front();
            for (int i = 0; i < lane_count; i++) if (r.mask[i]) lanes[i].drop_round(r.id);
            top_counters[ROUNDS_ABORTED].confirm();
            top_counters[ROUNDS_DONE].high--;
          end
        end
        if (marked_must_bound)
          fail($sformatf("cycle %0d: marked beat of slot %0d for a committed round was not a boundary",
                         cycle - 1, marked_round_slot));
      end
    end else if (judging && !quiet && smp_tready === 1'b0 && !withholding) begin
      fail($sformatf("cycle %0d: smp_tready low outside a swap boundary", cycle));
    end
    if (smp_tready === 1'b1 && withholding && $test$plusargs("verbose"))
      $display("cycle %0d: boundary at %0d, withheld %0d cycles", cycle, last_boundary, cycle - last_boundary - 1);
    if (smp_tready === 1'b1) withholding = 1'b0;

    // sample transfer at this edge
    transfer = smp_tvalid && (smp_tready === 1'b1) && rst_core_n;
    if (transfer) begin
      longint label_cycle;
      label_cycle = cycle + latency;
      if (beat_now.mark != 0) begin
        marked_transfer = 1'b1;
      end
      if (window_open) window_beats++;
      last_transfer = cycle;
      for (int i = 0; i < lane_count; i++) begin
        int s;
        label_t l;
        s = beat_now.slot;
        l.valid = !beat_now.no_label[i];
        l.state = beat_now.state[i];
        l.slot = s;
        l.frame = (detector_frame[i][s] + beat_now.frame_shift[i] + 64) % 64;
        l.generation = detector_generation[i][s];
        label_line[label_cycle][i] = l;
        detector_frame[i][s] = (detector_frame[i][s] + 1) % 64;
        lanes[i].sample(s, beat_now.x0[i], beat_now.x1[i]);
      end
    end
    if (window_open) window_cycles++;

    // labels taken at this edge
    for (int i = 0; i < lane_count; i++) begin
      if (!rst_core_n) continue;
      if (cycle - core_reset_seen <= QUIET_AFTER_RESET) begin
        if (label_now[i].valid) lanes[i].counters[DISCARD_EMPTY].add_maybe();
        continue;
      end
      lanes[i].label(label_now[i], cycle, forced[i]);
    end
    collect_outgoing();

    // model port
    for (int i = 0; i < lane_count; i++) begin
      logic valid;
      valid = mdl_valid[i];
      if (!judging || !rst_core_n) continue;
      while (lanes[i].expected.size() > 0 && lanes[i].expected[0].last < cycle) begin
        model_word_t w;
        w = lanes[i].expected.pop_front();
        fail($sformatf("cycle %0d lane %0d: model word for slot %0d missing (due cycle %0d)",
                       cycle, i, w.slot, w.first));
      end
      if (valid === 1'b1) begin
        if (lanes[i].expected.size() > 0 && lanes[i].expected[0].first <= cycle) begin
          model_word_t w;
          w = lanes[i].expected.pop_front();
          if (int'(mdl_slot[7*i +: 7]) != w.slot)
            fail($sformatf("cycle %0d lane %0d: model slot %0d, expected %0d", cycle, i,
                           mdl_slot[7*i +: 7], w.slot));
          else if (mdl_data[320*i +: 320] !== w.data)
            fail($sformatf("cycle %0d lane %0d slot %0d: model word %h, expected %h", cycle, i, w.slot,
                           mdl_data[320*i +: 320], w.data));
          else begin
            pass_check();
            model_words++;
          end
        end else if (!quiet) begin
          fail($sformatf("cycle %0d lane %0d: model word for slot %0d not expected", cycle, i,
                         mdl_slot[7*i +: 7]));
        end
      end else if (valid !== 1'b0 && !quiet) begin
        fail($sformatf("cycle %0d lane %0d: mdl_valid unknown", cycle, i));
      end
    end
    for (int i = 0; i < lane_count; i++) begin
      if (lanes[i].errors > 0) begin
        fail($sformatf("lane %0d scoreboard: %s", i, lanes[i].last_error));
        lanes[i].errors = 0;
      end
    end

    // next sample beat
    if (transfer || !smp_tvalid) begin
      beat_now_valid = 1'b0;
      if (beat_queue.size() == 0 && rotations_left > 0) begin
        fill_rotation();
        rotations_left--;
      end
      if (beat_queue.size() > 0) begin
        beat_now = beat_queue.pop_front();
        // generated beats take their contents when they are driven, after any boundary before them
        if (beat_now.generated) beat_now = content_beat(beat_now.slot);
        beat_now_valid = !beat_now.idle;
      end
      if (beat_now_valid) begin
        mask = beat_now.mark;
        if (auto_mark && !mark_outstanding && !marked_transfer && rounds_pending.size() > 0 &&
            beat_now.slot == rounds_pending[0].slot && round_ready(rounds_pending[0]) &&
            cycle + 1 - last_boundary >= BOUNDARY_SPACING) begin
          bit must;
          mask = rounds_pending[0].mask;
          must = !rounds_pending[0].uncertain && cycle - rounds_pending[0].complete >= 150 &&
                 rounds_pending.size() <= 2;
          for (int i = 0; i < lane_count; i++) if (mask[i] && outgoing_waiting(i) > 3) must = 1'b0;
          marked_must_bound = must;
          marked_round_slot = rounds_pending[0].slot;
          mark_outstanding = 1'b1;
        end else if (beat_now.force_mark) begin
          mask = 8'hFF;
          marked_must_bound = 1'b0;
          marked_round_slot = beat_now.slot;
          mark_outstanding = 1'b1;
        end else begin
          mask = 8'h00;
        end
        beat_now.mark = mask;
        for (int i = 0; i < lane_count; i++)
          smp_tdata[32*i +: 32] <= slice_of(beat_now.slot, beat_now.x0[i], beat_now.x1[i], mask[i]);
        smp_tvalid <= 1'b1;
      end else begin
        smp_tvalid <= 1'b0;
      end
    end

    // next labels
    for (int i = 0; i < lane_count; i++) begin
      label_t l;
      l.valid = 1'b0;
      l.state = 0;
      l.slot = 0;
      l.frame = 0;
      l.generation = 0;
      if (label_line.exists(cycle + 1)) l = label_line[cycle + 1][i];
      if (label_inject.exists(cycle + 1) && label_inject[cycle + 1][i].valid) l = label_inject[cycle + 1][i];
      if (!l.valid && cycle + 1 <= fill_until) begin
        // an out-of-range label fills the gap, so the lane sees no gap
        l.valid = 1'b1;
        l.state = 0;
        l.slot = 127;
        l.frame = 0;
        l.generation = 0;
      end
      label_now[i] = l;
      lbl_valid[i] <= l.valid;
      lbl_data[16*i +: 16] <= {6'(l.frame), 7'(l.slot), 3'(l.state)};
    end
    if (label_line.exists(cycle + 1)) label_line.delete(cycle + 1);
    if (label_inject.exists(cycle + 1)) label_inject.delete(cycle + 1);
  end

  initial begin
    st_in_tvalid = 1'b0;
    st_in_tdata = '0;
    st_in_tlast = 1'b0;
    packet_count = 0;
    packet_in_progress = -1;
    st_in_pace = 0;
    pace_left = 0;
    state_cycle = 0;
    top_status_valid = 1'b0;
    top_status_flag = FLAG_EITHER;
    core_flag = FLAG_SET;
    flag_cleared = -1000;
    host_recovery = 1'b0;
    receive_dropping = 1'b0;
    status_records = 0;
    for (int i = 0; i < lane_count; i++) lane_status_expect[i].valid = 1'b0;
  end

  function automatic void packet_complete(int id);
    packet_t p;
    p = packets[id];
    p.complete = cycle;
    packets[id] = p;
    if ($test$plusargs("verbose")) $display("cycle %0d: packet %0d of kind %0d complete", cycle, id, p.kind);
    if (p.kind == 2) rounds_queued--;
    if (p.cut) return;
    if (p.bad) begin
      top_counters[RX_BAD_PACKETS].add();
      if (p.kind == 2) top_counters[ROUNDS_ABORTED].add_maybe();
      return;
    end
    case (p.kind)
      1: begin
        for (int i = 0; i < lane_count; i++) if (p.mask[i]) lanes[i].configure(p.settings);
      end
      2: begin
        round_t r;
        r = p.round;
        r.complete = cycle;
        r.uncertain = 1'b0;
        for (int i = 0; i < lane_count; i++) if (r.mask[i]) lanes[i].push_record(r.slot, r.records[i], r.id);
        rounds_pending.push_back(r);
        top_counters[ROUNDS_DONE].add_maybe();
      end
      3: begin
        for (int i = 0; i < lane_count; i++) begin
          if (p.mask[i]) begin
            lane_status_expect[i].valid = 1'b1;
            for (int c = 0; c < LANE_COUNTERS; c++) lane_status_expect[i].low[c] = lanes[i].counters[c].low;
          end
        end
        if (p.top) begin
          top_status_valid = 1'b1;
          for (int c = 0; c < TOP_COUNTERS; c++) top_status_low[c] = top_counters[c].low;
          packets_at_request = packets_since_reset;
          // the order of the clear and the read in one request is free
          top_status_flag = (p.clear_core_reset && core_flag != FLAG_CLEAR) ? FLAG_EITHER : core_flag;
        end
        if (p.clear_core_reset) begin
          core_flag = FLAG_CLEAR;
          flag_cleared = cycle;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_state) begin
    bit taken;
    state_cycle = state_cycle + 1;
    if ($test$plusargs("verbose") && (!rst_core_n || !rst_state_n))
      $display("%0.3f ns: reset low at st_in, st_in_tready %b, st_in_tvalid %b", $realtime, st_in_tready, st_in_tvalid);
    if (judging && (!rst_core_n || !rst_state_n) && st_in_tready !== 1'b0)
      fail($sformatf("%0.3f ns: st_in_tready not low in reset (core reset %0b, state reset %0b)", $realtime,
                     !rst_core_n, !rst_state_n));
    if (!rst_state_n) begin
      if (state_cycle - state_reset_seen > 1 && judging) state_reset_scoreboard();
      state_reset_seen = state_cycle;
      // the host resets with its own domain and gives up the packet
      if (packet_in_progress >= 0) begin
        while (send_queue.size() > 0 && send_queue[0].packet == packet_in_progress) void'(send_queue.pop_front());
        if (packets[packet_in_progress].kind == 2 && !packets[packet_in_progress].dropped) rounds_queued--;
        packets[packet_in_progress].dropped = 1'b1;
        packet_in_progress = -1;
      end
      if (host_recovery) abandon_packets();
      pace_left = 0;
      st_in_tvalid <= 1'b0;
    end else if (host_recovery && !rst_core_n) begin
      abandon_packets();
      pace_left = 0;
      st_in_tvalid <= 1'b0;
    end else begin
      taken = st_in_tvalid && (st_in_tready === 1'b1);
      if (taken) begin
        if (packets[send_now.packet].started < 0) begin
          packet_t p;
          p = packets[send_now.packet];
          p.started = cycle;
          packets[send_now.packet] = p;
          packet_start_time[send_now.packet] = $realtime;
        end
        packet_in_progress = send_now.packet;
        if (send_now.last) begin
          packet_in_progress = -1;
          receive_dropping = 1'b0;
          packet_end_time[send_now.packet] = $realtime;
          packet_complete(send_now.packet);
        end
        pace_left = st_in_pace;
      end
      if (taken || !st_in_tvalid) begin
        if (!taken && pace_left > 0) pace_left--;
        if (pace_left > 0) begin
          st_in_tvalid <= 1'b0;
        end else if (send_queue.size() > 0) begin
          send_now = send_queue.pop_front();
          st_in_tdata <= send_now.data;
          st_in_tlast <= send_now.last;
          st_in_tvalid <= 1'b1;
        end else begin
          st_in_tvalid <= 1'b0;
        end
      end
    end
  end

  // host drops on reset
  function automatic void drop_packet(int id);
    packet_t p;
    for (int b = send_queue.size() - 1; b >= 0; b--) if (send_queue[b].packet == id) send_queue.delete(b);
    p = packets[id];
    if (p.dropped || p.complete >= 0) return;
    p.dropped = 1'b1;
    p.cut = 1'b1;
    if (p.kind == 2) rounds_queued--;
  endfunction

  function automatic void abandon_packets();
    if (st_in_tvalid) drop_packet(send_now.packet);
    while (send_queue.size() > 0) drop_packet(send_queue[0].packet);
  endfunction

  // packet builders
  function automatic int new_packet(int kind);
    packet_t p;
    p = new(kind);
    p.round.id = packet_count;
    packets[packet_count] = p;
    packet_count++;
    return packet_count - 1;
  endfunction

  function automatic void queue_beat(int id, logic [255:0] data, bit last);
    stream_beat_t b;
    b.data = data;
    b.last = last;
    b.packet = id;
    send_queue.push_back(b);
  endfunction

  function automatic int send_config(config_t c, logic [7:0] mask);
    int id;
    packet_t p;
    id = new_packet(1);
    p = packets[id];
    p.settings = c;
    p.mask = mask;
    packets[id] = p;
    queue_beat(id, config_header(c, mask), 1'b1);
    return id;
  endfunction

  function automatic int send_status_request(logic [7:0] mask, bit top, bit clear_core_reset);
    int id;
    packet_t p;
    logic [255:0] h;
    id = new_packet(3);
    p = packets[id];
    p.mask = mask;
    p.top = top;
    p.clear_core_reset = clear_core_reset;
    packets[id] = p;
    h = '0;
    h[3:0] = KIND_STATUS;
    h[11:4] = mask;
    h[12] = top;
    h[13] = clear_core_reset;
    queue_beat(id, h, 1'b1);
    return id;
  endfunction

  function automatic int send_status(logic [7:0] mask, bit top);
    return send_status_request(mask, top, 1'b0);
  endfunction

  // beats of a swap round; extra or missing beats make a malformed packet
  function automatic int send_round_shaped(int slot, logic [7:0] mask, logic [383:0] records[LANES],
                                           int beat_change, bit bad);
    int id;
    packet_t p;
    beat_list_t beats;
    id = new_packet(2);
    rounds_queued++;
    p = packets[id];
    p.mask = mask;
    p.bad = bad;
    p.round.slot = slot;
    p.round.mask = mask;
    p.round.records = records;
    packets[id] = p;
    beats = stream_builder::round_beats(slot, mask, records, beat_change);
    for (int b = 0; b < beats.size(); b++) queue_beat(id, beats[b], b == beats.size() - 1);
    return id;
  endfunction

  function automatic int send_round(int slot, logic [7:0] mask, logic [383:0] records[LANES]);
    return send_round_shaped(slot, mask, records, 0, 1'b0);
  endfunction

  function automatic int send_random_round(int slot, logic [7:0] mask);
    logic [383:0] records[LANES];
    for (int i = 0; i < lane_count; i++) records[i] = stream_builder::random_record(lanes[i].settings);
    return send_round(slot, mask, records);
  endfunction

  initial begin
    st_out_tready = 1'b0;
    out_ready_mode = READY_ALWAYS;
    out_stall_left = 0;
    packets_received = 0;
    packets_since_reset = 0;
    aborted_packets = 0;
    out_packet_cut = 1'b0;
    out_cut_strict = 1'b0;
    out_hold_valid = 1'b0;
    well_records_received = 0;
    last_record_cycle = 0;
    top_status_count = 0;
    top_status_value = '0;
    packets_lost_slack = 0;
    for (int i = 0; i < LANES; i++) begin
      arrived_count[i] = 0;
      records_lost[i] = 0;
      top_status_arrived[i] = 0;
      lane_status_count[i] = 0;
    end
  end

  function automatic void check_lane_status(int lane, logic [383:0] r);
    if (!lane_status_expect[lane].valid) begin
      fail($sformatf("lane %0d status record not requested", lane));
      return;
    end
    lane_status_expect[lane].valid = 1'b0;
    lane_status_count[lane]++;
    for (int c = 0; c < LANE_COUNTERS; c++) begin
      longint value;
      longint low;
      longint high;
      value = longint'(r[16*c +: 16]);
      low = lane_status_expect[lane].low[c];
      high = lanes[lane].counters[c].high;
      if (c == SAMPLES_TAKEN) high = high + lanes[lane].counters[SAMPLE_RANGE].high;
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
      if (value < low || value > high)
        fail($sformatf("lane %0d counter %0d is %0d, expected %0d to %0d", lane, c, value, low, high));
      else pass_check();
    end
    if (r[383:16*LANE_COUNTERS] != 0) fail($sformatf("lane %0d status unused bits not zero", lane));
    status_records++;
  endfunction

  function automatic void check_top_status(logic [383:0] r);
    if (!top_status_valid) begin
      fail("top status record not requested");
      return;
    end
    top_status_valid = 1'b0;
    top_status_value = r;
    top_status_count++;
    for (int i = 0; i < lane_count; i++) top_status_arrived[i] = arrived_count[i];
    for (int c = 0; c < TOP_COUNTERS; c++) begin
      longint value;
      longint low;
      longint high;
      value = longint'(r[16*c +: 16]);
      low = top_status_low[c];
      high = top_counters[c].high;
      if (c == PACKETS_SENT) begin
        low = packets_at_request;
        high = packets_since_reset + 1 + aborted_packets + packets_lost_slack;
      end
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
      if (value < low || value > high)
        fail($sformatf("top counter %0d is %0d, expected %0d to %0d", c, value, low, high));
      else pass_check();
    end

    // both round counters count at the commit, and only rounds_done saturates
    if (r[16*ROUNDS_COMMITTED +: 16] != r[16*ROUNDS_DONE +: 16] && r[16*ROUNDS_DONE +: 16] != 16'hFFFF)
      fail($sformatf("top counter %0d (rounds_committed) is %0d, rounds_done is %0d", ROUNDS_COMMITTED,
                     r[16*ROUNDS_COMMITTED +: 16], r[16*ROUNDS_DONE +: 16]));
    else pass_check();

    // records_taken span, modulo 65536
    for (int i = 0; i < lane_count; i++) begin
      logic [15:0] value;
      longint low;
      longint high;
      value = r[16*(RECORDS_TAKEN + i) +: 16];
      low = arrived_count[i] + records_lost[i];
      high = lanes[i].counters[SWAPS_DONE].low;
      if (longint'(16'(value - 16'(low))) > high - low)
        fail($sformatf("top counter %0d (records_taken of lane %0d) is %0d, expected %0d to %0d modulo 65536",
                       RECORDS_TAKEN + i, i, value, low, high));
      else pass_check();
    end

    if (top_status_flag != FLAG_EITHER && r[CORE_RESET_BIT] !== 1'(top_status_flag))
      fail($sformatf("top status core_reset is %0b, expected %0d", r[CORE_RESET_BIT], top_status_flag));
    else pass_check();
    if (r[CORE_RESET_BIT-1:16*TOP_FIELDS] != 0 || r[383:256] != 0) fail("top status unused bits not zero");
    status_records++;
  endfunction

  function automatic void take_well_record(int lane, int slot, logic [383:0] r);
    for (int i = 0; i < expect_records.size(); i++) begin
      if (expect_records[i].lane == lane && expect_records[i].slot == slot && expect_records[i].record == r) begin
        if (expect_records[i].swap_number >= 0) begin
          arrived_count[lane]++;
          arrived_slot[lane].push_back(slot);
          arrived_swap[lane].push_back(expect_records[i].swap_number);
        end
        expect_records.delete(i);
        expect_optional.delete(i);
        well_records_received++;
        last_record_cycle = cycle;
        pass_check();
        if (content_mode == CONTENT_VECTORS && vector_phase_out && slot < WELLS) begin
          if (r !== vector_record_out[lane][slot])
            fail($sformatf("lane %0d slot %0d: outgoing record differs from the vectors", lane, slot));
          else pass_check();
        end
        return;
      end
    end
    fail($sformatf("lane %0d slot %0d: outgoing record %h not expected", lane, slot, r));
  endfunction


  function automatic void parse_packet();

    logic [255:0] trailer;
    int count;
    int payload_beats;
    logic [3071:0] payload;
    trailer = out_beats[out_beats.size() - 1];
    if (trailer[3:0] == KIND_ABORTED) begin
      if (!out_packet_cut) fail("aborted packet without a reset");
      else pass_check();
      aborted_packets++;
      out_beats.delete();
      out_packet_cut = 1'b0;
      out_cut_strict = 1'b0;
      return;
    end
    if (out_cut_strict) fail("record packet cut by the core reset was not closed with an aborted beat");
    out_packet_cut = 1'b0;
    out_cut_strict = 1'b0;
    if (trailer[3:0] != KIND_RECORDS) begin
      fail($sformatf("outbound packet of kind %0d", trailer[3:0]));
      out_beats.delete();
      return;
    end
    count = int'(trailer[7:4]);
    payload_beats = (384 * count + 255) / 256;
    if (count < 1 || count > 8 || out_beats.size() != payload_beats + 1) begin
      fail($sformatf("record packet of %0d beats for %0d records", out_beats.size(), count));
      out_beats.delete();
      return;
    end
    payload = '0;
    for (int b = 0; b < payload_beats; b++) payload[256*b +: 256] = out_beats[b];
    if (payload_beats * 256 > 384 * count && payload[384*count +: 128] != 0) fail("record packet padding not zero");
    for (int j = count; j < 8; j++) if (trailer[16*j + 8 +: 16] != 0) fail("unused trailer tag not zero");
    if (trailer[255:136] != 0) fail("trailer bits above the tags not zero");
    packets_received++;
    packets_since_reset++;
    for (int j = 0; j < count; j++) begin
      logic [15:0] tag;
      logic [383:0] r;
      tag = trailer[16*j + 8 +: 16];
      r = payload[384*j +: 384];
      case (int'(tag[11:10]))
        TAG_WELL: take_well_record(int'(tag[2:0]), int'(tag[9:3]), r);
        TAG_LANE_STATUS: begin
          if (tag[9:3] != 0) fail("lane status tag slot not zero");
          check_lane_status(int'(tag[2:0]), r);
        end
        TAG_TOP_STATUS: check_top_status(r);
        default: fail($sformatf("record tag of type %0d", tag[11:10]));
      endcase
    end
    out_beats.delete();
  endfunction

  always @(posedge clk_state) begin
    if (!rst_state_n) begin
      out_beats.delete();
      out_packet_cut = 1'b0;
      out_cut_strict = 1'b0;
      out_hold_valid = 1'b0;
    end else begin
      // hold rule
      if (judging && out_hold_valid) begin
        if (st_out_tvalid !== 1'b1) fail("st_out_tvalid dropped before the beat was taken");
        else if (st_out_tdata !== out_hold_data || st_out_tlast !== out_hold_last)
          fail("st_out beat changed before it was taken");
      end
      out_hold_valid = judging && (st_out_tvalid === 1'b1) && !st_out_tready;
      out_hold_data = st_out_tdata;
      out_hold_last = st_out_tlast;
      if (judging && $isunknown(st_out_tvalid)) fail("st_out_tvalid unknown");
      if (judging && st_out_tvalid === 1'b1 && st_out_tready) begin
        out_beats.push_back(st_out_tdata);
        if (st_out_tlast) parse_packet();
      end
    end
    case (out_ready_mode)
      READY_ALWAYS: st_out_tready <= 1'b1;
      READY_RANDOM: st_out_tready <= ($urandom_range(3) != 0);
      default: begin
        if (out_stall_left > 0) begin
          out_stall_left--;
          st_out_tready <= 1'b0;
        end else st_out_tready <= 1'b1;
      end
    endcase
  end

  // protocol rules
  st_out_held: assert property (@(posedge clk_state) disable iff (!rst_state_n || !judging)
                                st_out_tvalid && !st_out_tready |=> st_out_tvalid && $stable(st_out_tdata) && $stable(st_out_tlast))
    else fail("st_out beat not held until taken");
  model_known: assert property (@(posedge clk_core) disable iff (!rst_core_n || !judging) !$isunknown(mdl_valid))
    else fail("mdl_valid unknown after reset");
  ready_in_core_reset: assert property (@(posedge clk_core) disable iff (!judging) !rst_core_n |-> !smp_tready)
    else fail("smp_tready high in core reset");
  ready_in_reset: assert property (@(posedge clk_state) disable iff (!judging) !(rst_state_n && rst_core_n) |-> !st_in_tready)
    else fail("st_in_tready high in reset");

  // st_in source rule, the bench's own side
  logic [255:0] in_hold_data;
  bit in_hold_valid;
  initial in_hold_valid = 1'b0;
  always @(posedge clk_state) begin
    if (judging && rst_state_n && !(host_recovery && !rst_core_n) && in_hold_valid &&
        (st_in_tvalid !== 1'b1 || st_in_tdata !== in_hold_data))
      fail("bench dropped an st_in beat");
    in_hold_valid = rst_state_n && st_in_tvalid && (st_in_tready !== 1'b1);
    in_hold_data = st_in_tdata;
  end

  // resets
  task automatic reset_both(real length_ns);
    #(0.1 + real'($urandom_range(500)) / 1000.0);
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    rst_state_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_state_n = 1'b1;
  endtask

  task automatic reset_core(real length_ns);
    #(0.1 + real'($urandom_range(500)) / 1000.0);
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_state(real length_ns);
    #(0.1 + real'($urandom_range(500)) / 1000.0);
    rst_state_n = 1'b0;
    #(length_ns);
    rst_state_n = 1'b1;
  endtask

  // waits
  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_until_idle(string what, int limit);
    int waited;
    waited = 0;
    while (beat_queue.size() > 0 || rotations_left > 0 || smp_tvalid || label_line.size() > 0 ||
           send_queue.size() > 0 || st_in_tvalid || busy_lanes()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: stream did not go idle in %0d cycles", what, limit));
        return;
      end
    end
    core_cycles(20);
  endtask

  function automatic bit busy_lanes();
    for (int i = 0; i < lane_count; i++) if (lanes[i].expected.size() > 0 || lanes[i].swap_pending) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_records(string what, int limit);
    int waited;
    bit pending;
    waited = 0;
    forever begin
      pending = 1'b0;
      foreach (expect_optional[i]) if (!expect_optional[i]) pending = 1'b1;
      if (!pending) break;
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        foreach (expect_records[i]) begin
          if (!expect_optional[i]) begin
            fail($sformatf("%s: lane %0d slot %0d outgoing record not returned", what,
                           expect_records[i].lane, expect_records[i].slot));
            break;
          end
        end
        return;
      end
    end
  endtask

  task automatic wait_rounds(string what, int limit);
    int waited;
    waited = 0;
    while (rounds_pending.size() > 0 || send_queue.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d rounds not taken in %0d cycles", what, rounds_pending.size(), limit));
        return;
      end
    end
  endtask

  task automatic check_status(string what);
    int earlier;
    int waited;
    earlier = status_records;
    void'(send_status(8'hFF, 1'b1));
    waited = 0;
    while (status_records < earlier + LANES + 1) begin
      @(posedge clk_core);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: status records did not return", what));
        for (int i = 0; i < lane_count; i++) lane_status_expect[i].valid = 1'b0;
        top_status_valid = 1'b0;
        return;
      end
    end
  endtask

  task automatic run_rotations(int group, int count, bit cycle_groups);
    rotation_group = group;
    rotation_cycle_groups = cycle_groups;
    rotations_left = count;
    while (rotations_left > 0 || beat_queue.size() > 0) @(posedge clk_core);
  endtask

  task automatic load_group(int group, logic [7:0] mask);
    for (int k = 0; k < 16; k++) void'(send_random_round(16 * group + k, mask));
    rotation_group = group;
    rotation_cycle_groups = 1'b0;
    rotations_left = 40;
    wait_rounds("load", 40 * 18 + 400);
    rotations_left = 0;
    while (beat_queue.size() > 0) @(posedge clk_core);
  endtask

  `include "eme_tb_tests.svh"

  // progress, on request
  initial begin
    if ($test$plusargs("verbose")) begin
      forever begin
        core_cycles(500);
        $display("cycle %0d: beats queued %0d, st_in valid %0b ready %0b, send queue %0d, rounds pending %0d queued %0d, boundaries %0d, unmatched %0d, st_out valid %0b ready %0b, records %0d",
                 cycle, beat_queue.size(), st_in_tvalid, st_in_tready, send_queue.size(), rounds_pending.size(),
                 rounds_queued, boundaries, unmatched_marks, st_out_tvalid, st_out_tready, well_records_received);
      end
    end
  end

  // watchdog
  initial begin
    string name;
    real limit;
    limit = 80000.0;
    if ($value$plusargs("test=%s", name) && name == "recovery") limit = 400000.0;
    #(limit);
    $display("BENCH FAIL watchdog: run %s did not finish", test_name);
    $finish(0);
  end

  // one process for each run keeps the simulator's code in pieces
  bit test_started = 1'b0;
  bit test_done = 1'b0;
  bit test_known = 1'b0;
  int test_minimum = 100;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload(test_minimum);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "vectors") begin
      test_known = 1'b1;
      test_vectors(test_minimum);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    #1;
    if (!test_known) test_done = 1'b1;
  end

  initial begin
    wait (test_started);
    if (test_name == "swaps") begin
      test_known = 1'b1;
      test_swaps(test_minimum);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "hazards") begin
      test_known = 1'b1;
      test_hazards(test_minimum);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_known = 1'b1;
      test_resets(test_minimum);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stream") begin
      test_known = 1'b1;
      test_stream(test_minimum);
      test_done = 1'b1;
    end
  end

  // run
  initial begin
    int minimum;
    rst_core_n = 1'b0;
    rst_state_n = 1'b0;
    if (!$value$plusargs("latency=%d", latency)) latency = 0;
    #(real'($urandom_range(3000)) / 1000.0);
    #(real'(RESET_NS));
    rst_core_n = 1'b1;
    rst_state_n = 1'b1;
    @(posedge clk_core);
    judging = 1'b1;
    core_cycles(8);

    test_started = 1'b1;
    wait (test_done);
    minimum = test_minimum;
    if (!test_known) fail($sformatf("unknown test %s", test_name));

    $display("checks %0d, model words %0d, boundaries %0d, records %0d, aborted packets %0d, failures %0d", checks,
             model_words, boundaries, well_records_received, aborted_packets, failures);
    if (failures > 0) $display("BENCH FAIL %s: %s", test_name, first_failure);
    else if (checks < minimum) $display("BENCH FAIL %s: only %0d checks ran, %0d needed", test_name, checks, minimum);
    else $display("BENCH PASS");
    $finish(0);
  end

  // kept below the other processes, so that theirs keep the random seeds they had before
  initial begin
    wait (test_started);
    if (test_name == "recovery") begin
      test_known = 1'b1;
      test_recovery(test_minimum);
      test_done = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    core_edge_before = core_edge_time;
    core_edge_time = $realtime;
  end

  always @(posedge clk_state) begin
    state_edge_before = state_edge_time;
    state_edge_time = $realtime;
  end

endmodule
