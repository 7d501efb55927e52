module eme_packet_decoder (
  input  logic         clk_core,
  input  logic         decoder_rst_n,
  input  logic         core_fifo_running,

  input  logic         fifo_read_valid,
  input  logic [257:0] fifo_read_data,
  output logic         fifo_read_take,

  input  logic [7:0]   credit_available,
  input  logic         round_room_one,
  input  logic         round_room_two,

  output logic         beat_valid,
  output logic [2:0]   beat_kind,
  output logic [2:0]   beat_lane,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic [6:0]   round_slot,

  output logic         top_status_request,
  output logic         core_reset_clear,
  output logic         count_bad_packet,
  output logic         count_cut_packet
);

  localparam logic [3:0] PACKET_CONFIG = 4'd1;
  localparam logic [3:0] PACKET_SWAP = 4'd2;
  localparam logic [3:0] PACKET_STATUS = 4'd3;

  localparam logic [2:0] CHAIN_CONFIG = 3'd1;
  localparam logic [2:0] CHAIN_RECORD = 3'd2;
  localparam logic [2:0] CHAIN_COMMIT = 3'd3;
  localparam logic [2:0] CHAIN_ABORT = 3'd4;
  localparam logic [2:0] CHAIN_STATUS = 3'd5;

  typedef enum logic [2:0] {
    HEADER,
    WAIT,
    PAYLOAD,
    COMMIT,
    DROP
  } state_t;

  function automatic logic [2:0] lowest_lane(input logic [7:0] mask);
    logic [2:0] lane;
    lane = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        lane = 3'(i);
      end
    end
    return lane;
  endfunction

  // payload beats of a round are ceil(1.5 n) for n records
  function automatic logic [3:0] last_payload_index(input logic [7:0] mask);
    logic [3:0] records;
    records = 4'd0;
    for (int i = 0; i < 8; i++) begin
      records = records + 4'(mask[i]);
    end
    return records + ((records + 4'd1) >> 1) - 4'd1;
  endfunction

  state_t       state;
  state_t       state_next;
  logic [7:0]   round_mask;
  logic [6:0]   slot;
  logic [3:0]   last_index;
  logic [3:0]   payload_index;
  logic [1:0]   payload_third;
  logic         second_part;
  logic [7:0]   lanes_left;
  logic [2:0]   record_lane;
  logic [127:0] carry;
  logic         sent_any;

  // head of the receive FIFO
  logic         head_valid;
  logic         head_cut;
  logic         head_last;
  logic [255:0] head_data;
  logic [3:0]   head_kind;
  logic [7:0]   head_mask;
  logic         head_round;
  logic         header_room;
  logic         round_start;

  assign head_valid = fifo_read_valid && core_fifo_running;
  assign {head_cut, head_last, head_data} = fifo_read_data;
  assign head_kind = head_data[3:0];
  assign head_mask = head_data[11:4];
  assign head_round = head_kind == PACKET_SWAP && !head_last && head_mask != 8'd0;

  // a round being committed in this cycle needs its own place in the queue
  assign header_room = state == COMMIT ? round_room_two : round_room_one;
  assign round_start = (head_mask & ~credit_available) == 8'd0 && header_room;

  // the same check for a round held in WAIT
  logic round_start_held;

  assign round_start_held = (round_mask & ~credit_available) == 8'd0 && round_room_one;

  // payload position
  logic       last_expected;
  logic       bad_early;
  logic       bad_late;
  logic [2:0] next_lane;
  logic       load_header;
  logic       advance;
  logic       first_beat;
  logic       split_first;
  logic       status_request;
  logic       reset_clear;
  logic       bad_packet;
  logic       cut_packet;

  assign last_expected = payload_index == last_index;
  assign bad_early = head_last && !last_expected;
  assign bad_late = !head_last && last_expected;
  assign next_lane = lowest_lane(lanes_left);

  always_comb begin
    state_next = state;
    fifo_read_take = 1'b0;
    beat_valid = 1'b0;
    beat_kind = CHAIN_RECORD;
    beat_lane = record_lane;
    beat_last = 1'b0;
    beat_data = head_data;
    load_header = 1'b0;
    advance = 1'b0;
    first_beat = 1'b0;
    split_first = 1'b0;
    status_request = 1'b0;
    reset_clear = 1'b0;
    bad_packet = 1'b0;
    cut_packet = 1'b0;

    case (state)
      HEADER,
      COMMIT: begin
        if (state == COMMIT) begin
          beat_valid = 1'b1;
          beat_kind = CHAIN_COMMIT;
          beat_lane = 3'd0;
          beat_last = 1'b1;
          beat_data = {244'd0, round_mask, 4'd0};
          state_next = HEADER;
        end

        if (head_valid && head_cut) begin
          fifo_read_take = 1'b1;
          cut_packet = 1'b1;
        end else if (head_valid && head_round) begin
          fifo_read_take = 1'b1;
          load_header = 1'b1;
          state_next = round_start ? PAYLOAD : WAIT;
        end else if (head_valid && state == HEADER) begin
          fifo_read_take = 1'b1;
          beat_lane = 3'd0;
          beat_last = 1'b1;
          if (!head_last || head_kind == PACKET_SWAP || (head_kind != PACKET_CONFIG && head_kind != PACKET_STATUS)) begin
            bad_packet = 1'b1;
            state_next = head_last ? HEADER : DROP;
          end else if (head_kind == PACKET_CONFIG) begin
            beat_valid = head_mask != 8'd0;
            beat_kind = CHAIN_CONFIG;
          end else begin
            beat_valid = head_mask != 8'd0;
            beat_kind = CHAIN_STATUS;
            status_request = head_data[12];
            reset_clear = head_data[13];
          end
        end
      end

      WAIT: begin
        if (round_start_held) begin
          state_next = PAYLOAD;
        end
      end

      PAYLOAD: begin
        if (head_valid && !second_part && (bad_early || bad_late)) begin
          fifo_read_take = 1'b1;
          bad_packet = 1'b1;
          beat_valid = sent_any;
          beat_kind = CHAIN_ABORT;
          beat_lane = 3'd0;
          beat_last = 1'b1;
          beat_data = '0;
          state_next = bad_late ? DROP : HEADER;
        end else if (head_valid) begin
          beat_valid = 1'b1;
          case (payload_third)
            2'd0: begin
              fifo_read_take = 1'b1;
              advance = 1'b1;
              first_beat = 1'b1;
              beat_lane = next_lane;
            end
            2'd1: begin
              fifo_read_take = 1'b1;
              advance = 1'b1;
              beat_last = 1'b1;
              beat_data = {121'd0, slot, head_data[127:0]};
            end
            default: begin
              if (!second_part) begin
                first_beat = 1'b1;
                split_first = 1'b1;
                beat_lane = next_lane;
                beat_data = {head_data[127:0], carry};
              end else begin
                fifo_read_take = 1'b1;
                advance = 1'b1;
                beat_last = 1'b1;
                beat_data = {121'd0, slot, head_data[255:128]};
              end
            end
          endcase
          if (advance && last_expected) begin
            state_next = COMMIT;
          end
        end
      end

      default: begin
        if (head_valid) begin
          fifo_read_take = 1'b1;
          if (head_last) begin
            state_next = HEADER;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!decoder_rst_n) begin
      state <= HEADER;
      sent_any <= 1'b0;
      second_part <= 1'b0;
      top_status_request <= 1'b0;
      core_reset_clear <= 1'b0;
      count_bad_packet <= 1'b0;
      count_cut_packet <= 1'b0;
    end else begin
      state <= state_next;
      top_status_request <= status_request;
      core_reset_clear <= reset_clear;
      count_bad_packet <= bad_packet;
      count_cut_packet <= cut_packet;

      if (load_header) begin
        sent_any <= 1'b0;
      end else if (first_beat) begin
        sent_any <= 1'b1;
      end

      if (split_first) begin
        second_part <= 1'b1;
      end else if (advance) begin
        second_part <= 1'b0;
      end
    end
  end

  // round header and position
  always_ff @(posedge clk_core) begin
    if (load_header) begin
      round_mask <= head_mask;
      slot <= head_data[22:16];
      last_index <= last_payload_index(head_mask);
      lanes_left <= head_mask;
      payload_index <= 4'd0;
      payload_third <= 2'd0;
    end else begin
      if (first_beat) begin
        lanes_left[next_lane] <= 1'b0;
        record_lane <= next_lane;
      end

      if (advance) begin
        payload_index <= payload_index + 4'd1;
        payload_third <= payload_third == 2'd2 ? 2'd0 : payload_third + 2'd1;
      end
    end

    if (advance && payload_third == 2'd1) begin
      carry <= head_data[255:128];
    end
  end

  assign round_slot = slot;

endmodule
