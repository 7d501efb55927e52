package eme_tb_pkg;

  localparam int LANES = 8;
  localparam int WELLS = 64;
  localparam int PAIRS = WELLS / 2;
  localparam int LANE_COUNTERS = 13;
  localparam int TOP_COUNTERS = 6;
  localparam int MODEL_LATENCY = 11;
  localparam int COLLISION_CYCLES = 9;
  localparam logic [31:0] RNG_SEED = 32'h2545_F491;
  localparam logic [31:0] RNG_TAPS = 32'h8020_0003;

  // lane counters
  localparam int LABELS_ACCEPTED = 0;
  localparam int SWAPS_DONE = 1;
  localparam int LATE_SWAPS = 2;
  localparam int DISCARD_COLLISION = 3;
  localparam int DISCARD_EMPTY = 4;
  localparam int DISCARD_WINDOW = 5;
  localparam int DISCARD_STATE = 6;
  localparam int DISCARD_STALE = 7;
  localparam int PAIR_BROKEN = 8;
  localparam int BANK_OVERRUN = 9;
  localparam int BOUND_ERRORS = 10;
  localparam int SAMPLES_TAKEN = 11;
  localparam int SAMPLE_RANGE = 12;

  // top counters
  localparam int RX_BAD_PACKETS = 0;
  localparam int RX_CUT_PACKETS = 1;
  localparam int ROUNDS_DONE = 2;
  localparam int ROUNDS_ABORTED = 3;
  localparam int MARKS_UNMATCHED = 4;
  localparam int PACKETS_SENT = 5;

  // recovery fields, which wrap
  localparam int ROUNDS_COMMITTED = 6;
  localparam int RECORDS_TAKEN = 7;
  localparam int TOP_FIELDS = 15;
  localparam int CORE_RESET_BIT = 255;

  // packet kinds
  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_SWAP = 4'd2;
  localparam logic [3:0] KIND_STATUS = 4'd3;
  localparam logic [3:0] KIND_RECORDS = 4'd4;
  localparam logic [3:0] KIND_ABORTED = 4'd15;

  // record tag types
  localparam int TAG_WELL = 1;
  localparam int TAG_LANE_STATUS = 2;
  localparam int TAG_TOP_STATUS = 3;

  typedef struct packed {
    logic [7:0] ff_min;
    logic [7:0] ff_max;
    logic [3:0] step;
    logic [2:0] shift;
    logic [11:0] window;
    logic [11:0] high;
    logic [11:0] low;
  } config_t;

  typedef struct {
    bit valid;
    bit residency;
    bit frame_bit;
    int x0;
    int x1;
  } entry_t;

  typedef struct {
    bit valid;
    int state;
    int slot;
    int frame;
    int generation;
  } label_t;

  typedef struct {
    longint first;
    longint last;
    int slot;
    logic [319:0] data;
  } model_word_t;

  typedef struct {
    int lane;
    int slot;
    logic [383:0] record;
    int swap_number;
    logic [383:0] loaded;
  } outgoing_t;

  function automatic config_t config_default();
    config_t c;
    c.ff_min = 8'd192;
    c.ff_max = 8'd252;
    c.step = 4'd4;
    c.shift = 3'd2;
    c.window = 12'd0;
    c.high = 12'd64;
    c.low = 12'd8;
    return c;
  endfunction

  function automatic config_t config_from_header(logic [255:0] header);
    config_t c;
    c.ff_min = header[71:64];
    c.ff_max = header[79:72];
    c.step = header[83:80];
    c.shift = header[86:84];
    c.window = header[107:96];
    c.high = header[123:112];
    c.low = header[139:128];
    return c;
  endfunction

  function automatic logic [255:0] config_header(config_t c, logic [7:0] mask);
    logic [255:0] h;
    h = '0;
    h[3:0] = KIND_CONFIG;
    h[11:4] = mask;
    h[71:64] = c.ff_min;
    h[79:72] = c.ff_max;
    h[83:80] = c.step;
    h[86:84] = c.shift;
    h[107:96] = c.window;
    h[123:112] = c.high;
    h[139:128] = c.low;
    return h;
  endfunction

  function automatic logic [31:0] rng_next(logic [31:0] v);
    return (v >> 1) ^ (v[0] ? RNG_TAPS : 32'd0);
  endfunction

  function automatic logic [319:0] model_of(logic [383:0] r);
    return {r[351:192], r[159:0]};
  endfunction

  function automatic longint clamp16(longint v);
    if (v < 0) return 0;
    if (v > 65535) return 65535;
    return v;
  endfunction

  // one channel of the update, on the channel's 192 record bits
  function automatic logic [191:0] update_channel(logic [191:0] channel, int state, int x,
                                                  int r_mean, int r_var, config_t c);
    logic [191:0] result;
    longint mean, variance, f, wc, xc, gain, e, q, d, mean_new, variance_new;
    longint wc_new, xc_new, f_new;
    bit exceed;

    mean = longint'(channel[16*state +: 16]);
    variance = longint'(channel[80 + 16*state +: 16]);
    f = longint'(channel[167:160]);
    wc = longint'(channel[179:168]);
    xc = longint'(channel[191:180]);

    gain = 256 - f;
    e = 16 * longint'(x) - mean;
    mean_new = clamp16(mean + ((gain * e + longint'(r_mean)) >>> 8));
    q = (e * e) / 64;
    if (q > 131071) q = 131071;
    d = q - variance;
    variance_new = clamp16(variance + ((gain * d + longint'(r_var)) >>> 8));
    exceed = q > (variance << c.shift);

    f_new = f;
    wc_new = wc;
    xc_new = xc;
    if (c.window != 0) begin
      wc_new = wc + 1;
      xc_new = xc + (exceed ? 1 : 0);
      if (wc_new >= longint'(c.window)) begin
        if (xc_new >= longint'(c.high)) begin
          f_new = f - longint'(c.step);
          if (f_new < 0) f_new = 0;
          if (f_new < longint'(c.ff_min)) f_new = c.ff_min;
          if (f_new > longint'(c.ff_max)) f_new = c.ff_max;
        end else if (xc_new <= longint'(c.low)) begin
          f_new = f + longint'(c.step);
          if (f_new > 255) f_new = 255;
          if (f_new < longint'(c.ff_min)) f_new = c.ff_min;
          if (f_new > longint'(c.ff_max)) f_new = c.ff_max;
        end
        wc_new = 0;
        xc_new = 0;
      end
    end

    result = channel;
    result[16*state +: 16] = mean_new[15:0];
    result[80 + 16*state +: 16] = variance_new[15:0];
    result[167:160] = f_new[7:0];
    result[179:168] = wc_new[11:0];
    result[191:180] = xc_new[11:0];
    return result;
  endfunction

  function automatic logic [383:0] update_record(logic [383:0] record, int state, int x0, int x1,
                                                 logic [31:0] v, config_t c);
    logic [383:0] r;
    r = record;
    r[191:0] = update_channel(record[191:0], state, x0, int'(v[7:0]), int'(v[15:8]), c);
    r[383:192] = update_channel(record[383:192], state, x1, int'(v[23:16]), int'(v[31:24]), c);
    return r;
  endfunction

  class round_record;
    int id;
    int slot;
    logic [7:0] mask;
    logic [383:0] records[LANES];
    longint complete;
    bit uncertain;
    int misses;

    function new();
      id = 0;
      slot = 0;
      mask = 8'h00;
      complete = -1;
      uncertain = 1'b0;
      misses = 0;
    endfunction
  endclass

  class packet_record;
    int kind;
    round_record round;
    config_t settings;
    logic [7:0] mask;
    bit top;
    bit clear_core_reset;
    bit bad;
    longint started;
    longint complete;
    bit cut;
    bit dropped;

    function new(int packet_kind);
      kind = packet_kind;
      round = new();
      settings = config_default();
      mask = 8'h00;
      top = 1'b0;
      clear_core_reset = 1'b0;
      bad = 1'b0;
      started = -1;
      complete = -1;
      cut = 1'b0;
      dropped = 1'b0;
    endfunction
  endclass

  typedef logic [255:0] beat_list_t[$];

  // state stream packets, kept out of line to keep the bench's code small
  class stream_builder;
    // a record that a host could load, with f inside the bounds
    static function logic [383:0] random_record(config_t c);
      logic [383:0] r;
      for (int ch = 0; ch < 2; ch++) begin
        logic [191:0] channel;
        int span;
        int window;
        channel = '0;
        for (int k = 0; k < 5; k++) begin
          channel[16*k +: 16] = 16'($urandom_range(65535));
          channel[80 + 16*k +: 16] = 16'($urandom_range(40000));
        end
        span = int'(c.ff_max) - int'(c.ff_min);
        if (span < 0) span = 0;
        channel[167:160] = 8'(int'(c.ff_min) + int'($urandom_range(span)));
        // with the adapter off the counts are only carried, so any value is legal
        window = (c.window == 0) ? 4096 : int'(c.window);
        channel[179:168] = 12'($urandom_range(window - 1));
        channel[191:180] = 12'($urandom_range(int'(channel[179:168])));
        r[192*ch +: 192] = channel;
      end
      return r;
    endfunction

    static function beat_list_t round_beats(int slot, logic [7:0] mask, logic [383:0] records[LANES],
                                            int beat_change);
      beat_list_t beats;
      logic [255:0] header;
      logic [3071:0] payload;
      int n;
      int count;
      header = '0;
      header[3:0] = KIND_SWAP;
      header[11:4] = mask;
      header[22:16] = 7'(slot);
      payload = '0;
      n = 0;
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) begin
          payload[384*n +: 384] = records[i];
          n++;
        end
      end
      count = (384 * n + 255) / 256 + beat_change;
      beats.push_back(header);
      for (int b = 0; b < count; b++) beats.push_back(payload[256*(b % 12) +: 256]);
      return beats;
    endfunction
  endclass

  // expected value with a tolerance for the cases the specification leaves open
  class span_counter;
    longint low;
    longint high;

    function new();
      low = 0;
      high = 0;
    endfunction

    function void clear();
      low = 0;
      high = 0;
    endfunction

    function void add();
      low++;
      high++;
    endfunction

    function void add_maybe();
      high++;
    endfunction

    function void confirm();
      low++;
    endfunction

    function bit holds(longint value);
      longint top;
      longint bottom;
      top = (high > 65535) ? 65535 : high;
      bottom = (low > 65535) ? 65535 : low;
      return value >= bottom && value <= top;
    endfunction
  endclass

  class lane_model;
    int lane;

    logic [383:0] record[WELLS];
    logic [383:0] loaded[WELLS];
    bit has_well[WELLS];
    int well_generation[WELLS];
    longint last_touch[WELLS];
    logic [31:0] rng;
    config_t settings;
    span_counter counters[LANE_COUNTERS];

    // sample store
    int pair_index[PAIRS];
    entry_t store[PAIRS][32][2];
    bit pending_valid;
    int pending_slot;
    entry_t pending_entry;
    int base[WELLS];
    bit residency[WELLS];
    int written[WELLS];
    bit new_well_next[WELLS];

    // record buffers and the swap in progress
    int buffer_slot[$];
    logic [383:0] buffer_record[$];
    int buffer_round[$];
    bit swap_pending;
    bit swap_armed;
    int swap_slot;
    longint swap_bound;
    bit swap_has_record;
    logic [383:0] swap_record;

    // results for the bench
    model_word_t expected[$];
    outgoing_t outgoing[$];
    int errors;
    string last_error;

    function new(int lane_number);
      lane = lane_number;
      for (int i = 0; i < LANE_COUNTERS; i++) counters[i] = new();
      for (int s = 0; s < WELLS; s++) begin
        residency[s] = 1'b0;
        well_generation[s] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < WELLS; s++) begin
        record[s] = '0;
        has_well[s] = 1'b0;
        well_generation[s] = 0;
        last_touch[s] = -1000;
        base[s] = 0;
        written[s] = 0;
        new_well_next[s] = 1'b0;
      end
      for (int p = 0; p < PAIRS; p++) begin
        pair_index[p] = 0;
        for (int w = 0; w < 32; w++) begin
          store[p][w][0].valid = 1'b0;
          store[p][w][1].valid = 1'b0;
        end
      end
      pending_valid = 1'b0;
      rng = RNG_SEED;
      settings = config_default();
      for (int i = 0; i < LANE_COUNTERS; i++) counters[i].clear();
      buffer_slot.delete();
      buffer_record.delete();
      buffer_round.delete();
      swap_pending = 1'b0;
      swap_armed = 1'b0;
      expected.delete();
      outgoing.delete();
    endfunction

    function void fail(string message);
      errors++;
      last_error = message;
    endfunction

    function void configure(config_t c);
      settings = c;
    endfunction

    function void push_record(int slot, logic [383:0] r, int round);
      buffer_slot.push_back(slot);
      buffer_record.push_back(r);
      buffer_round.push_back(round);
    endfunction

    // records of an aborted round leave the buffers
    function void drop_round(int round);
      for (int i = 0; i < buffer_round.size(); i++) begin
        if (buffer_round[i] == round) begin
          buffer_slot.delete(i);
          buffer_record.delete(i);
          buffer_round.delete(i);
          return;
        end
      end
    endfunction

    function void write_word(int pair, entry_t low_half, entry_t high_half);
      int word;
      word = pair_index[pair] % 32;
      store[pair][word][0] = low_half;
      store[pair][word][1] = high_half;
      pair_index[pair] = (pair_index[pair] + 1) % 64;
      if (written[2*pair] < 64) written[2*pair]++;
      if (written[2*pair+1] < 64) written[2*pair+1]++;
    endfunction

    function entry_t make_entry(int slot, int x0, int x1);
      entry_t e;
      int frame;
      if (new_well_next[slot]) begin
        new_well_next[slot] = 1'b0;
        base[slot] = pair_index[slot/2];
        residency[slot] = !residency[slot];
        written[slot] = 0;
      end
      frame = (pair_index[slot/2] - base[slot] + 64) % 64;
      e.valid = 1'b1;
      e.residency = residency[slot];
      e.frame_bit = frame[5];
      e.x0 = x0;
      e.x1 = x1;
      return e;
    endfunction

    function void flush_pending();
      entry_t missing;
      missing.valid = 1'b0;
      missing.residency = 1'b0;
      missing.frame_bit = 1'b0;
      missing.x0 = 0;
      missing.x1 = 0;
      write_word(pending_slot / 2, pending_entry, missing);
      pending_valid = 1'b0;
      counters[PAIR_BROKEN].add();
    endfunction

    function void sample(int slot, int x0, int x1);
      entry_t e;
      entry_t missing;
      if (slot >= WELLS) begin
        counters[SAMPLE_RANGE].add();
        return;
      end
      counters[SAMPLES_TAKEN].add();

      // pair register
      if (pending_valid) begin
        if (slot == pending_slot + 1) begin
          e = make_entry(slot, x0, x1);
          write_word(slot / 2, pending_entry, e);
          pending_valid = 1'b0;
          return;
        end
        flush_pending();
      end

      e = make_entry(slot, x0, x1);
      if (slot % 2 == 0) begin
        pending_valid = 1'b1;
        pending_slot = slot;
        pending_entry = e;
      end else begin
        missing.valid = 1'b0;
        missing.residency = 1'b0;
        missing.frame_bit = 1'b0;
        missing.x0 = 0;
        missing.x1 = 0;
        write_word(slot / 2, missing, e);
        counters[PAIR_BROKEN].add();
      end
    endfunction

    // the swap boundary of a round that includes this lane
    function void bound(int slot, longint t);
      if (swap_pending) begin
        // the earlier swap is forced now; the caller marks the cycle
        do_swap(t + 1, 1'b0, 1'b1);
      end
      swap_pending = 1'b1;
      swap_armed = 1'b0;
      swap_slot = slot;
      swap_bound = t;
      swap_has_record = 1'b0;
      if (buffer_slot.size() > 0) begin
        if (buffer_slot[0] != slot) counters[BOUND_ERRORS].add();
        swap_has_record = 1'b1;
        swap_record = buffer_record[0];
        void'(buffer_slot.pop_front());
        void'(buffer_record.pop_front());
        void'(buffer_round.pop_front());
      end else begin
        counters[BOUND_ERRORS].add();
      end
      new_well_next[slot] = 1'b1;
    endfunction

    function void do_swap(longint t, bit late, bit forced);
      model_word_t w;
      outgoing_t o;
      int s;
      swap_pending = 1'b0;
      swap_armed = 1'b0;
      if (!swap_has_record) return;
      s = swap_slot;
      o.lane = lane;
      o.slot = s;
      o.record = has_well[s] ? record[s] : '0;
      o.swap_number = int'(counters[SWAPS_DONE].low);
      o.loaded = has_well[s] ? loaded[s] : '0;
      outgoing.push_back(o);
      record[s] = swap_record;
      loaded[s] = swap_record;
      has_well[s] = 1'b1;
      well_generation[s]++;
      counters[SWAPS_DONE].add();
      if (late) counters[LATE_SWAPS].add();
      if (!late) begin
        last_touch[s] = t;
        // the cycle that a boundary reaches the lane is open by one either way
        w.first = t + MODEL_LATENCY + 1 - (forced ? 1 : 0);
        w.last = t + MODEL_LATENCY + 1 + (forced ? 1 : 0);
        w.slot = s;
        w.data = model_of(swap_record);
        expected.push_back(w);
      end
    endfunction

    // the window and entry checks of a join; returns the entry when it joins
    function bit try_join(int slot, int frame, output entry_t e);
      int pair;
      int next;
      int count;
      int newest;
      int distance;
      int index;
      bit full;
      bit in_pending;
      pair = slot / 2;
      in_pending = pending_valid && (pending_slot / 2 == pair);
      next = (pair_index[pair] + (in_pending ? 1 : 0)) % 64;
      count = (next - base[slot] + 64) % 64;
      full = (written[slot] + (in_pending ? 1 : 0)) >= 32;
      newest = (next - 1 + 64) % 64;
      newest = (newest - base[slot] + 64) % 64;
      distance = (newest - frame + 64) % 64;
      if (full ? (distance >= 32) : (distance >= count)) return 1'b0;
      index = (base[slot] + frame) % 64;
      if (in_pending && index == pair_index[pair]) begin
        if (slot % 2 == 0) e = pending_entry;
        else return 1'b0;
      end else begin
        e = store[pair][index % 32][slot % 2];
      end
      return e.valid && (e.residency == residency[slot]) && (e.frame_bit == frame[5]);
    endfunction

    // one label cycle; forced marks a cycle in which a forced swap takes the read port
    function void label(label_t l, longint t, bit forced);
      model_word_t w;
      entry_t e;
      int s;

      if (!l.valid) begin
        if (swap_pending && swap_armed) do_swap(t, 1'b0, 1'b0);
        return;
      end

      s = l.slot;
      if (swap_pending && s == swap_slot) begin
        if (swap_armed) do_swap(t, 1'b1, 1'b0);
        else if (t > swap_bound) swap_armed = 1'b1;
      end

      if (s >= WELLS || !has_well[s]) begin
        counters[DISCARD_EMPTY].add();
        return;
      end
      if (l.state > 4) begin
        counters[DISCARD_STATE].add();
        return;
      end
      if (l.generation < well_generation[s]) begin
        counters[DISCARD_STALE].add();
        return;
      end
      if (forced || (t - last_touch[s] <= COLLISION_CYCLES)) begin
        last_touch[s] = t;
        counters[DISCARD_COLLISION].add();
        return;
      end
      last_touch[s] = t;
      if (!try_join(s, l.frame, e)) begin
        counters[DISCARD_WINDOW].add();
        return;
      end

      record[s] = update_record(record[s], l.state, e.x0, e.x1, rng, settings);
      rng = rng_next(rng);
      counters[LABELS_ACCEPTED].add();
      w.first = t + MODEL_LATENCY + 1;
      w.last = w.first;
      w.slot = s;
      w.data = model_of(record[s]);
      expected.push_back(w);
    endfunction
  endclass

endpackage
